# Detailed routing of the ECO's nets on the routed top, the wires of the other nets held.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl

source $::env(FLOW_BLOCK)/eco_settings.tcl
source $::env(FLOW_BLOCK)/eco_hold.tcl
source $::env(ECO_PATCH)
eco_read_registers
set keepout [eco_trunk_keepout_create $eco_trunk_keepout $eco_trunk_keepout_layers {*}$eco_trunk_keepout_detail]
set violations [eco_route_held $::env(STAGE_OUT) $top_layer]
eco_trunk_keepout_remove $keepout

# the gaps that the new cells left take fill again, under names of their own
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement

source $::env(FLOW_COMMON)/report.tcl
set out [open $::env(STAGE_OUT).figures a]
puts $out "router_violations $violations"
close $out
source $::env(FLOW_COMMON)/save.tcl

# timing on extracted wires, after the database is written, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
source $::env(FLOW_COMMON)/corner_report.tcl
