# Spare cells for metal-only changes, in clusters on the globally placed layout. Each cluster holds
# the kit below, every input tied low through a tie cell of its own group and every output open.
# Gates, ties and their nets are dont_touch, so repair leaves them alone; the spare flops and clock
# gates stay free, since the tree builder stops on a dont_touch register, and their clocks are tied
# too, so no tree and no scan chain reaches them.
set spare_kit {
  NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x2 1 AO22x1 1
  INVx2 2 INVx4 1 BUFx2 1 BUFx4 1 SDFHx1 2 ICGx1 1
}
set spare_group_size 5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# places held by macros, partitions and placement blockages, with a margin
set taken {}
set margin [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc spare_place_free {x y} {
  foreach box $::taken {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# an even grid over the standard-cell area, odd columns raised and even ones lowered by the stagger
set places {}
lassign $spare_grid columns rows
set inset [expr {round(6.0 * $dbu)}]
set width [expr {[$core dx] - 2 * $inset}]
set height [expr {[$core dy] - 2 * $inset}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $inset + round(($column + 0.5) * $width / $columns)}]
    set y [expr {[$core yMin] + $inset + round(($row + 0.5) * $height / $rows)
      + ($column % 2 ? 1 : -1) * round($spare_stagger * $dbu)}]
    if {[spare_place_free $x $y]} {
      lappend places [list $x $y grid]
    }
  }
}

# more beside the units that later changes are most likely to touch: each unit's cells' centre,
# then points around it
foreach {prefix count} $spare_near {
  set sum_x 0
  set sum_y 0
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr cells
  }
  if {$cells == 0} {
    error "no cells of $prefix for its spare clusters"
  }
  set centre_x [expr {$sum_x / $cells}]
  set centre_y [expr {$sum_y / $cells}]
  set step [expr {round(8.0 * $dbu)}]
  set placed 0
  foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 -1 1 -1 -1 1 2 0 -2 0 0 2 0 -2} {
    if {$placed == $count} break
    set x [expr {$centre_x + $dx * $step}]
    set y [expr {$centre_y + $dy * $step}]
    if {$x < [$core xMin] + $inset || $x > [$core xMax] - $inset || $y < [$core yMin] + $inset
        || $y > [$core yMax] - $inset || ![spare_place_free $x $y]} continue
    lappend places [list $x $y $prefix]
    incr placed
  }
  if {$placed < $count} {
    error "only $placed of $count spare clusters found room beside $prefix"
  }
}

# the clusters, each spread over a few rows around its place for the legaliser to settle
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set cluster 0
set spare_count 0
set report [open $::env(STAGE_OUT).spares.rpt w]
puts $report "cluster x_um y_um beside cells"
foreach place $places {
  lassign $place centre_x centre_y beside
  set kit {}
  foreach {cell count} $spare_kit {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend kit $cell
    }
  }
  set cells {}
  set held {}
  set x [expr {$centre_x - round(4.0 * $dbu)}]
  set y [expr {$centre_y - 2 * $row_height}]
  set group 0
  set tie ""
  foreach cell $kit {
    if {$group % $spare_group_size == 0} {
      set tie [odb::dbInst_create $block $tie_master spare${cluster}_tie[expr {$group / $spare_group_size}]]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block spare${cluster}_low[expr {$group / $spare_group_size}]]
      [$tie findITerm L] connect $tie_net
      lappend cells $tie
      lappend held $tie $tie_net
    }
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "no master for spare $cell"
    }
    set inst [odb::dbInst_create $block $master spare${cluster}_[string tolower $cell]_$group]
    set x [expr {$x + [$master getWidth] + round(0.22 * $dbu)}]
    if {$x > $centre_x + round(4.0 * $dbu)} {
      set x [expr {$centre_x - round(4.0 * $dbu)}]
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![string match SDFH* $cell] && ![string match ICG* $cell]} {
      lappend held $inst
    }
    lappend cells $inst
    incr group
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  incr spare_count [llength $cells]
  puts $report [format "%d %.2f %.2f %s %d" $cluster [expr {double($centre_x) / $dbu}] \
    [expr {double($centre_y) / $dbu}] $beside [llength $cells]]
  incr cluster
}
puts $report "clusters $cluster cells $spare_count"
close $report
puts "spare cells: $spare_count in $cluster clusters"
