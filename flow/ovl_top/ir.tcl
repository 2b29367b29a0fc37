source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_BLOCK)/setup.tcl
estimate_parasitics -placement

# M8 and M9 carry no resistance in the platform; these are the extraction rules' values
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# current: the top's cells at the estimated peak activity, each partition at its own estimate
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
set pipe_power [dict create {*}[read [open $::env(PIPE_POWER)]]]
set pipe_w [expr {[dict get $pipe_power total_mw] / 1000.0}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ovl_pipe"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $pipe_w
  }
}
lassign [sta::design_power [sta::cmd_corner]] - - - top_w
set top_w [expr {$top_w - 8 * [lindex [sta::instance_power [sta::find_instance u_pipe0] [sta::cmd_corner]] 3]}]

# Each bump is fed at points along the M9 pins under its pad, one every two microns.
set dbu [$block getDefUnits]
set out_dir $::env(IR_OUT)
set report [open $out_dir/ir.rpt w]
puts $report [format "partition %.2f mW each (estimate), top cells %.2f mW at activity %s" \
  [expr {1000 * $pipe_w}] [expr {1000 * $top_w}] $::env(IR_ACTIVITY)]
foreach {name volts} [list VDD $supply_volts VDD_SW $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $name -voltage $volts
  set sources [open $out_dir/$name.vsrc w]
  set points 0
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
      for {set y [expr {[$box yMin] / double($dbu) + 1.0}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 2.0}]} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y 1.0 $volts]
        incr points
      }
    }
  }
  close $sources
  tee -variable log -quiet "analyze_power_grid -net $name -vsrc $out_dir/$name.vsrc -voltage_file $out_dir/$name.voltage.csv"
  puts $log
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*(\S+)} $log -> drop unit]} {
    error "no worst-case drop for $name in the analysis report"
  }
  set drop_mv [expr {$unit eq "mV" ? $drop : ($unit eq "V" ? 1000.0 * $drop : ($unit eq "uV" ? $drop / 1000.0 : [error "unit $unit"]))}]
  set percent [expr {100.0 * $drop_mv / (1000.0 * $supply_volts)}]
  puts $report [format "%-7s %4d source points, worst drop %6.2f mV, %5.2f %% of %.2f V (limit %.1f %%)" \
    $name $points $drop_mv $percent $supply_volts $ir_limit_pct]
}
close $report
puts [read [open $out_dir/ir.rpt]]
