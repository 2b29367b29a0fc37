source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(STAGE_IN)

# behind the tree the port budgets count from the registers' mean clock arrival
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source $::env(FLOW_COMMON)/timing_setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_BLOCK)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::clock_tree_built} {
  estimate_parasitics -placement
}
