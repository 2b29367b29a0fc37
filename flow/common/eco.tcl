set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl
set_thread_count $::env(ROUTE_THREADS)

# the routed layout's own parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
read_spef $::env(ECO_SPEF)

source $::env(FLOW_BLOCK)/eco.tcl

source $::env(FLOW_COMMON)/routed_report.tcl
