# Flat timing of the top with its partitions, one corner and one mode a session.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PIPE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ovl_top

read_spef $::env(TOP_SPEF)
set pipes [lsort -dictionary [lmap cell [get_cells u_pipe*] { get_full_name $cell }]]
if {[llength $pipes] != 8} {
  error "found [llength $pipes] partitions, expected 8"
}
foreach pipe $pipes {
  read_spef -path $pipe $::env(PIPE_SPEF)
}

# the constraints time the clock network as built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set figures [dict create]
set lines {}
foreach {kind delay} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  dict set figures ${kind}_wns_ps [format %.1f $wns]
  dict set figures ${kind}_tns_ps [format %.1f $tns]
  lappend lines [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $kind $wns $tns]
}
report_checks -path_delay max -group_path_count 5 -format end > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out.hold.rpt
report_checks -path_delay max > $out.setup_path.rpt
report_checks -path_delay min > $out.hold_path.rpt

# Spine ports: the clock arrivals of the registers on both sides of each port of each partition,
# in mission mode, where the ports carry data.
proc rising_arrival {pin} {
  set name [get_full_name $pin]
  if {[info exists ::arrival($name)]} {
    return $::arrival($name)
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      set ::arrival($name) [expr {($early + $late) / 2.0}]
      return $::arrival($name)
    }
  }
  error "no rising clock arrival at $name"
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell is_macro]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# clock insertion and skew at each level, the partitions' counted from their own clock pins
if {$mode eq "func"} {
  set top_times {}
  set clocked [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
    if {[get_property [$pin instance] is_macro] || [string match u_pipe* [get_full_name $pin]]} continue
    lappend top_times [rising_arrival $pin]
  }
  dict set figures top_insertion_ps [format %.1f [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]]
  dict set figures top_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$top_times] - [tcl::mathfunc::min {*}$top_times]}]]
  set pipe_insertion {}
  set pipe_skew 0.0
  foreach pipe $pipes {
    set pin_time [rising_arrival [get_pins $pipe/core_clk]]
    set times {}
    # spare flops have their clocks tied, so only clocked registers count
    foreach pin [get_pins $pipe/*/CLK] {
      if {![get_property $pin is_register_clock] || ![dict exists $clocked [get_full_name $pin]]} continue
      lappend times [expr {[rising_arrival $pin] - $pin_time}]
    }
    lappend pipe_insertion [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pipe_skew [expr {max($pipe_skew, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  dict set figures pipe_insertion_ps [format %.1f [expr {[tcl::mathop::+ {*}$pipe_insertion] / [llength $pipe_insertion]}]]
  dict set figures pipe_skew_ps [format %.1f $pipe_skew]
  lappend lines [format "%s %s: top insertion %s ps, skew %s ps; partition insertion %s ps, skew %s ps" $mode $corner \
    [dict get $figures top_insertion_ps] [dict get $figures top_skew_ps] [dict get $figures pipe_insertion_ps] [dict get $figures pipe_skew_ps]]
}

if {$mode eq "func"} {
  set worst 0.0
  set worst_port ""
  set ports 0
  foreach pipe $pipes {
    set pipe_worst 0.0
    set pipe_port ""
    foreach pin [get_pins $pipe/*] {
      set port [get_property $pin lib_pin_name]
      if {[regexp {^(core_clk|desc_|res_|scan_|test_mode)} $port]} continue
      set inside_cells [get_fanout -from $pin -endpoints_only -only_cells]
      set outside_cells [get_fanin -to $pin -startpoints_only -only_cells]
      if {[get_property $pin direction] eq "output"} {
        set inside_cells [get_fanin -to $pin -startpoints_only -only_cells]
        set outside_cells [get_fanout -from $pin -endpoints_only -only_cells]
      }
      set inside [register_clock_pins $inside_cells]
      set outside [register_clock_pins $outside_cells]
      if {![llength $inside] || ![llength $outside]} {
        error "[get_full_name $pin] has no register on one side"
      }
      set inside_times [lmap clock_pin $inside { rising_arrival $clock_pin }]
      set outside_times [lmap clock_pin $outside { rising_arrival $clock_pin }]
      set gap [expr {max(abs([tcl::mathfunc::max {*}$outside_times] - [tcl::mathfunc::min {*}$inside_times]),
                         abs([tcl::mathfunc::max {*}$inside_times] - [tcl::mathfunc::min {*}$outside_times]))}]
      incr ports
      if {$gap > $worst} {
        set worst $gap
        set worst_port [get_full_name $pin]
      }
      if {$gap > $pipe_worst} {
        set pipe_worst $gap
        set pipe_port $port
      }
    }
    lappend lines [format "%s %s: %s worst pair %.1f ps at %s" $mode $corner $pipe $pipe_worst $pipe_port]
  }
  dict set figures spine_ports $ports
  dict set figures spine_alignment_ps [format %.1f $worst]
  lappend lines [format "%s %s: %d spine ports, worst alignment %.1f ps at %s" $mode $corner $ports $worst $worst_port]
}

# The func exception on the scan hops between partitions rests on scan_en holding every scan flop
# on its D input, so the SE pin of each scan flop and clock gate must carry the mode's constant 0.
if {$mode eq "func"} {
  set held 0
  set free {}
  foreach cell [get_cells -hierarchical *] {
    if {![string match {SDFH*} [get_property $cell ref_name]] && ![string match {ICG*} [get_property $cell ref_name]]} continue
    set pin [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $pin] eq "0"} {
      incr held
    } else {
      lappend free [get_full_name $pin]
    }
  }
  dict set figures scan_enable_held $held
  dict set figures scan_enable_free [llength $free]
  lappend lines [format "%s %s: SE held at 0 on %d scan flops and clock gates, free on %d%s" $mode $corner \
    $held [llength $free] [expr {[llength $free] ? " (first: [lindex $free 0])" : ""}]]
}

set file [open $out.figures w]
dict for {name value} $figures {
  puts $file "$name $value"
}
close $file
foreach line $lines {
  puts "flat: $line"
}
