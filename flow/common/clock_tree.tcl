source $::env(FLOW_COMMON)/open_corners.tcl

source $::env(FLOW_BLOCK)/clock.tcl
detailed_placement

# the port budgets are set again against the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SRAM inputs need hold at every corner, so their clock pins get a larger hold uncertainty in repair
if {[info exists macro_hold_margin]} {
  set macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clocks [get_pins "[$inst getName]/clk"]
    }
  }
  set_clock_uncertainty -setup $clock_setup_uncertainty $macro_clocks
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $macro_hold_margin}] $macro_clocks
}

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
optimize_mirroring
check_placement

source $::env(FLOW_COMMON)/clock_report.tcl
set stage_placed 1
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/corner_report.tcl
source $::env(FLOW_COMMON)/save.tcl
