# The database and DEF are written before extraction, which drops the router's patches.
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/save.tcl

set drc_markers 0
if {[file exists $::env(STAGE_OUT).drc.rpt]} {
  set drc_file [open $::env(STAGE_OUT).drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr drc_markers
    }
  }
  close $drc_file
}
set antenna_violations [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
set wiring_faults [check_wiring]

# timing on extracted parasitics at each corner
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
source $::env(FLOW_COMMON)/corner_report.tcl
report_checks -path_delay max -group_path_count 20 -format end > $::env(STAGE_OUT).ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(STAGE_OUT).paths.rpt
source $::env(FLOW_COMMON)/clock_report.tcl

set out [open $::env(STAGE_OUT).figures a]
foreach name {drc_markers antenna_violations wiring_faults} {
  puts $out "$name [set $name]"
  puts "figure $name [set $name]"
}
close $out
