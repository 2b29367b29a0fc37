set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}
proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# supplies: the switched pipes on VDD_SW, the rest of the die on VDD, one VSS
add_global_connection -net VDD_SW -inst_pattern {^u_pipe[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $pipes {
  set wanted [expr {[string match {u_pipe[4-7]} [$inst getName]] ? "VDD_SW" : "VDD"}]
  if {[[[$inst findITerm VDD] getNet] getName] ne $wanted} {
    error "[$inst getName]/VDD is not on $wanted"
  }
}
set_voltage_domain -power VDD -ground VSS -secondary_power VDD_SW

# rails along the rows of the strips and the spine
define_pdn_grid -name rails
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
pdngen

# bands of the die from south to north, with the rail of the straps above M7 in each
set south_box [[lindex $pipes 4] getBBox]
set north_box [[lindex $pipes 0] getBBox]
set south_y0 [um [$south_box yMin]]
set south_y1 [um [$south_box yMax]]
set north_y0 [um [$north_box yMin]]
set north_y1 [um [$north_box yMax]]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set bands [list \
  [list $core_y0 $south_y0 VDD strip] \
  [list $south_y0 $south_y1 VDD_SW partitions] \
  [list $south_y1 $north_y0 VDD spine] \
  [list $north_y0 $north_y1 VDD partitions] \
  [list $north_y1 $core_y1 VDD strip]]

proc supply_net {name type} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}
set swires {}
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  dict set swires $name [odb::dbSWire_create [supply_net $name $type] ROUTED]
}

# A strap on the keep-out's layers stops short of it. Straps on M9 are kept for the bumps.
set m9_straps {}
proc strap {net layer x0 y0 x1 y1} {
  set pieces [list [list $x0 $y0 $x1 $y1]]
  if {$layer in $::keep_out_layers} {
    lassign $::keep_out kx0 ky0 kx1 ky1
    set kx0 [expr {$kx0 - $::keep_out_clearance}]
    set ky0 [expr {$ky0 - $::keep_out_clearance}]
    set kx1 [expr {$kx1 + $::keep_out_clearance}]
    set ky1 [expr {$ky1 + $::keep_out_clearance}]
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      if {$x1 - $x0 > $y1 - $y0} {
        set pieces [list [list $x0 $y0 $kx0 $y1] [list $kx1 $y0 $x1 $y1]]
      } else {
        set pieces [list [list $x0 $y0 $x1 $ky0] [list $x0 $ky1 $x1 $y1]]
      }
    }
  }
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$px1 <= $px0 || $py1 <= $py0} continue
    odb::dbSBox_create [dict get $::swires $net] $tech_layer [dbu $px0] [dbu $py0] [dbu $px1] [dbu $py1] STRIPE
    if {$layer eq "M9"} {
      lappend ::m9_straps [list $net $px0 $py0 $px1 $py1]
    }
  }
}

# M5 and M6 over the rows of the strips and the spine, reaching just past the outer rails
foreach band $bands {
  lassign $band y0 y1 power kind
  if {$kind eq "partitions"} continue
  if {$y0 > $core_y0} {
    set y0 [expr {$y0 + $macro_halo}]
  }
  if {$y1 < $core_y1} {
    set y1 [expr {$y1 - $macro_halo}]
  }
  for {set x [expr {$core_x0 + $m5_offset}]} {$x + 2 * $m5_width + $m5_spacing < $core_x1} {set x [expr {$x + $m5_pitch}]} {
    strap VDD M5 $x [expr {$y0 - $rail_overhang}] [expr {$x + $m5_width}] [expr {$y1 + $rail_overhang}]
    set xg [expr {$x + $m5_width + $m5_spacing}]
    strap VSS M5 $xg [expr {$y0 - $rail_overhang}] [expr {$xg + $m5_width}] [expr {$y1 + $rail_overhang}]
  }
  for {set y [expr {$y0 + $m6_offset}]} {$y + 2 * $m6_width + $m6_spacing < $y1} {set y [expr {$y + $m6_pitch}]} {
    strap VDD M6 $core_x0 $y $core_x1 [expr {$y + $m6_width}]
    set yg [expr {$y + $m6_width + $m6_spacing}]
    strap VSS M6 $core_x0 $yg $core_x1 [expr {$yg + $m6_width}]
  }
}

# M7 over the whole core. Its power straps are VDD_SW over the switched partitions and VDD
# elsewhere, and break at the south row's edges.
set switched_spans [lmap inst [lrange $pipes 4 7] { list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] }]
for {set x [expr {$core_x0 + $m7_offset}]} {$x + 2 * $m7_width + $m7_spacing < $core_x1} {set x [expr {$x + $m7_pitch}]} {
  set x1 [expr {$x + $m7_width}]
  strap VDD M7 $x $core_y0 $x1 [expr {$south_y0 - $rail_gap}]
  strap VDD M7 $x [expr {$south_y1 + $rail_gap}] $x1 $core_y1
  foreach span $switched_spans {
    if {$x >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      strap VDD_SW M7 $x $south_y0 $x1 $south_y1
    }
  }
  set xg [expr {$x1 + $m7_spacing}]
  strap VSS M7 $xg $core_y0 [expr {$xg + $m7_width}] $core_y1
}

# M7 pairs in between over the partitions, so that each M6 supply pin of a partition meets a via
# pair every 5.4 um and a partition's current spreads over twice the vias
foreach inst $pipes {
  set box [$inst getBBox]
  set px0 [expr {[um [$box xMin]] + $macro_halo}]
  set px1 [expr {[um [$box xMax]] - $macro_halo}]
  set py0 [um [$box yMin]]
  set py1 [um [$box yMax]]
  set power [expr {[string match {u_pipe[4-7]} [$inst getName]] ? "VDD_SW" : "VDD"}]
  for {set x [expr {$core_x0 + $m7_offset + $m7_pitch / 2}]} {$x + 2 * $m7_width + $m7_spacing < $core_x1} {set x [expr {$x + $m7_pitch}]} {
    set xg [expr {$x + $m7_width + $m7_spacing}]
    if {$x < $px0 || $xg + $m7_width > $px1} continue
    strap $power M7 $x $py0 [expr {$x + $m7_width}] $py1
    strap VSS M7 $xg $py0 [expr {$xg + $m7_width}] $py1
  }
}

# M8 pairs within each band
foreach band $bands {
  lassign $band y0 y1 power kind
  for {set y [expr {$y0 + $m8_margin}]} {$y + 2 * $m8_width + $m8_spacing <= $y1 - $m8_margin} {set y [expr {$y + $m8_pitch}]} {
    strap $power M8 $core_x0 $y $core_x1 [expr {$y + $m8_width}]
    set yg [expr {$y + $m8_width + $m8_spacing}]
    strap VSS M8 $core_x0 $yg $core_x1 [expr {$yg + $m8_width}]
  }
}

# bump sites on a grid centred on the die
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# M9 lines at a fraction of the bump pitch, so that three lie under each pad, each line a power
# strap and a VSS strap. The line halfway between two bump columns stays VDD over the south row,
# to carry the south strip's supply past the switched partitions.
set lines_per_bump [expr {int(round($bump_pitch / $m9_pitch))}]
set first [expr {int(ceil(($core_x0 + $m9_width + $m9_spacing / 2 - $bump_x0) / $m9_pitch))}]
for {set index $first} {1} {incr index} {
  set line [expr {$bump_x0 + $index * $m9_pitch}]
  set px0 [expr {$line - $m9_spacing / 2 - $m9_width}]
  set gx1 [expr {$line + $m9_spacing / 2 + $m9_width}]
  if {$gx1 > $core_x1} break
  set px1 [expr {$px0 + $m9_width}]
  set gx0 [expr {$gx1 - $m9_width}]
  if {($index % $lines_per_bump + $lines_per_bump) % $lines_per_bump == $lines_per_bump / 2} {
    strap VDD M9 $px0 $core_y0 $px1 $core_y1
  } else {
    strap VDD_SW M9 $px0 $south_y0 $px1 $south_y1
    strap VDD M9 $px0 [expr {$south_y1 + $rail_gap}] $px1 $core_y1
  }
  strap VSS M9 $gx0 $core_y0 $gx1 $core_y1
}

# vias wherever straps of one net cross
pdngen -reset
set_voltage_domain -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -existing -name straps
add_pdn_connect -grid straps -layers {M2 M5}
add_pdn_connect -grid straps -layers {M5 M6}
add_pdn_connect -grid straps -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid straps -layers {M7 M8}
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $v8_cut_pitch
pdngen -dont_add_pins

# Bumps alternate with VSS in a checkerboard. A power bump over the south row is VDD_SW. Each is a
# pin on the M9 straps of its net under its pad, where the bump's current enters the grid.
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
}
set m9 [$tech findLayer M9]
set pads 0
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VSS
    } elseif {$y > $south_y0 && $y < $south_y1} {
      set net VDD_SW
    } else {
      set net VDD
    }
    set pad [list [expr {$x - $pad_size / 2}] [expr {$y - $pad_size / 2}] [expr {$x + $pad_size / 2}] [expr {$y + $pad_size / 2}]]
    set bterm [$block findBTerm $net]
    set covered 0
    foreach strap $m9_straps {
      lassign $strap strap_net sx0 sy0 sx1 sy1
      if {$strap_net ne $net} continue
      set ix0 [expr {max($sx0, [lindex $pad 0])}]
      set iy0 [expr {max($sy0, [lindex $pad 1])}]
      set ix1 [expr {min($sx1, [lindex $pad 2])}]
      set iy1 [expr {min($sy1, [lindex $pad 3])}]
      if {$ix1 - $ix0 < $m9_width / 2 || $iy1 <= $iy0} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [dbu $ix0] [dbu $iy0] [dbu $ix1] [dbu $iy1]
      $pin setPlacementStatus FIRM
      incr covered
    }
    if {$covered == 0} {
      error [format "no %s strap under the bump at %.1f, %.1f um" $net $x $y]
    }
    incr pads
  }
}
puts "power grid: $pads bumps, [llength $m9_straps] M9 straps"
