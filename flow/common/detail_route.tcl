set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl
set_thread_count $::env(ROUTE_THREADS)

# Every row is filled before the router runs, so no filler lands on a wire after it.
filler_placement $filler_cells
global_connect
check_placement

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
tee -variable route_log "global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt"
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1

source $::env(FLOW_COMMON)/routed_report.tcl
