set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -allow_congestion
estimate_parasitics -global_routing

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Nets that pass the keep-out run east and west through the spine beside it, on M2 to M6, since
# M7 is vertical and M8 and M9 carry power. A net counts when its guides in the spine cross both
# the west and the east edge of the keep-out.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach blockage [$block getBlockages] {
  set keep [$blockage getBBox]
}
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ovl_pipe"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [$keep yMin]} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } elseif {[$box yMin] >= [$keep yMax]} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set crossing 0
set by_layer {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set west 0
  set east 0
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} continue
    foreach edge [list [$keep xMin] [$keep xMax]] side {west east} {
      if {[$box xMin] <= $edge && [$box xMax] >= $edge} {
        set $side 1
        dict set layers [[$guide getLayer] getName] 1
      }
    }
  }
  if {$west && $east} {
    incr crossing
    foreach layer [dict keys $layers] {
      dict incr by_layer $layer
    }
  }
}
set out [open $::env(STAGE_OUT).keep_out.rpt w]
puts $out [format "signals past the keep-out (x %.2f to %.2f um) in the spine (y %.2f to %.2f um): %d, plan at most %d" \
  [expr {double([$keep xMin]) / $dbu}] [expr {double([$keep xMax]) / $dbu}] \
  [expr {double($spine_low) / $dbu}] [expr {double($spine_high) / $dbu}] $crossing $keep_out_signals_max]
puts $out "guides at its edges by layer:"
foreach layer [lsort [dict keys $by_layer]] {
  puts $out "  $layer [dict get $by_layer $layer]"
}
close $out
puts [read [open $::env(STAGE_OUT).keep_out.rpt]]

# the estimate as parasitics, one file a corner, for flat timing before detailed routing
estimate_parasitics -global_routing -spef_file $::env(STAGE_OUT).spef

set stage_placed 1
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/corner_report.tcl
set out [open $::env(STAGE_OUT).figures a]
puts $out "keep_out_signals $crossing"
close $out
source $::env(FLOW_COMMON)/save.tcl
