source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# logic at the estimated peak activity, the macros by the specification's estimate in place of their views
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
lassign [sta::design_power [sta::cmd_corner]] internal switching leakage total
set macro_mw 0.0
set macro_view_w 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set macro_mw [expr {$macro_mw + ($master eq "fakeram_256x128" ? 4.0 : 2.0 * 0.5)}]
  lassign [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]] - - - view
  set macro_view_w [expr {$macro_view_w + $view}]
}
set logic_mw [expr {1000 * ($total - $macro_view_w)}]
set out [open $::env(PIPE_POWER) w]
puts $out [format "logic_mw %.2f" $logic_mw]
puts $out [format "macro_mw %.2f" $macro_mw]
puts $out [format "total_mw %.2f" [expr {$logic_mw + $macro_mw}]]
close $out
puts [format "partition power estimate: logic %.2f mW, macros %.2f mW" $logic_mw $macro_mw]
