set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set figures [dict create \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_width_um [format %.2f [expr {double([$core dx]) / $dbu}]] \
  core_height_um [format %.2f [expr {double([$core dy]) / $dbu}]] \
  utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  slvt_pct [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]

# setup at SS on estimated wires and ideal clocks, scan flops, clock gates and derates included
if {[info exists stage_placed] && $stage_placed} {
  estimate_parasitics -placement
  dict set figures wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  dict set figures tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  report_checks -path_delay max -group_path_count 20 -format end > $::env(STAGE_OUT).ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(STAGE_OUT).paths.rpt
}

set out [open $::env(STAGE_OUT).figures w]
dict for {name value} $figures {
  puts $out "$name $value"
  puts "figure $name $value"
}
close $out
