# Pair by pair at each spine port: the top's registers on one side, and on the other the lowest
# and highest latency of the partition's registers behind that port, from the table written beside
# its view and moved to the clock slew at its pin. This is the pairing of flat timing, which the
# partition's mean latency alone hides by up to half of its 14 ps spread.

proc port_latencies {corner} {
  if {![info exists ::port_latency_table($corner)]} {
    set table [dict create]
    set in [open [file rootname [dict get $::views $corner]].ports]
    foreach line [split [read $in] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {![regexp {^(\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> port low high]} {
        error "unreadable line in the partition's port latencies: $line"
      }
      dict set table $port [list $low $high]
    }
    close $in
    set ::port_latency_table($corner) $table
  }
  return $::port_latency_table($corner)
}

# {port {top register clock pins}} for each spine port of a partition
proc spine_port_pairs {pipe} {
  set pairs {}
  foreach pin [get_pins $pipe/*] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(core_clk|desc_|res_|scan_|test_mode)} $port]} continue
    if {[get_property $pin direction] eq "input"} {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    }
    set clock_pins {}
    foreach cell $cells {
      if {[get_property $cell is_macro]} continue
      set clock_pin [clock_pin_of $cell]
      if {$clock_pin ne ""} {
        lappend clock_pins $clock_pin
      }
    }
    if {![llength $clock_pins]} {
      error "[get_full_name $pin] has no register of the top"
    }
    lappend pairs $port $clock_pins
  }
  return $pairs
}

# The worst pair of a partition at a corner: {worst gap, top later by, partition later by, port,
# spread}. The two signed figures are the largest of each kind over its ports. The spread adds the
# square of each port's gap beyond 10 ps, so that it falls as any wide port narrows.
proc pipe_port_gap {pipe pairs corner} {
  set clock_pin [get_pins $pipe/core_clk]
  set pin_arrival [rising_arrival $clock_pin $corner]
  set slew [rising_slew $clock_pin $corner]
  set lib [dict get $::views $corner]
  set shift [expr {$pin_arrival + [view_insertion $lib $slew] - [view_insertion $lib [port_slew $corner]]}]
  set latencies [port_latencies $corner]
  set arrivals [dict create]
  set top_late -1e9
  set pipe_late -1e9
  set worst -1e9
  set worst_port ""
  set spread 0.0
  foreach {port clock_pins} $pairs {
    if {![dict exists $latencies $port]} {
      error "the partition's port latencies leave out $port"
    }
    lassign [dict get $latencies $port] low high
    set times {}
    foreach clock_pin $clock_pins {
      set name [get_full_name $clock_pin]
      if {![dict exists $arrivals $name]} {
        dict set arrivals $name [rising_arrival $clock_pin $corner]
      }
      lappend times [dict get $arrivals $name]
    }
    set late [expr {[tcl::mathfunc::max {*}$times] - ($shift + $low)}]
    set early [expr {($shift + $high) - [tcl::mathfunc::min {*}$times]}]
    set top_late [expr {max($top_late, $late)}]
    set pipe_late [expr {max($pipe_late, $early)}]
    set spread [expr {$spread + max(0.0, max($late, $early) - 10.0) ** 2}]
    if {max($late, $early) > $worst} {
      set worst [expr {max($late, $early)}]
      set worst_port $port
    }
  }
  list $worst $top_late $pipe_late $worst_port $spread
}

# the clock slew at the partition's pin when its view was written
proc port_slew {corner} {
  set in [open [file rootname [dict get $::views $corner]].spine]
  set text [read $in]
  close $in
  if {![regexp {port_slew ([-0-9.]+)} $text -> slew]} {
    error "no port slew beside the partition's $corner view"
  }
  return $slew
}
