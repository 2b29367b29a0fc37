source $::env(FLOW_COMMON)/open_stage.tcl
source $::env(FLOW_COMMON)/spares.tcl

detailed_placement
estimate_parasitics -placement

# a buffer behind every port; inputs under case analysis are passed over there, so they get theirs here
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set sinks [$net getITerms]
  if {[llength $sinks] == 0} continue
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port
}

repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

set stage_placed 1
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/save.tcl
