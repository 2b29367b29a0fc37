source $::env(FLOW_COMMON)/open_stage.tcl

# the views leave out the ports' driving cell, which the level above times as its own logic
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN) $::env(ABSTRACT).lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT).lef
