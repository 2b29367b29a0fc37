set block [ord::get_db_block]

# the spine registers' clock buffers take their flavours again on the routed wires
source $::env(FLOW_BLOCK)/spine_clock.tcl

# what is left to mend on the routed layout, limits counted on the nets under case analysis too
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
unset_case_analysis [get_ports [dict keys $case_ports]]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack $slews $capacitances]

# cells as routed, to find the ones that the repair adds, resizes or moves
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route
global_route -start_incremental
if {$slews || $capacitances} {
  repair_design
}
dict for {port value} $case_ports {
  set_case_analysis $value [get_ports $port]
}
if {$setup_slack < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_slack < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets on changed cells lose their wires and are routed again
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
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, $removed cells removed"
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt

filler_placement $filler_cells
global_connect
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
