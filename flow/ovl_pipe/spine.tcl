# Registers at the spine ports: those that the spine inputs reach and those that reach the spine
# outputs. Descriptor and result ports stand on the outer edge and are left out.
proc spine_port_registers {} {
  set registers [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(core_clk|desc_|res_|scan_|test_mode)} [get_full_name $port]]} continue
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_property $cell is_macro]} continue
      dict set registers [get_full_name $cell] $cell
    }
  }
  dict values $registers
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no register clock pin"
}

# the rising clock arrival at a register clock pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising clock arrival at [get_full_name $pin] at the $corner corner"
}

# {mean lowest highest} of the clock arrivals at a list of pins
proc arrival_spread {pins corner} {
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]
}
