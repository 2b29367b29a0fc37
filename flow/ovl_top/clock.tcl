# The clock enters on the west edge and runs as a trunk along the middle of the spine, split as an
# H-tree into one tap for each column of partitions. A tap drives its column's pair of partition
# clock pins, the north one through a buffer and the south one through its clock gate, both
# beside the pins, and the root of the tree of the top's registers in that column. Each column's
# register tree is padded so that the registers at the spine ports meet the partitions' registers
# at those ports.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FLOW_BLOCK)/alignment.tcl

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc add_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a point outside every placement blockage, moved east past the one that holds it
proc clear_of_blockages {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [microns [$box xMin]] - 1.0 && $x <= [microns [$box xMax]] + 1.0 &&
        $y >= [microns [$box yMin]] - 1.0 && $y <= [microns [$box yMax]] + 1.0} {
      return [list [expr {[microns [$box xMax]] + 2.0}] $y]
    }
  }
  list $x $y
}

# A straight run from a driver to a point, with a repeater every trunk_span. Returns the net
# that arrives there.
proc trunk_run {driver name x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::trunk_span)) - 1}]
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [add_clock_net ${name}_0]
    [$driver findITerm Y] connect $net
  }
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1.0)}]
    set repeater [add_clock_buffer ${name}_repeater_$index $::trunk_buffer {*}[clear_of_blockages $x $y]]
    [$repeater findITerm A] connect $net
    set net [add_clock_net ${name}_$index]
    [$repeater findITerm Y] connect $net
  }
  return $net
}

# columns: the clock pins of each north and south pair share an x
set clock_net [[$block findBTerm core_clk] getNet]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ovl_pipe"} continue
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  dict lappend columns $x [list $y $inst]
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "expected four columns of partitions, found [llength $column_xs]"
}
set pairs {}
foreach x $column_xs {
  set pair [lsort -integer -index 0 [dict get $columns $x]]
  if {[llength $pair] != 2} {
    error "the column at [microns $x] um holds [llength $pair] partitions"
  }
  lappend pairs [list [lindex $pair 1 1] [lindex $pair 0 1]]
}
lassign [[[lindex $pairs 0 0] findITerm core_clk] getAvgXY] found north_x north_y
lassign [[[lindex $pairs 0 1] findITerm core_clk] getAvgXY] found south_x south_y
set spine_y [expr {($north_y + $south_y) / 2.0 / $dbu}]

# The trunk keeps clear of the analog keep-out in the spine: where a blockage crosses the middle
# of the spine, it runs midway between the blockage and the north row, so that every tap sees
# the same wires.
set trunk_y $spine_y
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[microns [$box yMin]] < $spine_y && [microns [$box yMax]] > $spine_y} {
    set trunk_y [expr {([microns [$box yMax]] + [microns $north_y]) / 2.0}]
  }
}

# every south partition is clocked through a gate of its own
set gates {}
foreach pair $pairs {
  set south [lindex $pair 1]
  set gate ""
  foreach iterm [[[$south findITerm core_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $clock_net} {
    error "[$south getName] is not clocked through a clock gate on core_clk"
  }
  lappend gates $gate
}

# trunk: entry buffer at the pin, a run to the middle, then two halves to the taps
lassign [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] pin_box
set entry_x [expr {[microns [$pin_box xMax]] + $trunk_inset}]
set middle_x [expr {([microns [lindex $column_xs 1]] + [microns [lindex $column_xs 2]]) / 2.0}]
set entry [add_clock_buffer clock_entry $trunk_buffer $entry_x $trunk_y]
set middle [add_clock_buffer clock_trunk_middle $trunk_buffer $middle_x $trunk_y]
[$middle findITerm A] connect [trunk_run $entry clock_trunk $entry_x $trunk_y $middle_x $trunk_y]
set taps {}
foreach half {west east} first {0 2} {
  set x0 [microns [lindex $column_xs $first]]
  set x1 [microns [lindex $column_xs [expr {$first + 1}]]]
  set half_x [expr {($x0 + $x1) / 2.0}]
  set branch [add_clock_buffer clock_trunk_$half $trunk_buffer $half_x $trunk_y]
  [$branch findITerm A] connect [trunk_run $middle clock_trunk_$half $middle_x $trunk_y $half_x $trunk_y]
  foreach x [list $x0 $x1] column [list $first [expr {$first + 1}]] {
    set tap [add_clock_buffer clock_tap_$column $tap_buffer $x $trunk_y]
    [$tap findITerm A] connect [trunk_run $branch clock_tap_$column $half_x $trunk_y $x $trunk_y]
    lappend taps $tap
  }
}

# each tap: the north pin through a buffer, the south pin through its gate, and a register root
set north_drivers {}
set roots {}
foreach tap $taps pair $pairs gate $gates column {0 1 2 3} {
  lassign $pair north south
  lassign [[$north findITerm core_clk] getAvgXY] found x y
  set tap_net [add_clock_net clock_tap_${column}_out]
  [$tap findITerm Y] connect $tap_net
  set driver [add_clock_buffer clock_north_$column [lindex $north_driver_cells 0] [microns $x] [expr {[microns $y] - $pin_inset}]]
  [$driver findITerm A] connect $tap_net
  set north_net [add_clock_net clock_north_${column}_out]
  [$driver findITerm Y] connect $north_net
  [$north findITerm core_clk] disconnect
  [$north findITerm core_clk] connect $north_net
  lappend north_drivers $driver
  lassign [[$south findITerm core_clk] getAvgXY] found x y
  $gate setLocation [expr {round($x)}] [expr {round($y + $pin_inset * $dbu)}]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap_net
  set root [add_clock_buffer clock_column_$column $column_root_buffer [expr {[microns $x] + $pin_inset}] $trunk_y]
  [$root findITerm A] connect $tap_net
  set root_net [add_clock_net clock_column_${column}_out]
  [$root findITerm Y] connect $root_net
  lappend roots $root
}

# the top's registers go to the column nearest to them, and the pin to the entry buffer
set column_registers [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    error "[$inst getName] is on the core clock but is not a register"
  }
  lassign [$inst getLocation] x y
  set nearest 0
  foreach column_x $column_xs column {0 1 2 3} {
    if {abs($x - $column_x) < abs($x - [lindex $column_xs $nearest])} {
      set nearest $column
    }
  }
  $iterm disconnect
  $iterm connect [[[lindex $roots $nearest] findITerm Y] getNet]
  dict lappend column_registers $nearest [$inst getName]
}
[$entry findITerm A] connect $clock_net
dict for {column names} $column_registers {
  puts "clock tap $column: [llength $names] registers"
}

# the trees below the column roots that have registers, and the fabric clock's from its pin
set tree_roots {}
foreach root $roots column {0 1 2 3} {
  if {[dict exists $column_registers $column]} {
    lappend tree_roots $root
  } else {
    set net [[$root findITerm Y] getNet]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $net
    puts "clock tap $column: no registers"
  }
}
set tree_nets [lmap root $tree_roots { [[$root findITerm Y] getNet] getName }]
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -clk_nets $tree_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The south gate and the north buffer are sized together so that the registers at the spine ports
# of both partitions of a column are reached at the same time at both corners. The slew at each
# pin counts, since it moves the latency inside.
foreach driver $north_drivers gate $gates pair $pairs {
  lassign $pair north south
  set best ""
  foreach gate_name $gate_cells {
    $gate swapMaster [[ord::get_db] findMaster $gate_name]
    foreach driver_name $north_driver_cells {
      $driver swapMaster [[ord::get_db] findMaster $driver_name]
      set error 0.0
      foreach corner {slow fast} {
        set error [expr {max($error, abs([pipe_inside [$north getName] $corner] - [pipe_inside [$south getName] $corner]))}]
      }
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $gate_name $driver_name $error]
      }
    }
  }
  lassign $best gate_name driver_name error
  $gate swapMaster [[ord::get_db] findMaster $gate_name]
  $driver swapMaster [[ord::get_db] findMaster $driver_name]
  puts [format "clock tap: %s through %s and %s through %s, %.1f ps apart" \
    [$south getName] $gate_name [$north getName] $driver_name $error]
}

# Each column's tree is padded, a buffer at a time below its root, until the top's registers in it
# at the partitions' spine ports are on average as late as the partitions' registers there at the
# slow corner. A register at several partitions' ports counts once for each.
set column_of [dict create]
dict for {column names} $column_registers {
  foreach name $names {
    dict set column_of [string map {\\ ""} $name] $column
  }
}
set column_pairs [dict create]
foreach pair $pairs {
  foreach inst $pair {
    set pipe [$inst getName]
    foreach pin [spine_registers $pipe] {
      dict lappend column_pairs [dict get $column_of [string map {\\ ""} [get_full_name [$pin instance]]]] [list $pin $pipe]
    }
  }
}
proc column_offset {pin_pipes corner} {
  set total 0.0
  foreach entry $pin_pipes {
    lassign $entry pin pipe
    set total [expr {$total + [rising_arrival $pin $corner] - [pipe_inside $pipe $corner]}]
  }
  expr {$total / [llength $pin_pipes]}
}

# mean arrival of a list of register clock pins, less a target for each corner
proc mean_offset {pins means corner} {
  set times [lmap pin $pins { rising_arrival $pin $corner }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $corner]}
}

# the first count pads in the second flavour, the rest in the first
proc set_pad_flavours {pads count} {
  set index 0
  foreach pad $pads {
    set name [expr {$index < $count ? $::column_pad_flavour : $::column_pad_buffer}]
    $pad swapMaster [[ord::get_db] findMaster $name]
    incr index
  }
}

proc pad_error {tree_driver targets} {
  set error 0.0
  foreach corner {slow fast} {
    set error [expr {max($error, abs([rising_arrival [get_pins $tree_driver/Y] $corner] - [dict get $targets $corner]))}]
  }
  return $error
}

# The arrival that a tree needs at its input, at each corner: its registers' offset, given by the
# command, taken back to the output of the cell that drives the tree.
proc tree_input_targets {offset_command tree_driver} {
  set targets [dict create]
  foreach corner {slow fast} {
    dict set targets $corner [expr {[rising_arrival [get_pins $tree_driver/Y] $corner] - [{*}$offset_command $corner]}]
  }
  return $targets
}

# Pads go in below a column's root, a buffer at a time, the first one inserted driving the tree,
# until the slow target is met within half a pad. The pads then take the flavours, and the one
# next to the root the size, that bring the tree's input closest to its targets at both corners,
# since the partitions' trees and the top's scale differently from the slow corner to the fast one.
# The targets are taken again once, because the pads change the slew into the tree.
proc pad_tree {root column offset_command} {
  set targets [tree_input_targets $offset_command [$root getName]]
  lassign [$root getLocation] root_x root_y
  set pads {}
  set driver [$root getName]
  set step $::column_pad_estimate
  set arrival [rising_arrival [get_pins $driver/Y] slow]
  while {[dict get $targets slow] - $arrival > 0.5 * $step} {
    insert_buffer -net [[[$root findITerm Y] getNet] getName] -buffer_cell $::column_pad_buffer \
      -location [list [expr {[microns $root_x] + 1.0 * ([llength $pads] + 1)}] [microns $root_y]] \
      -buffer_name clock_column_${column}_pad -net_name clock_column_${column}_pad
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $root} {
        set pad [$iterm getInst]
      }
    }
    if {![llength $pads]} {
      set driver [$pad getName]
    }
    lappend pads $pad
    estimate_parasitics -placement
    set next [rising_arrival [get_pins $driver/Y] slow]
    set step [expr {$next - $arrival}]
    if {$step <= 0} {
      error "a pad in column $column added no delay"
    }
    set arrival $next
  }
  set best [list 0 $::column_pad_buffer [pad_error $driver $targets]]
  foreach pass {1 2} {
    if {![llength $pads]} break
    if {$pass == 2} {
      set targets [tree_input_targets $offset_command $driver]
      set best [list [lindex $best 0] [lindex $best 1] [pad_error $driver $targets]]
    }
    for {set count 0} {$count <= [llength $pads]} {incr count} {
      set_pad_flavours $pads $count
      foreach last_name $::column_last_pad_cells {
        [lindex $pads end] swapMaster [[ord::get_db] findMaster $last_name]
        set error [pad_error $driver $targets]
        if {$error < [lindex $best 2]} {
          set best [list $count $last_name $error]
        }
      }
    }
    lassign $best count last_name error
    set_pad_flavours $pads $count
    [lindex $pads end] swapMaster [[ord::get_db] findMaster $last_name]
  }
  list [llength $pads] [lindex $best 0] [lindex $best 1]
}

# columns with registers at spine ports first, aimed at the partitions
set padded_pins {}
foreach root $tree_roots column [lsort -integer [dict keys $column_registers]] {
  if {![dict exists $column_pairs $column]} continue
  set pin_pipes [dict get $column_pairs $column]
  lassign [pad_tree $root $column [list column_offset $pin_pipes]] pads count last_name
  puts [format "clock tap %d: %d spine port registers, %d pads (%d of them %s, the last %s), offset %+.1f ps slow, %+.1f ps fast" \
    $column [llength $pin_pipes] $pads $count $column_pad_flavour $last_name \
    [column_offset $pin_pipes slow] [column_offset $pin_pipes fast]]
  foreach name [dict get $column_registers $column] {
    lappend padded_pins [get_pins $name/CLK]
  }
}

# then any other column, aimed at the mean of those registers
set means [dict create]
foreach corner {slow fast} {
  dict set means $corner [expr {[mean_offset $padded_pins [dict create slow 0 fast 0] $corner]}]
}
foreach root $tree_roots column [lsort -integer [dict keys $column_registers]] {
  if {[dict exists $column_pairs $column]} continue
  set pins [lmap name [dict get $column_registers $column] { get_pins $name/CLK }]
  lassign [pad_tree $root $column [list mean_offset $pins $means]] pads count last_name
  puts [format "clock tap %d: %d registers, none at spine ports, %d pads (%d of them %s, the last %s), offset %+.1f ps slow, %+.1f ps fast" \
    $column [llength $pins] $pads $count $column_pad_flavour $last_name \
    [mean_offset $pins $means slow] [mean_offset $pins $means fast]]
}
