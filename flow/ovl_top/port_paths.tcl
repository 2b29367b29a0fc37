# Paths to the top's output ports. Their budgets count from a reference register at the mean clock
# arrival: one of the top's registers here, and of all registers in flat timing. The top's reference
# shares much of a top register's clock path and the flat one little, so a port that a top register
# drives earns less common-path credit there. Flat timing read the release layout's output ports up
# to 74 ps tighter than this analysis (vdd_sw_req: +13.6 ps there, +87.4 ps here with 87 ps of
# credit against 28 ps; res_p4_data[7]: -13.6 ps there, +41.9 ps here). Each cell on the worst path
# to a port below port_setup_target at the slow corner takes its fastest threshold flavour, which
# keeps its footprint and pins, so the routing stands; the target is that reading, flat timing's aim
# of +10 ps and 10 ps for what a new layout moves. A swap stays only if hold at the fast corner
# through the cell keeps hold_margin (or what it had, if less) and the design's worst hold does not
# fall. Expects flavours (clock_trim.tcl) and hold_margin.
set port_setup_target 95

# cells on the worst setup path to a port at the slow corner, from its text
proc port_path_cells {port} {
  with_output_to_variable text {
    report_checks -path_delay max -scene slow -to $port -format full -digits 3
  }
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/\S+ \(\S+\)$} $line -> name]} {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc port_slack {port} {
  set ends [find_timing_paths -path_delay max -scene slow -to $port]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

proc cell_hold_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

set block [ord::get_db_block]
set port_hold_floor [expr {min($hold_margin, [worst_slack -min -corner fast])}]
set port_swaps 0
set port_refused 0
proc ports_below {target} {
  set below {}
  foreach port [get_ports -filter "direction == output"] {
    set slack [port_slack $port]
    if {$slack ne "" && $slack < $target} {
      lappend below [list [get_full_name $port] $slack]
    }
  }
  lsort -real -index 1 $below
}
set ports_below [ports_below $port_setup_target]
set worst_before [expr {[llength $ports_below] ? [lindex $ports_below 0 1] : ""}]
set first_below [llength $ports_below]
set first_ports [lmap entry $ports_below { lindex $entry 0 }]
set tried [dict create]
# a swap can move a port's worst path to another one, so the ports are taken again, three rounds
for {set round 0} {$round < 3 && [llength $ports_below]} {incr round} {
foreach entry $ports_below {
  set port [get_ports [string map {[ \\[ ] \\]} [lindex $entry 0]]]
  foreach name [port_path_cells $port] {
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set old [$inst getMaster]
    set fastest [lindex [flavours $inst] end]
    if {$fastest eq $old} continue
    set hold_before [cell_hold_slack $name]
    $inst swapMaster $fastest
    set hold_after [cell_hold_slack $name]
    if {$hold_after < min($hold_margin, $hold_before) || [worst_slack -min -corner fast] < $port_hold_floor} {
      $inst swapMaster $old
      incr port_refused
    } else {
      incr port_swaps
    }
  }
}
set ports_below [ports_below $port_setup_target]
}
set worst_after ""
foreach name $first_ports {
  set slack [port_slack [get_ports [string map {[ \\[ ] \\]} $name]]]
  if {$worst_after eq "" || $slack < $worst_after} {
    set worst_after $slack
  }
}
if {$first_below} {
  set port_line [format "output ports: %d below %d ps at the slow corner, worst %.1f ps before and %.1f ps after (%d still below); %d cells took their fastest flavour, %d kept theirs for hold; hold at the fast corner %.1f ps" \
    $first_below $port_setup_target $worst_before $worst_after [llength $ports_below] $port_swaps $port_refused [worst_slack -min -corner fast]]
} else {
  set port_line "output ports: none below $port_setup_target ps at the slow corner"
}
puts "trim: $port_line"
