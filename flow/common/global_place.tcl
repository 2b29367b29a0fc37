source $::env(FLOW_COMMON)/open_stage.tcl

global_placement -timing_driven -density $place_density

source $::env(FLOW_COMMON)/scan_stitch.tcl

set stage_placed 1
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/save.tcl
