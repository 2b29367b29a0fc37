# Functional ECO on the routed and trimmed top: the changed registers' cones from the new
# synthesis go into the base layout, the old cones are swept, the new cells are placed in free
# sites beside their loads and drivers, new registers join a scan chain next to them, and the
# changed nets are routed globally again. Nothing else moves, and untouched nets keep their wires.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl
source $::env(FLOW_BLOCK)/eco_settings.tcl
source $::env(ECO_PATCH)
source $::env(FLOW_BLOCK)/eco_hold.tcl

set keepout [eco_trunk_keepout_create $eco_trunk_keepout $eco_trunk_keepout_layers {*}$eco_trunk_keepout_global]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion
global_route -start_incremental

# base state, to count what the patch adds, removes and moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the database keeps the netlist's escapes in names
proc register_key {name} {
  set name [string map {\\ ""} $name]
  set cut [string first "\$" $name]
  if {$cut < 0} {
    return $name
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

# nets of the patch: the new netlist's names map to nets of the layout
set nets {}
set created_nets 0
proc layout_net {name} {
  global nets block created_nets
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block "eco_net_$created_nets"]
    incr created_nets
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

foreach entry $eco_boundary {
  lassign $entry name kind source pin
  switch $kind {
    register {
      if {![dict exists $registers $source]} continue
      set net [[[dict get $registers $source] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $source] getNet]
    }
    macro - gate {
      set net [[[$block findInst $source] findITerm $pin] getNet]
    }
    net {
      set net [$block findNet $source]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net in the layout for $kind $source $pin"
  }
  dict set nets $name $net
}

# new registers, as scan flops with their outputs on new nets
set new_registers {}
foreach entry $eco_added {
  lassign $entry name master d qn peer
  set flop [odb::dbInst_create $block [scan_twin $master] [string map {[ \\[ ] \\]} $name]]
  [$flop findITerm QN] connect [layout_net $qn]
  [$flop findITerm D] connect [layout_net $d]
  lappend new_registers [list $flop $peer]
  dict set registers [register_key $name] $flop
}
foreach entry $eco_boundary {
  lassign $entry name kind source pin
  if {$kind eq "register" && ![dict exists $nets $name]} {
    dict set nets $name [[[dict get $registers $source] findITerm $pin] getNet]
  }
}

# the cones' cells
set new_cells {}
set index 0
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_cell_$index"]
  incr index
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [layout_net $net]
  }
  lappend new_cells $inst
}

# New loads on a net of the base hang behind one buffer beside its driver, so that the base's
# paths through that net see a single small pin and no new wire.
set new_insts {}
foreach inst [concat [lmap e $new_registers {lindex $e 0}] $new_cells] {
  dict set new_insts [$inst getName] 1
}
set isolation_master [[ord::get_db] findMaster $eco_isolation_buffer]
set isolation {}
foreach entry $eco_boundary {
  lassign $entry name kind source pin
  if {$kind eq "register" && [dict exists $new_insts [[dict get $registers $source] getName]]} continue
  set net [dict get $nets $name]
  if {[dict exists $isolation [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $new_insts [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  set index [dict size $isolation]
  set buffer [odb::dbInst_create $block $isolation_master "eco_iso_$index"]
  set output [odb::dbNet_create $block "eco_iso_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  dict set isolation [$net getName] $buffer
  lappend new_cells $buffer
}
puts "eco: [dict size $isolation] nets of the base feed the new cells through buffers"

# changed registers take their new cones; the old ones are swept below
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry kind name pin net
  if {$kind ne "register"} {
    error "eco: endpoint $kind $name is not a register, which the patch does not take"
  }
  set iterm [[dict get $registers $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  $iterm disconnect
  $iterm connect [layout_net $net]
}

# logic that drives nothing any more, down to registers, ports and partitions
proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "SDF*" $master] || [string match "DFF*" $master] || [string match "ICG*" $master]
    || [[$inst getMaster] isBlock] || [string match "TIE*" $master]}]
}
set removed_cells {}
set destroyed {}
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets end]
  set old_nets [lrange $old_nets 0 end-1]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver eq ""} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    continue
  }
  if {[sequential $driver]} continue
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs_used
    }
  }
  if {$outputs_used} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      lappend old_nets $input
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_registers] registers and [llength $new_cells] cells added, [llength $removed_cells] cells swept"

# Each new cell starts at the mean of the placed cells on its nets, repeated so that cells fed
# only by other new cells follow; the legalizer then takes them to free sites.
set added [concat [lmap entry $new_registers {lindex $entry 0}] $new_cells]
set anchor_x 0
set anchor_y 0
set anchors 0
foreach entry $eco_endpoints {
  lassign $entry kind name
  set inst [dict get $registers $name]
  if {[$inst getPlacementStatus] ne "NONE"} {
    lassign [$inst getLocation] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchors
  }
}
set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
set placed {}
foreach inst $added {
  dict set placed [$inst getName] $anchor
}
set pinned {}
dict for {name buffer} $isolation {
  set driver ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    dict set placed [$buffer getName] [$driver getLocation]
    dict set pinned [$buffer getName] 1
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    if {[dict exists $pinned [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $placed [$peer getName]]} {
          lassign [dict get $placed [$peer getName]] x y
        } else {
          lassign [$peer getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fill comes out where the new cells go: around each start point, until the free area there is
# three times theirs.
set fill_removed {}
set needed 0.0
foreach inst $added {
  set master [$inst getMaster]
  set needed [expr {$needed + 3.0 * [$master getWidth] * [$master getHeight]}]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match "DECAP*" [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
set freed 0.0
set radius [expr {2 * $dbu}]
while {$freed < $needed && $radius < 60 * $dbu} {
  set step_x $radius
  set step_y [expr {max(1, $radius / 4)}]
  set near {}
  foreach inst $added {
    lassign [dict get $placed [$inst getName]] x y
    set gx [expr {int(floor($x / $step_x))}]
    set gy [expr {int(floor($y / $step_y))}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set near [expr {$gx + $dx}],[expr {$gy + $dy}] 1
      }
    }
  }
  set remaining {}
  foreach filler $fillers {
    lassign [$filler getLocation] fx fy
    if {[dict exists $near [expr {int(floor($fx / $step_x))}],[expr {int(floor($fy / $step_y))}]]} {
      set master [$filler getMaster]
      set freed [expr {$freed + double([$master getWidth]) * [$master getHeight]}]
      lappend fill_removed [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend remaining $filler
    }
  }
  set fillers $remaining
  set radius [expr {$radius * 2}]
}
puts [format "eco: %d fill cells taken out, %.1f um2 freed for %.1f um2 of new cells" [llength $fill_removed] \
  [expr {$freed / $dbu / $dbu}] [expr {$needed / 3.0 / $dbu / $dbu}]]

foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# only the new cells move in legalization
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The new registers get a leaf of their own: a buffer on the input net of the leaf buffer of the
# nearest register of the base, placed among them. They share the whole clock path among
# themselves, no leaf of the base takes load, and the parent net takes one small input. The scan
# enable comes from the nearest register of the base.
set new_flops [lmap e $new_registers {lindex $e 0}]
set groups [dict create eco $new_registers]
set new_leaves {}
dict for {module entries} $groups {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $entries]}]
  set y [expr {$sum_y / [llength $entries]}]
  set peer [lindex $entries 0 1]
  set peer_root [clock_root [[dict get $registers $peer] findITerm CLK]]
  set best ""
  set best_distance 0
  dict for {key inst} $registers {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_root $clock] ne $peer_root} continue
    set best $inst
    set best_distance $distance
  }
  set leaf [[$best findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "eco: the clock leaf [$leaf getName] has no buffer to copy"
  }
  regexp {_(R|L|SL)$} [[$driver getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${eco_leaf_buffer}_$vt] "eco_clock_$module"]
  set net [odb::dbNet_create $block "eco_clock_net_$module"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend new_leaves $buffer
  foreach entry $entries {
    set flop [lindex $entry 0]
    [$flop findITerm CLK] connect $net
    lassign [$flop getLocation] fx fy
    set nearest ""
    set nearest_distance 0
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$inst findITerm SE] eq "NULL"} continue
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $fx) + abs($iy - $fy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  }
  puts "eco: [llength $entries] registers on a new leaf beside [$driver getName]"
}
if {[llength $new_leaves] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_leaves $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {200 40}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New registers join the chain of the nearest register of the base, in front of it, in order of
# their x places so that the chain stays short.
set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
  [lmap e $new_registers {lindex $e 0}]]
if {[llength $flops] > 0} {
  lassign [[lindex $flops 0] getLocation] x y
  set target ""
  set target_distance 0
  dict for {key inst} $registers {
    if {[lsearch -exact $flops $inst] >= 0} continue
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    if {[clock_root [$inst findITerm CLK]] ne "core_clk"} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$target eq "" || $distance < $target_distance} {
      set target $inst
      set target_distance $distance
    }
  }
  set si [$target findITerm SI]
  set previous [$si getNet]
  $si disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $si connect $previous
  puts "eco: [llength $flops] registers join the chain in front of [$target getName]"
}

# nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $eco_endpoints {
  lassign $entry kind name pin
  set net [[[dict get $registers $name] findITerm $pin] getNet]
  dict set touched [$net getName] $net
}
set scan_nets [lmap e $new_registers {[[lindex $e 0] findITerm SI] getNet}]
foreach net $scan_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 0 -congestion_report_file $::env(STAGE_OUT).congestion.rpt
eco_trunk_keepout_remove $keepout

# the patch's counts, for the run record
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set out [open $::env(STAGE_OUT).eco.rpt w]
puts $out "registers_added [llength $new_registers]"
puts $out "cells_added [expr {[llength $new_registers] + [llength $new_cells]}]"
puts $out "cells_swept [llength $removed_cells]"
puts $out "fill_removed [llength $fill_removed]"
puts $out "cells_moved $moved"
puts $out "cells_resized $resized"
puts $out "nets_touched [dict size $touched]"
foreach name $removed_cells {
  puts $out "swept $name"
}
foreach name [dict keys $touched] {
  puts $out "touched $name"
}
close $out
puts "eco: [dict size $touched] nets to route again, $moved base cells moved"

source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/save.tcl
