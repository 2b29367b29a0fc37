# One corner a session, so that each view carries its own corner's clock-to-output and checks.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# the views' constraints leave out the ports' driving cell, which the level above times as its own logic
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_OUT)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).lef
}
