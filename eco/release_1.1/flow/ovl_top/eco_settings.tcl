# functional ECO on the trimmed top: its new cells are repaired to the margin that the trim leaves
# the output ports, and new loads on nets of the base hang behind this buffer
set eco_setup_margin 40
set eco_isolation_buffer BUFx2_ASAP7_75t_L
# the new registers' clock leaf, in the threshold flavour of the leaf buffer beside it
set eco_leaf_buffer BUFx8_ASAP7_75t

# after routing, the new cells are repaired on extracted wires to a small margin, below the base's
# own slack, so that no path of the base is taken on
set eco_fix_setup_margin 35
set eco_fix_hold_margin 5

# nets of the base on paths with less setup slack than this are not read by the new cones
set eco_critical_slack 60

# the ECO's wires keep this far from the clock trunk's long wires on these layers (um), where the
# trunk runs along the spine
set eco_trunk_keepout 1.0
set eco_trunk_keepout_layers {M6}
# where the rows start and how far they stay from other wires (um): in global and detailed routing
set eco_trunk_keepout_global {0.032 0.05}
set eco_trunk_keepout_detail {0.1 0.1}
