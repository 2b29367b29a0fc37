# Detailed routing of an ECO's nets with the wires of every other net held. The router moves wires
# already in the design to make room, so each net that the ECO did not touch is made special for
# the route, which the router takes as fixed metal, and returned to a plain net after it. Nets with
# M1 or M2 shapes over a new cell stay free, since they would shut its pins in. A net that the
# route then finds in a violation is freed too, and the route runs again, at most three times.

# the ECO's cells are named eco_*, and its registers are those of the patch
proc eco_new_cell {inst} {
  global eco_registers
  set name [$inst getName]
  return [expr {[string match "eco_*" $name] || [dict exists $eco_registers $name]}]
}

proc eco_read_registers {} {
  global eco_added eco_registers
  set eco_registers {}
  foreach entry $eco_added {
    dict set eco_registers [string map {[ \\[ ] \\]} [lindex $entry 0]] 1
  }
}

proc eco_hold_nets {free} {
  set block [ord::get_db_block]
  set step [$block getDefUnits]
  set bins {}
  foreach inst [$block getInsts] {
    if {![eco_new_cell $inst]} continue
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $step}]} {$x <= [$box xMax] / $step} {incr x} {
      for {set y [expr {[$box yMin] / $step}]} {$y <= [$box yMax] / $step} {incr y} {
        dict lappend bins $x,$y $rect
      }
    }
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set over 0
    $itr begin $wire
    while {!$over && [$itr next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 M2 V0 V1}} continue
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      for {set x [expr {$sx0 / $step}]} {$x <= $sx1 / $step && !$over} {incr x} {
        for {set y [expr {$sy0 / $step}]} {$y <= $sy1 / $step && !$over} {incr y} {
          if {![dict exists $bins $x,$y]} continue
          foreach rect [dict get $bins $x,$y] {
            lassign $rect x0 y0 x1 y1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              set over 1
              break
            }
          }
        }
      }
    }
    if {$over} continue
    $net setSpecial
    lappend held $net
  }
  return $held
}

# routes, checks and returns the violation count; the rounds' figures go to the log
proc eco_route_held {out top_layer} {
  set free {}
  for {set round 1} {$round <= 3} {incr round} {
    set held [eco_hold_nets $free]
    puts "eco route: round $round, [llength $held] nets held"
    detailed_route -top_routing_layer $top_layer -output_drc $out.drc.rpt
    foreach net $held {
      $net clearSpecial
    }
    drt::check_drc -output_file $out.check_drc.rpt
    set report [read [open $out.check_drc.rpt]]
    set violations [regexp -all -line {^\s*violation type} $report]
    if {$violations == 0} {
      return 0
    }
    set named 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      if {![dict exists $free $name]} {
        dict set free $name 1
        incr named
      }
    }
    puts "eco route: $violations violations, $named nets freed"
    if {$named == 0} break
  }
  return $violations
}
