set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ovl_pipe"} {
    lappend pipes [list [$inst getName] $inst]
  }
}
set pipes [lmap entry [lsort -dictionary -index 0 $pipes] { lindex $entry 1 }]
if {[llength $pipes] != 8} {
  error "expected eight partitions, found [llength $pipes]"
}
set master [[lindex $pipes 0] getMaster]
set pipe_width [expr {double([$master getWidth]) / $dbu}]
set pipe_height [expr {double([$master getHeight]) / $dbu}]

# The die holds two rows of four partitions around the spine, with channels between them,
# port strips along the north and south edges and a small margin at the west and east ends.
set die_width [expr {2 * ($core_margin + $side_margin) + 4 * $pipe_width + 3 * $channel_width}]
set die_height [expr {2 * ($core_margin + $strip_height) + 2 * $pipe_height + $spine_height}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil(($die_height - 2 * $core_margin) / $row_height) * $row_height + 2 * $core_margin}]
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um" $pipe_width $pipe_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pipes 0 to 3 in the north row, pipes 4 to 7 mirrored in the south row, so every spine edge faces the spine
set south_y [expr {$core_margin + $strip_height}]
set north_y [expr {$south_y + $pipe_height + $spine_height}]
set south_y [expr {round($south_y / $row_height) * $row_height}]
set north_y [expr {round($north_y / $row_height) * $row_height}]
foreach inst $pipes column {0 1 2 3 0 1 2 3} row {north north north north south south south south} {
  set x [expr {$core_margin + $side_margin + $column * ($pipe_width + $channel_width)}]
  set x [expr {round($x / $site_width) * $site_width}]
  if {$row eq "north"} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# analog keep-out in the spine, a third of the die from the west edge and centred vertically
set keep_x [expr {round(($die_width / 3 - $keep_out_size / 2) / $site_width) * $site_width}]
set keep_y [expr {round(($die_height / 2 - $keep_out_size / 2) / $row_height) * $row_height}]
set keep_out [list $keep_x $keep_y [expr {$keep_x + $keep_out_size}] [expr {$keep_y + $keep_out_size}]]
create_blockage -region $keep_out
foreach layer_name $keep_out_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $keep_out { expr {round($value * $dbu)} }]
}

# Rows stay only in the strips and the spine. The channels between partitions carry no cells, so
# every cell of the top is on VDD and the south row is left to the switched rail.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set count [expr {($x0 - $left) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $count $step
    }
    set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
    set count [expr {($right - $start) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $count $step
    }
  }
}
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [list [lindex $pipes 0] [lindex $pipes 4]] {
  set box [$inst getBBox]
  cut_rows_in [$core xMin] [expr {[$box yMin] - $halo}] [$core xMax] [expr {[$box yMax] + $halo}]
}
# rows next to the keep-out go too, since their rails would run into its obstructions
lassign $keep_out x0 y0 x1 y1
set margin $keep_out_clearance
cut_rows_in {*}[lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {round($value * $dbu)}
}]

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_BLOCK)/power.tcl

# pin sides, each pipe's descriptor and result pins over its own partition
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $pin_sides {
    if {[regexp $pattern $name]} {
      if {[regexp {^(?:desc|res)_p([0-7])_} $name -> pipe]} {
        dict lappend edges $side:$pipe $name
      } else {
        dict lappend edges $side $name
      }
      break
    }
  }
}
dict for {key names} $edges {
  lassign [split $key :] side pipe
  set region [dict get {north top south bottom west left east right} $side]
  if {$pipe eq ""} {
    set_io_pin_constraint -pin_names $names -region $region:*
  } else {
    set box [[lindex $pipes $pipe] getBBox]
    set_io_pin_constraint -pin_names $names \
      -region [format "%s:%.3f-%.3f" $region [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
