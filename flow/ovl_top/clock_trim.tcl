set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
source $::env(FLOW_BLOCK)/alignment.tcl
source $::env(FLOW_BLOCK)/port_alignment.tcl

# The cells that clock a partition and nothing else, from its clock pin back up the tree.
proc own_clock_cells {pipe} {
  set block [ord::get_db_block]
  set cells {}
  set net [[[$block findInst $pipe] findITerm core_clk] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} break
    lappend cells $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return $cells
}

# the same cell in each threshold flavour, which shares its footprint and pins
proc flavours {inst} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} [[$inst getMaster] getName] -> stem]} {
    return [list [$inst getMaster]]
  }
  set found {}
  foreach vt {R L SL} {
    set master [[ord::get_db] findMaster ${stem}_$vt]
    if {$master ne "NULL"} {
      lappend found $master
    }
  }
  return $found
}

# a swap stays only if setup at the slow corner and hold at the fast one get no worse than met
set setup_floor [expr {min(0.0, [worst_slack -max -corner slow])}]
set hold_floor [expr {min(0.0, [worst_slack -min -corner fast])}]
proc timing_holds {} {
  expr {[worst_slack -max -corner slow] >= $::setup_floor && [worst_slack -min -corner fast] >= $::hold_floor}
}

# The halves of the trunk take the flavours that bring the top's registers at the spine ports and
# the partitions' registers there closest together at both corners, and then each tap likewise.
# The router lays the halves' wires unlike each other, which the tree stage could not foresee, and
# a flavour moves a half's partitions and column trees together. Setup may give up some margin
# here, which the threshold repair at the end takes back; hold may not.
set block [ord::get_db_block]
set port_pairs [dict create]
foreach pipe $pipes {
  dict set port_pairs $pipe [spine_port_pairs $pipe]
}
proc worst_alignment {{pipes ""}} {
  if {$pipes eq ""} {
    set pipes $::pipes
  }
  set worst 0.0
  foreach pipe $pipes {
    foreach corner {slow fast} {
      set worst [expr {max($worst, [lindex [pipe_port_gap $pipe [dict get $::port_pairs $pipe] $corner] 0])}]
    }
  }
  return $worst
}
proc trunk_timing_holds {} {
  expr {[worst_slack -max -corner slow] >= $::setup_floor - $::trunk_setup_allowance && [worst_slack -min -corner fast] >= $::hold_floor}
}
proc flavour_choices {cells} {
  set choices {{}}
  foreach inst $cells {
    set grown {}
    foreach choice $choices {
      foreach master [flavours $inst] {
        lappend grown [concat $choice [list $master]]
      }
    }
    set choices $grown
  }
  return $choices
}
# tries every flavour of a group of cells, keeps the best if timing holds, and returns a report line
proc balance_cells {name cells {pipes ""}} {
  set original [lmap inst $cells { $inst getMaster }]
  set before [worst_alignment $pipes]
  set best $original
  set best_spread $before
  foreach choice [flavour_choices $cells] {
    foreach inst $cells master $choice {
      $inst swapMaster $master
    }
    set spread [worst_alignment $pipes]
    if {$spread < $best_spread - 0.1 && [trunk_timing_holds]} {
      set best $choice
      set best_spread $spread
    }
  }
  foreach inst $cells master $best {
    $inst swapMaster $master
  }
  set changes [lmap inst $cells master $original {
    expr {$master eq [$inst getMaster] ? [continue] : "[$inst getName] [$master getName] -> [[$inst getMaster] getName]"}
  }]
  format "%s: %d cells, worst alignment %.1f ps before, %.1f ps after%s" $name [llength $cells] $before $best_spread \
    [expr {[llength $changes] ? ": [join $changes {, }]" : ""}]
}
set trunk_lines {}
foreach half {west east} {
  set cells [lmap inst [$block getInsts] {
    expr {[string match clock_trunk_${half}* [$inst getName]] ? $inst : [continue]}
  }]
  if {![llength $cells]} {
    error "no trunk cells in the $half half"
  }
  lappend trunk_lines [balance_cells "trunk $half" $cells]
}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
    lappend trunk_lines [balance_cells [$inst getName] [list $inst]]
  }
}
set setup_floor [expr {min($setup_floor, [worst_slack -max -corner slow])}]

# The buffers of the column trees take the flavour that brings the mean arrival at their
# registers closest to that of all the top's registers at both corners, from the root down. The
# router's wires add skew that the tree builder could not foresee, and this takes back part of it.
# The trunk, taps, gates, roots and pads (named clock_*) keep the sizes that the tree stage chose.
set register_pins [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  expr {[get_property [$pin instance] is_macro] ? [continue] : $pin}
}]
set targets {}
foreach corner {slow fast} {
  set times [lmap pin $register_pins { rising_arrival $pin $corner }]
  dict set targets $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# every buffer above each register, with a sample of its registers and its depth in the tree
set block [ord::get_db_block]
set samples {}
set depths {}
foreach pin $register_pins {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  set depth 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[string match clock_* [$driver getName]]} break
    set name [$driver getName]
    if {![dict exists $samples $name] || [llength [dict get $samples $name]] < $trim_sample} {
      dict lappend samples $name $pin
    }
    dict set depths $name [incr depth]
    set net [[$driver findITerm A] getNet]
  }
}
proc subtree_error {pins} {
  set worst 0.0
  foreach corner {slow fast} {
    set times [lmap pin $pins { rising_arrival $pin $corner }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [expr {max($worst, abs($mean - [dict get $::targets $corner]))}]
  }
  return $worst
}

set order [lsort -integer -decreasing -index 1 [lmap name [dict keys $depths] { list $name [dict get $depths $name] }]]
set swapped 0
set out [open $::env(STAGE_OUT).trim.rpt w]
foreach line $trunk_lines {
  puts $out $line
  puts "trim: $line"
}
foreach entry $order {
  set inst [$block findInst [lindex $entry 0]]
  set sample [dict get $samples [lindex $entry 0]]
  set original [$inst getMaster]
  set best $original
  set best_error [subtree_error $sample]
  foreach master [flavours $inst] {
    if {$master eq $original} continue
    $inst swapMaster $master
    set error [subtree_error $sample]
    if {$error < $best_error - 1.0} {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster $best
  if {$best ne $original && ![timing_holds]} {
    $inst swapMaster $original
    set best $original
  }
  if {$best ne $original} {
    incr swapped
  }
}
puts $out "tree buffers: $swapped of [llength $order] take another flavour"

# The pads below each column's root, and then each partition's own clock cells, take the flavours
# that bring the pairs at the spine ports closest together at both corners. A pad moves the top's
# registers of its column against both partitions there, and a partition's own cells move it alone.
# A flavour changes neither place nor wiring, so the routed database stays as it is.
proc register_column {pin} {
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {^clock_column_(\d+)} [$driver getName] -> column]} {
      return $column
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
set column_pipes [dict create]
foreach pipe $pipes {
  foreach {port clock_pins} [dict get $port_pairs $pipe] {
    foreach clock_pin $clock_pins {
      set column [register_column $clock_pin]
      if {$column ne "" && ([dict exists $column_pipes $column] == 0 || $pipe ni [dict get $column_pipes $column])} {
        dict lappend column_pipes $column $pipe
      }
    }
  }
}
foreach column [lsort -integer [dict keys $column_pipes]] {
  set pads [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clock_column_${column}_pad* [$inst getName]] ? $inst : [continue]}
  }]]
  foreach pad $pads {
    set line [balance_cells [$pad getName] [list $pad] [dict get $column_pipes $column]]
    puts $out $line
    puts "trim: $line"
  }
}
foreach pipe $pipes {
  set line [balance_cells "$pipe own clock cells" [own_clock_cells $pipe] [list $pipe]]
  puts $out $line
  puts "trim: $line"
}
# Then the worst pair is taken in hand, again and again: the buffers that clock its top registers
# and the partition's own cells try their other flavours, and the one that lowers that pair most
# without raising the worst over every partition and both corners is kept. A leaf buffer moves its
# own registers alone, finer than a pad or a partition's driver.
set register_pipes [dict create]
foreach pipe $pipes {
  foreach {port clock_pins} [dict get $port_pairs $pipe] {
    foreach clock_pin $clock_pins {
      set name [get_full_name $clock_pin]
      if {![dict exists $register_pipes $name] || $pipe ni [dict get $register_pipes $name]} {
        dict lappend register_pipes $name $pipe
      }
    }
  }
}
proc pipe_gaps {pipes} {
  set gaps [dict create]
  foreach pipe $pipes {
    foreach corner {slow fast} {
      dict set gaps $pipe $corner [pipe_port_gap $pipe [dict get $::port_pairs $pipe] $corner]
    }
  }
  return $gaps
}
proc gaps_worst {gaps} {
  set worst {0.0 "" ""}
  dict for {pipe corners} $gaps {
    dict for {corner gap} $corners {
      if {[lindex $gap 0] > [lindex $worst 0]} {
        set worst [list [lindex $gap 0] $pipe $corner]
      }
    }
  }
  return $worst
}
# the clock buffer that drives a register's clock pin, and the partitions paired with its registers
proc leaf_buffer {clock_pin} {
  set net [[[ord::get_db_block] findITerm [get_full_name $clock_pin]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc leaf_pipes {buffer} {
  set found {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $::register_pipes $name]} {
      foreach pipe [dict get $::register_pipes $name] {
        if {$pipe ni $found} {
          lappend found $pipe
        }
      }
    }
  }
  return $found
}
set gaps [pipe_gaps $pipes]
set descent_before [lindex [gaps_worst $gaps] 0]
set descent_swaps {}

# Every leaf buffer of the registers at the spine ports, for the balance pass below.
set leaf_buffers {}
foreach name [dict keys $register_pipes] {
  set buffer [leaf_buffer [get_pins $name]]
  if {$buffer ne "" && [lsearch -exact $leaf_buffers $buffer] < 0} {
    lappend leaf_buffers $buffer
  }
}
proc gaps_spread {gaps} {
  set total 0.0
  dict for {pipe corners} $gaps {
    dict for {corner gap} $corners {
      set total [expr {$total + [lindex $gap 4]}]
    }
  }
  return $total
}

# The descent stops where each flavour of the worst pair's buffers overshoots. The balance pass
# then tries each leaf buffer at the spine ports and keeps a flavour that narrows the ports'
# spread without raising the worst pair, which gives the next descent other pairs to work from.
for {set pass 0} {$pass < 4} {incr pass} {
  set pass_swaps [llength $descent_swaps]
  for {set round 0} {$round < 40} {incr round} {
    lassign [gaps_worst $gaps] worst pipe corner
    set port [lindex [dict get $gaps $pipe $corner] 3]
    set candidates [lmap inst [own_clock_cells $pipe] { list $inst [list $pipe] }]
    foreach clock_pin [dict get [dict get $port_pairs $pipe] $port] {
      set buffer [leaf_buffer $clock_pin]
      if {$buffer ne "" && [lsearch -index 0 $candidates $buffer] < 0} {
        lappend candidates [list $buffer [leaf_pipes $buffer]]
      }
    }
    set moves {}
    foreach candidate $candidates {
      lassign $candidate inst affected
      foreach master [flavours $inst] {
        if {$master ne [$inst getMaster]} {
          lappend moves [list $inst $master $affected]
        }
      }
    }

    # One flavour moves a leaf buffer by 5 to 10 ps at SS, past the pair, and by less at FF. Two
    # swaps together can move the pair at one corner and hold it at the other, so pairs of swaps on
    # different cells are tried after the single ones.
    set trials [lmap move $moves { list $move }]
    for {set first 0} {$first < [llength $moves]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $moves]} {incr second} {
        if {[lindex $moves $first 0] ne [lindex $moves $second 0]} {
          lappend trials [list [lindex $moves $first] [lindex $moves $second]]
        }
      }
    }
    set best ""
    set best_gap [expr {$worst - 0.1}]
    foreach trial $trials {
      set originals {}
      set affected {}
      foreach move $trial {
        lassign $move inst master pipes_moved
        lappend originals [list $inst [$inst getMaster]]
        $inst swapMaster $master
        set affected [lsort -unique [concat $affected $pipes_moved]]
      }
      set trial_gaps [dict merge $gaps [pipe_gaps $affected]]
      set trial_gap [lindex [dict get $trial_gaps $pipe $corner] 0]
      if {$trial_gap < $best_gap && [lindex [gaps_worst $trial_gaps] 0] <= $worst && [trunk_timing_holds]} {
        set best [list $trial $affected]
        set best_gap $trial_gap
      }
      foreach original [lreverse $originals] {
        lassign $original inst master
        $inst swapMaster $master
      }
    }
    if {$best eq ""} break
    lassign $best trial affected
    foreach move $trial {
      lassign $move inst master
      lappend descent_swaps "[$inst getName] [[$inst getMaster] getName] -> [$master getName]"
      $inst swapMaster $master
    }
    set gaps [dict merge $gaps [pipe_gaps $affected]]
  }

  set worst [lindex [gaps_worst $gaps] 0]
  foreach buffer $leaf_buffers {
    set affected [leaf_pipes $buffer]
    set original [$buffer getMaster]
    set best ""
    set best_spread [expr {[gaps_spread $gaps] - 1.0}]
    foreach master [flavours $buffer] {
      if {$master eq $original} continue
      $buffer swapMaster $master
      set trial_gaps [dict merge $gaps [pipe_gaps $affected]]
      set trial_spread [gaps_spread $trial_gaps]
      if {$trial_spread < $best_spread && [lindex [gaps_worst $trial_gaps] 0] <= $worst && [trunk_timing_holds]} {
        set best $master
        set best_spread $trial_spread
      }
    }
    $buffer swapMaster $original
    if {$best ne ""} {
      lappend descent_swaps "[$buffer getName] [$original getName] -> [$best getName]"
      $buffer swapMaster $best
      set gaps [dict merge $gaps [pipe_gaps $affected]]
    }
  }
  if {[llength $descent_swaps] == $pass_swaps} break
}
set line [format "worst pair: %.1f ps before, %.1f ps after %d swaps%s" $descent_before [lindex [gaps_worst $gaps] 0] \
  [llength $descent_swaps] [expr {[llength $descent_swaps] ? ": [join $descent_swaps {, }]" : ""}]]
puts $out $line
puts "trim: $line"

foreach corner {slow fast} {
  foreach pipe $pipes {
    lassign [pipe_port_gap $pipe [dict get $port_pairs $pipe] $corner] worst top_late pipe_late port
    set line [format "%s %s: worst pair %.1f ps at %s, top later by up to %.1f ps, partition later by up to %.1f ps" \
      $corner $pipe $worst $port $top_late $pipe_late]
    puts $out $line
    puts "trim: $line"
  }
}

# Setup that the router's wires left short at the slow corner is closed by threshold flavours
# alone. They share footprints and pins, so no cell moves and the routing stands.
set cells_before [llength [$block getInsts]]
set footprint_before [tcl::mathop::+ {*}[lmap inst [$block getInsts] { [$inst getMaster] getWidth }]]
set setup_before [worst_slack -max -corner slow]

# The margin covers the router's extraction against sign-off's, and the budgets of the top's ports,
# which count from the mean clock arrival of the top's registers here but of all registers in flat
# timing. The top's registers are aimed at the partitions' spine-port registers, which stand 11 ps
# after the partitions' mean at SS, so flat timing reads the result ports about that much tighter
# (flat setup -2.4 ps on res_p4_data at a margin of 25 ps, and -18.6 ps at a margin of 40 ps where
# the partitions' registers stood 16 ps later), so the repair aims at 70 ps first.
# Where the repair also mends hold with new cells, which would need routing, those cells go, every
# flavour returns, and the next smaller margin is tried.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# Registers keep their flavours, since a faster register breaks hold on its scan hop.
set registers [lmap inst [$block getInsts] { expr {[[$inst getMaster] isSequential] ? [$inst getName] : [continue]} }]
foreach name $registers {
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
}
set trim_setup_margin 0
foreach margin {70 55 40 35 30 25 20} {
  if {$setup_before >= $margin} {
    set trim_setup_margin $margin
    break
  }
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin $margin
  set added [lmap inst [$block getInsts] { expr {[dict exists $masters [$inst getName]] ? [continue] : [$inst getName]} }]
  set footprint_after [tcl::mathop::+ {*}[lmap inst [$block getInsts] { [$inst getMaster] getWidth }]]
  if {![llength $added] && $footprint_after == $footprint_before} {
    set trim_setup_margin $margin
    break
  }
  puts "trim: flavour repair at a margin of $margin ps added [llength $added] cells, taken back"
  if {[llength $added]} {
    remove_buffers {*}$added
  }
  foreach inst [$block getInsts] {
    set master [dict get $masters [$inst getName]]
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
  }
  if {[llength [$block getInsts]] != $cells_before} {
    error "the cells that setup repair added could not be taken back"
  }
}
foreach name $registers {
  unset_dont_touch [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
}
set footprint_after [tcl::mathop::+ {*}[lmap inst [$block getInsts] { [$inst getMaster] getWidth }]]
if {[llength [$block getInsts]] != $cells_before || $footprint_after != $footprint_before || $trim_setup_margin == 0} {
  error "setup repair changed cells or footprints, or found no margin that it could keep"
}
set line [format "setup at the slow corner %.1f ps before flavour repair, %.1f ps after at a margin of %d ps; hold at the fast corner %.1f ps" \
  $setup_before [worst_slack -max -corner slow] $trim_setup_margin [worst_slack -min -corner fast]]
puts $out $line
puts "trim: $line"

# the paths to the output ports, for flat timing's reading of their budgets
source $::env(FLOW_BLOCK)/port_paths.tcl
puts $out $port_line
close $out

# Slew that routing left over a pin's limit at the slow corner is mended by the fastest flavour of
# the driving cell, which keeps its footprint. The scan enable and test mode nets are constant
# under the modes' case analysis, which hides their slew, so it is lifted here (the release layout
# left 32 scan enable pins beside the keep-out at 0.375 ns against 0.32 ns).
set constant_ports [get_ports {scan_en test_mode}]
unset_case_analysis $constant_ports
with_output_to_variable slew_text { report_check_types -max_slew -violators -corner slow }
set drivers [dict create]
foreach text_line [split $slew_text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $text_line -> pin_name]} {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name drives a pin over its slew limit"
  }
  set fastest [lindex [flavours $inst] end]
  if {$fastest ne [$inst getMaster]} {
    $inst swapMaster $fastest
  }
}
with_output_to_variable slew_text { report_check_types -max_slew -violators -corner slow }
set left [regexp -all -line {\(VIOLATED\)} $slew_text]
set_case_analysis 0 $constant_ports
set line [format "slew: %d drivers of pins over their limit took the fastest flavour, %d pins over after" [dict size $drivers] $left]
set report [open $::env(STAGE_OUT).trim.rpt a]
puts $report $line
close $report
puts "trim: $line"

# The final database keeps no placement regions, whose work ended with the detailed placement and
# which the placement check cannot read (it stops on them). A net that kept a port's name after scan
# stitching moved the port to another net is renamed, since a netlist writer would join the two.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_inside"
    puts "trim: net [$bterm getName], which the port no longer holds, renamed"
  }
}

source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/corner_report.tcl
source $::env(FLOW_COMMON)/save.tcl
