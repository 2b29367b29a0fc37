# Timing of the routed ECO on its extracted wires: only the ECO's own cells are sized, buffered and
# given hold cells, every cell of the base held as it stands, and the changed nets routed again.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl
source $::env(FLOW_BLOCK)/eco_settings.tcl
source $::env(ECO_PATCH)
source $::env(FLOW_BLOCK)/eco_hold.tcl
eco_read_registers
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set block [ord::get_db_block]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set keepout [eco_trunk_keepout_create $eco_trunk_keepout $eco_trunk_keepout_layers {*}$eco_trunk_keepout_global]
global_route -allow_congestion
global_route -start_incremental

# the ECO's fill comes out again, which leaves room beside the new cells
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match "ECO_FILL_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

# the ECO's cells are the ones that its stages named; buffers of the base's nets and the new
# clock leaves stay as placed
proc eco_cell {name} {
  return [regexp {^(eco_cell_|eco_clock_)} $name]
}
set before {}
set held {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![eco_cell [$inst getName]] && ![dict exists $eco_registers [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set locked {}
foreach inst $held {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts [format "eco fix: setup %.1f ps at SS, hold %.1f ps at FF before" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

repair_timing -setup -setup_margin $eco_fix_setup_margin -skip_cell_moves -skip_placing_again -skip_buffer_removal \
  -skip_last_gasp -skip_remap -skip_gate_cloning
repair_timing -hold -hold_margin $eco_fix_hold_margin -hold_missed_only -skip_placing_again

foreach inst $held {
  $inst setDoNotTouch 0
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets of new, resized or moved cells lose their wires
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 0 -congestion_report_file $::env(STAGE_OUT).congestion.rpt
eco_trunk_keepout_remove $keepout
set keepout [eco_trunk_keepout_create $eco_trunk_keepout $eco_trunk_keepout_layers {*}$eco_trunk_keepout_detail]
puts "eco fix: $added cells added, $resized resized, $moved moved, [dict size $touched] nets to route again"

set violations [eco_route_held $::env(STAGE_OUT) $top_layer]
eco_trunk_keepout_remove $keepout
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement

set out [open $::env(STAGE_OUT).eco.rpt w]
puts $out "cells_added $added"
puts $out "cells_resized $resized"
puts $out "cells_moved $moved"
puts $out "nets_touched [dict size $touched]"
close $out

source $::env(FLOW_COMMON)/report.tcl
set out [open $::env(STAGE_OUT).figures a]
puts $out "router_violations $violations"
close $out
source $::env(FLOW_COMMON)/save.tcl

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
source $::env(FLOW_COMMON)/corner_report.tcl
