# Drop on the partition's grid before sign-off can run its workload: logic at an estimated activity
# and each SRAM at the specification's figure for its access rate, fed at the M6 pins.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(IR_SPEF)
source $platform/setRC.tcl
set_power_activity -global -activity $::env(IR_ACTIVITY)

# a MAC way is read every cycle, the other SRAMs every other cycle
set macro_watts {fakeram_256x128 0.004 fakeram7_256x34 0.001 fakeram7_128x64 0.001 fakeram7_256x32 0.001 fakeram_256x64 0.001}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
  }
}

report_power > $::env(IR_OUT).power.rpt
set out [open $::env(IR_OUT).rpt w]
foreach net {VDD VSS} {
  tee -variable ir_log "analyze_power_grid -net $net -fed_at_ports"
  puts $out $ir_log
}
close $out
