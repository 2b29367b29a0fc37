set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl

# the core clock trunk is routed alone and held as special metal through the signal route, since
# the router otherwise moves it to make way. signals and clocks stay on M7 and below, M8 and M9
# are the grid's
source $::env(FLOW_BLOCK)/held_trunk.tcl
detailed_route -top_routing_layer $top_layer -output_drc $::env(STAGE_OUT).drc.rpt
source $::env(FLOW_BLOCK)/held_splice.tcl

drt::check_drc -output_file $::env(STAGE_OUT).check_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $::env(STAGE_OUT).check_drc.rpt]]]

# every row filled, behind the router since fill has metal only on the rails
filler_placement $fill_cells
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
