source $::env(FLOW_COMMON)/platform.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(FLOW_COMMON)/timing_setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_BLOCK)/setup.tcl

source $::env(FLOW_BLOCK)/floorplan.tcl

source $::env(FLOW_COMMON)/scan_swap.tcl

# nets that a power domain's isolation rests on
if {[file exists $::env(FLOW_BLOCK)/isolation.tcl]} {
  source $::env(FLOW_BLOCK)/isolation.tcl
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/save.tcl
