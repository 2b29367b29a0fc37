set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# netlist area, with every flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc micron {inst side} {
  set master [$inst getMaster]
  expr {double([$master get$side]) / [[ord::get_db_block] getDefUnits]}
}

# macro rows: the MAC ways along the south edge, the smaller tables above in data-flow order
set mac_ways [macros_of fakeram_256x128]
set table_row {}
foreach master {fakeram7_256x34 fakeram7_128x64 fakeram7_256x32 fakeram_256x64} {
  lappend table_row {*}[macros_of $master]
}
if {[llength $mac_ways] < 3 || [llength $table_row] != 6} {
  error "expected 3 to 6 MAC ways and six table macros, found [llength $mac_ways] and [llength $table_row]"
}

proc row_width {insts} {
  set width 0.0
  foreach inst $insts {
    set width [expr {$width + [micron $inst Width]}]
  }
  return $width
}
proc row_height {insts} {
  tcl::mathfunc::max {*}[lmap inst $insts { micron $inst Height }]
}
set mac_channels [expr {([llength $mac_ways] + 1) / 2}]
set table_channels [expr {[llength $table_row] / 2}]

# The core area is the netlist's cells and macros at the target utilization. Its height is the two macro
# rows and the north band, or the square root of the area where that is taller; the width follows.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set stack_height [expr {[row_height $mac_ways] + $macro_row_gap + [row_height $table_row]}]
set core_height [expr {max($stack_height + $north_band_min, sqrt($core_area))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set width_min [expr {max([row_width $mac_ways] + $mac_channels * $channel_min, [row_width $table_row] + $table_channels * $channel_min)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um (%.0f um2), %.0f um wide at least" \
  $cell_area $macro_area $core_width $core_height $core_area $width_min]

# With few MAC ways the table row's channels set the width, and the core then stands below the
# target utilization, since the height is already the macro rows and the north band.
if {$core_width < $width_min} {
  set core_width [expr {(ceil($width_min / $site_width) + max($mac_channels, $table_channels)) * $site_width}]
  puts [format "outline: widened to %.1f um for the channels, utilization %.1f %%" $core_width \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# From the RTL freeze on, the core is the declared outline, and the derivation above only reports.
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  puts [format "outline: frozen core %.3f x %.3f um, utilization %.1f %%" $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pairs face each other across a channel, the first mirrored so that its pins look east. The row
# starts and ends flush with the core so that no thin rows remain at the edges.
proc place_row {insts y channels} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set left [expr {double([$core xMin]) / $dbu}]
  set right [expr {double([$core xMax]) / $dbu}]
  set channel [expr {($right - $left - [row_width $insts]) / $channels}]
  set channel [expr {floor($channel / $::site_width) * $::site_width}]
  set x $left
  set last [lindex $insts end]
  foreach {first second} $insts {
    set orientation MY
    if {$second eq ""} {
      set x [expr {$x + $channel}]
      set orientation R0
    }
    if {$first eq $last} {
      set x [expr {$right - [micron $first Width]}]
    }
    place_macro -macro_name [$first getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + [micron $first Width] + $channel}]
    if {$second eq ""} continue
    if {$second eq $last} {
      set x [expr {$right - [micron $second Width]}]
    }
    place_macro -macro_name [$second getName] -location [list $x $y] -orientation R0
    set x [expr {$x + [micron $second Width]}]
  }
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
}
place_row $mac_ways $core_margin $mac_channels
# the table row stands a little above the MAC row, since pins at its lower corners would touch the ways
place_row $table_row [expr {$core_margin + [row_height $mac_ways] + $macro_row_gap}] $table_channels

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid, M1 to M6, with the supply pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rails reach M5 only where a strap crosses them, so the strap pitch sets the drop: at 5.4 um
# the partition's drop was twice its 0.4% share, at 1.8 um it is under three quarters of it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -default -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# pin sides
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $pin_sides {
    if {[regexp $pattern $name]} {
      dict lappend edges $side $name
      break
    }
  }
}
dict for {side names} $edges {
  set region [dict get {north top south bottom west left east right} $side]
  set_io_pin_constraint -pin_names $names -region $region:*
}
