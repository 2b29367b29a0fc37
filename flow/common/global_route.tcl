set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
tee -variable route_log "global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -allow_congestion"

# repair on the global routes' parasitics, with the routes kept up to date
estimate_parasitics -global_routing
global_route -start_incremental
# Ports under case analysis carry no slew in the timer, so their nets' buffer trees are repaired
# with it lifted.
if {[info exists case_ports]} {
  unset_case_analysis [get_ports [dict keys $case_ports]]
}
repair_design
if {[info exists case_ports]} {
  dict for {port value} $case_ports {
    set_case_analysis $value [get_ports $port]
  }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
tee -variable reroute_log "global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt"
estimate_parasitics -global_routing

source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/corner_report.tcl
source $::env(FLOW_COMMON)/route_figures.tcl
source $::env(FLOW_COMMON)/save.tcl
