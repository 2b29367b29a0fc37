# trunk nets: back from each partition's clock pin through the buffers and gates to core_clk
set block [ord::get_db_block]
set trunk_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ovl_pipe"} continue
  set net [[$inst findITerm core_clk] getNet]
  while {$net ne "NULL" && ![dict exists $trunk_nets [$net getName]]} {
    dict set trunk_nets [$net getName] $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "[$driver getName] drives the trunk net [$net getName] but has no clock input"
    }
    set net [$input getNet]
  }
}
puts "held trunk: [dict size $trunk_nets] nets, [join [lsort [dict keys $trunk_nets]]]"

# the shapes of a routed wire, each segment as layer and box, each via as via and origin
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# trunk alone, with every other net marked special, which the router leaves as it is
set held_out {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $trunk_nets [$net getName]]} {
    $net setSpecial
    lappend held_out $net
  }
}

# Routed alone, the trunk would take the track in front of a partition pin that the signal route
# needs for that pin, so each partition pin other than the clock keeps a lane of 2 um outward on its
# own layer until the trunk is routed.
set lane_length [expr {2 * [$block getDefUnits]}]
set pin_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ovl_pipe"} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "core_clk" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    }
    set pin [$iterm getBBox]
    set x0 [$pin xMin]
    set y0 [$pin yMin]
    set x1 [$pin xMax]
    set y1 [$pin yMax]
    if {$y1 >= [$outline yMax]} {
      set y0 $y1
      set y1 [expr {$y1 + $lane_length}]
    } elseif {$y0 <= [$outline yMin]} {
      set y1 $y0
      set y0 [expr {$y0 - $lane_length}]
    } elseif {$x1 >= [$outline xMax]} {
      set x0 $x1
      set x1 [expr {$x1 + $lane_length}]
    } else {
      set x1 $x0
      set x0 [expr {$x0 - $lane_length}]
    }
    lappend pin_lanes [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
}
puts "held trunk: [llength $pin_lanes] partition pin lanes kept free"

detailed_route -top_routing_layer $top_layer -output_drc $::env(STAGE_OUT).trunk_drc.rpt
foreach lane $pin_lanes {
  odb::dbObstruction_destroy $lane
}
set trunk_violations [regexp -all -line {^\s*violation type} [read [open $::env(STAGE_OUT).trunk_drc.rpt]]]
if {$trunk_violations} {
  error "the trunk's own route left $trunk_violations violations"
}
foreach net $held_out {
  $net clearSpecial
}

# trunk as special metal, with its routed wires detached until the splice, since a via left
# attached counts as a cut short against its own special copy
set trunk_wires [dict create]
set trunk_shapes [dict create]
dict for {name net} $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "the trunk net $name was left unrouted"
  }
  set shapes [wire_shapes $wire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  $net setSpecial
  $wire detach
  dict set trunk_wires $name $wire
  dict set trunk_shapes $name $shapes
}

# the router keeps about a free track beside a routed clock net but only minimum spacing from
# special metal, so each trunk run of 5 um or more on M4 and above gets an obstruction on the
# next track at both sides. the router counts trunk metal against obstructions, end of line rules
# too, so they stop 1 um short of a run's ends and a pitch short of other trunk wires.
set run_length [expr {5 * [$block getDefUnits]}]
set run_margin [$block getDefUnits]

# a box as its extent along a run and across it
proc run_extent {box horizontal} {
  lassign $box layer x0 y0 x1 y1
  if {$horizontal} {
    return [list $x0 $x1 $y0 $y1]
  }
  list $y0 $y1 $x0 $x1
}

# pieces of an interval left after taking out another
proc cut_pieces {pieces from to} {
  set left {}
  foreach piece $pieces {
    lassign $piece low high
    if {$from > $low} {
      lappend left [list $low [expr {min($high, $from)}]]
    }
    if {$to < $high} {
      lappend left [list [expr {max($low, $to)}] $high]
    }
  }
  return $left
}

set trunk_boxes {}
dict for {name shapes} $trunk_shapes {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "box"} {
      lappend trunk_boxes [lrange $shape 1 end]
    }
  }
}
set trunk_halos {}
set halo_lengths [dict create]
foreach box $trunk_boxes {
  set layer [lindex $box 0]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  lassign [run_extent $box $horizontal] start end low_side high_side
  if {[$layer getRoutingLevel] < 4 || $end - $start < $run_length} continue
  set spacing [$layer getSpacing]
  set width [$layer getWidth]
  set pitch [$layer getPitch]
  foreach side [list [expr {$low_side - $spacing - $width}] [expr {$high_side + $spacing}]] {
    set pieces [list [list [expr {$start + $run_margin}] [expr {$end - $run_margin}]]]
    foreach other $trunk_boxes {
      if {[lindex $other 0] ne $layer || $other eq $box} continue
      lassign [run_extent $other $horizontal] other_start other_end other_low other_high
      set beside [expr {$other_end - $other_start >= $run_length}]
      if {$other_high + $pitch <= $side || $other_low - $pitch >= $side + $width} continue
      if {$beside && ($other_high + $spacing <= $side || $other_low - $spacing >= $side + $width)} {
        set pieces [cut_pieces $pieces [expr {$other_start - $pitch}] [expr {$other_start + $run_margin}]]
        set pieces [cut_pieces $pieces [expr {$other_end - $run_margin}] [expr {$other_end + $pitch}]]
      } else {
        set pieces [cut_pieces $pieces [expr {$other_start - $pitch}] [expr {$other_end + $pitch}]]
      }
    }
    foreach piece $pieces {
      lassign $piece low high
      if {$high - $low < $run_margin} continue
      if {$horizontal} {
        lappend trunk_halos [odb::dbObstruction_create $block $layer $low $side $high [expr {$side + $width}]]
      } else {
        lappend trunk_halos [odb::dbObstruction_create $block $layer $side $low [expr {$side + $width}] $high]
      }
      dict incr halo_lengths [$layer getName] [expr {$high - $low}]
    }
  }
}
puts "held trunk: [llength $trunk_halos] obstructions beside its runs, by layer\
  [dict map {layer length} $halo_lengths { format %.1f [expr {double($length) / [$block getDefUnits]}] }] um"
