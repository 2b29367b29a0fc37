source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_COMMON)/timing_setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_BLOCK)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
