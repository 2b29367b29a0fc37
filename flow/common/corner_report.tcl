# setup and hold at each loaded corner, added to the stage's figures
set out [open $::env(STAGE_OUT).figures a]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  foreach {side check} {max setup min hold} {
    set wns [format %.1f [worst_slack -$side -corner $corner]]
    set tns [format %.1f [total_negative_slack -$side -corner $corner]]
    puts $out "${check}_wns_${corner}_ps $wns"
    puts $out "${check}_tns_${corner}_ps $tns"
    puts "figure ${check}_wns_${corner}_ps $wns"
    puts "figure ${check}_tns_${corner}_ps $tns"
  }
}
# limits are counted with case analysis lifted, as sign-off counts them on constant nets too
if {[info exists case_ports]} {
  unset_case_analysis [get_ports [dict keys $case_ports]]
}
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
if {[info exists case_ports]} {
  dict for {port value} $case_ports {
    set_case_analysis $value [get_ports $port]
  }
}
puts $out "slew_violations $slew_violations"
puts $out "capacitance_violations $cap_violations"
puts "figure slew_violations $slew_violations"
puts "figure capacitance_violations $cap_violations"
close $out
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $::env(STAGE_OUT).hold.rpt
