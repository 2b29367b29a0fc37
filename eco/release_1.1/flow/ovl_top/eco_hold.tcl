# Detailed routing of an ECO's nets with the wires of every other net held. The router moves wires
# already in the design to make room, so each net that the ECO did not touch is made special for
# the route, which the router takes as fixed metal, and returned to a plain net after it. Nets with
# M1 or M2 shapes over a new cell stay free, since they would shut its pins in. A net that the
# route then finds in a violation is freed too, clock nets aside, and the route runs again, at most
# three times.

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
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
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

# Keep-out beside the clock trunk. A wire of the ECO that runs along the trunk loads it by coupling:
# the trunk is held as fixed metal during the route, so its double spacing no longer keeps new
# wires off, and on the segments around the middle of the spine such wires slowed one half of the
# tree more than the other, which moved the registers on both sides of the spine ports apart.
# During the ECO's routes, each trunk wire of 1 um or more on the named layers gets obstructions
# along both long sides, one track a row, from a start distance out to the given width; each row
# is cut back to a clearance from any wire or via of another net that already stands there, which
# stays as it is. For the global route, which reads them only as lost capacity, they start at the
# next track; for the detailed route they keep the trunk's double spacing and the other wires'
# spacing, which the router checks. They are taken out before the database is written.
proc eco_trunk_net {name} {
  return [expr {[string match clock_trunk* $name] || [string match clock_tap_* $name] || [string match clock_entry* $name]}]
}

proc eco_trunk_keepout_create {band layers start_um clear_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set b [expr {int(round($band * $dbu))}]
  set clear [expr {int(round($clear_um * $dbu))}]
  set least [expr {int(round(0.2 * $dbu))}]
  set bin [expr {5 * $dbu}]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set bins {}
  set trunk {}
  set count 0
  foreach net [$block getNets] {
    set boxes {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set layer [$sbox getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $layers} continue
          lappend boxes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} continue
          foreach name [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]] {
            if {$name in $layers} {
              lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
          }
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getName] ni $layers} continue
        set long [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) >= $dbu}]
        lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [expr {$long && [eco_trunk_net [$net getName]]}]]
      }
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1 is_trunk
      set entry [list [incr count] $layer $x0 $y0 $x1 $y1]
      if {$is_trunk} {
        lappend trunk $entry
      }
      for {set x [expr {($x0 - $clear) / $bin}]} {$x <= ($x1 + $clear) / $bin} {incr x} {
        for {set y [expr {($y0 - $clear) / $bin}]} {$y <= ($y1 + $clear) / $bin} {incr y} {
          dict lappend bins $x,$y $entry
        }
      }
    }
  }
  set made {}
  foreach entry $trunk {
    lassign $entry id layer x0 y0 x1 y1
    set pitch [[$tech findLayer $layer] getPitch]
    set rows [expr {int(ceil(double($b) / $pitch))}]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set strips {}
    set start [expr {int(round($start_um * $dbu))}]
    for {set row 0} {$row < $rows} {incr row} {
      set near [expr {$start + $row * $pitch}]
      set far [expr {$near + $pitch}]
      if {$horizontal} {
        lappend strips [list $x0 [expr {$y1 + $near}] $x1 [expr {$y1 + $far}]]
        lappend strips [list $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]]
      } else {
        lappend strips [list [expr {$x1 + $near}] $y0 [expr {$x1 + $far}] $y1]
        lappend strips [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1]
      }
    }
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1
      set cuts {}
      set seen {}
      for {set x [expr {$sx0 / $bin}]} {$x <= $sx1 / $bin} {incr x} {
        for {set y [expr {$sy0 / $bin}]} {$y <= $sy1 / $bin} {incr y} {
          if {![dict exists $bins $x,$y]} continue
          foreach other [dict get $bins $x,$y] {
            lassign $other oid olayer ox0 oy0 ox1 oy1
            if {$oid == $id || $olayer ne $layer || [dict exists $seen $oid]} continue
            dict set seen $oid 1
            set ox0 [expr {$ox0 - $clear}]
            set oy0 [expr {$oy0 - $clear}]
            set ox1 [expr {$ox1 + $clear}]
            set oy1 [expr {$oy1 + $clear}]
            if {$ox0 >= $sx1 || $ox1 <= $sx0 || $oy0 >= $sy1 || $oy1 <= $sy0} continue
            lappend cuts [expr {$horizontal ? [list $ox0 $ox1] : [list $oy0 $oy1]}]
          }
        }
      }
      set from [expr {$horizontal ? $sx0 : $sy0}]
      set to [expr {$horizontal ? $sx1 : $sy1}]
      set pieces {}
      set at $from
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c0 > $at} {
          lappend pieces [list $at [expr {min($c0, $to)}]]
        }
        set at [expr {max($at, $c1)}]
      }
      if {$at < $to} {
        lappend pieces [list $at $to]
      }
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$p1 - $p0 < $least} continue
        if {$horizontal} {
          lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] $p0 $sy0 $p1 $sy1]
        } else {
          lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] $sx0 $p0 $sx1 $p1]
        }
      }
    }
  }
  puts "eco: [llength $made] obstructions beside the clock trunk on $layers, $band um out"
  return $made
}

proc eco_trunk_keepout_remove {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
}
