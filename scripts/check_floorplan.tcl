source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_BLOCK)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# settings of the flow
if {[info exists utilization] && $utilization != 0.53} {
  fail "utilization setting $utilization, not 0.53"
}
if {[lindex [split $signal_layers -] end] ne $top_layer} {
  fail "signal layers $signal_layers end below or above $top_layer"
}

# utilization of the placed design, which repair and taps raise by a little over the outline's share
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set percent [expr {100 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.2f %%" $percent]
if {[info exists utilization] && ($percent < 52.0 || $percent > 56.0)} {
  fail [format "utilization %.2f %% is outside 52 to 56 %%" $percent]
}

# macros: orientation, rows and channels
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set allowed {}
  dict for {pattern orientations} $macro_orientations {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set allowed $orientations
    }
  }
  if {[$inst getOrient] ni $allowed} {
    fail "[$inst getName] stands [$inst getOrient], allowed $allowed"
  }
  lappend macros $inst
}
if {[info exists north_band_min]} {
  foreach inst $macros {
    set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    if {$gap < $north_band_min} {
      fail [format "%s leaves a north band of %.1f um" [$inst getName] $gap]
    }
  }
}
if {[info exists channel_min]} {
  foreach inst $macros {
    set box [$inst getBBox]
    set facing [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    set edge [expr {$facing eq "east" ? [$box xMax] : [$box xMin]}]
    set free [expr {$facing eq "east" ? [$core xMax] - $edge : $edge - [$core xMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
      if {$facing eq "east" && [$other_box xMin] >= $edge} {
        set free [expr {min($free, [$other_box xMin] - $edge)}]
      }
      if {$facing eq "west" && [$other_box xMax] <= $edge} {
        set free [expr {min($free, $edge - [$other_box xMax])}]
      }
    }
    if {[um $free] < $channel_min} {
      fail [format "%s faces a channel of %.1f um" [$inst getName] [um $free]]
    }
  }
}

# pins: side and layer
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          fail "supply pin $name on [$layer getName], not $supply_pin_layer"
        }
        continue
      }
      if {[$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]} {
        fail "pin $name on [$layer getName], above $top_layer"
      }
      set side ""
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      set wanted ""
      dict for {pattern edge} $pin_sides {
        if {$wanted eq "" && [regexp $pattern $name]} {
          set wanted $edge
        }
      }
      if {$side ne $wanted} {
        fail "pin $name on the [expr {$side eq "" ? "inside" : $side}] edge, wanted $wanted"
      }
    }
  }
}

# supply wires stay on the partition's layers
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_supply_layer] getRoutingLevel]} {
        fail "supply wire of [$net getName] on [$layer getName]"
      }
    }
  }
}

# keep-out: a placement blockage and routing obstructions on the listed layers, a third of the die
# from the west edge and centred vertically
if {[info exists keep_out_size]} {
  set x0 [expr {[um [$die dx]] / 3 - $keep_out_size / 2 + 0.5}]
  set y0 [expr {[um [$die dy]] / 2 - $keep_out_size / 2 + 0.5}]
  set x1 [expr {$x0 + $keep_out_size - 1.0}]
  set y1 [expr {$y0 + $keep_out_size - 1.0}]
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $x0 && [um [$box yMin]] <= $y0 && [um [$box xMax]] >= $x1 && [um [$box yMax]] >= $y1} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    fail "no placement blockage covers the keep-out"
  }
  foreach layer_name $keep_out_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name && [um [$box xMin]] <= $x0 && [um [$box yMin]] <= $y0 &&
          [um [$box xMax]] >= $x1 && [um [$box yMax]] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no routing obstruction on $layer_name covers the keep-out"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
      fail "[$inst getName] stands in the keep-out"
    }
  }
}

# scan chains, traced from each scan input through buffers to the next scan input pin
proc loads {net} {
  set found {}
  set visit [list $net]
  while {[llength $visit]} {
    set visit [lassign $visit current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend visit [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst [$inst getName]]
      }
    }
  }
  return $found
}
if {[info exists chains_through_partitions]} {
  # the chains pass through the partitions, so each flop is held to a neighbour of its own clock
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [source_net [[$inst findITerm SI] getNet]]
    if {$net eq "NULL"} {
      fail "[$inst getName] has an open scan input"
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match SDFH* [[$driver getMaster] getName]]} continue
      if {[clock_root [$driver findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
        fail "[$inst getName] follows [$driver getName] of another clock"
      }
    }
  }
} else {
  set chained {}
  set lengths {}
  for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "scan_in\[$index\] is not connected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
      set next [loads $net]
      set flops [lsearch -all -inline -index 0 $next flop]
      set ports [lsearch -all -inline -index 0 $next port]
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        if {[dict exists $chained [$inst getName]]} {
          fail "chain $index meets [$inst getName] a second time"
          break
        }
        dict set chained [$inst getName] $index
        incr length
        dict set clocks [clock_root [$inst findITerm CLK]] 1
        set last $inst
        set net [[$inst findITerm QN] getNet]
        continue
      }
      if {[llength $flops] == 0 && [list port "scan_out\[$index\]"] in $ports} break
      fail "chain $index forks or ends off its scan output after $length flops: [lmap item $next { lindex $item 0 }]"
      break
    }
    if {[dict size $clocks] > 1} {
      fail "chain $index mixes the clocks [dict keys $clocks]"
    }
    if {$last ne "" && [first_stage $last [lindex [dict keys $clocks] 0]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    puts "chain $index: $length flops on [dict keys $clocks]"
  }
  set flops 0
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[string match spare* [$inst getName]]} {
        incr spares
        if {[dict exists $chained [$inst getName]]} {
          fail "the spare flop [$inst getName] is on a chain"
        }
        continue
      }
      incr flops
      if {![dict exists $chained [$inst getName]]} {
        fail "[$inst getName] is on no chain"
      }
    }
  }
  puts "spare flops off the chains: $spares"
  if {[llength $lengths] == [llength $scan_chain_clocks]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > max(1, [tcl::mathfunc::max {*}$lengths] / 50)} {
      fail "chain lengths $lengths differ by $spread"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: clean"
