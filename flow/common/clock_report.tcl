# Insertion delay and skew of each clock at each corner, from the rising arrival at every register
# clock pin (midway between early and late), with the macros' clock pins against the registers' mean.
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ ""} [$inst getName]] 1
  }
}

set clock_lines {}
set clock_figures {}
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set arrival [rising_arrival $pin $corner]
    if {$arrival eq ""} continue
    lassign $arrival clock time
    if {[dict exists $macro_names [get_full_name $inst]]} {
      dict lappend macros $clock [list [get_full_name $inst] $time]
    } else {
      dict lappend registers $clock $time
    }
  }
  dict for {clock times} $registers {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend clock_lines [format "%s %s: %d registers, insertion %.1f ps mean, %.1f to %.1f ps, skew %.1f ps" \
      $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
    dict set clock_figures clock_latency_${clock}_${corner}_ps [format %.1f $mean]
    dict set clock_figures clock_skew_${clock}_${corner}_ps [format %.1f [expr {$high - $low}]]
    if {[dict exists $macros $clock]} {
      set worst 0.0
      foreach entry [dict get $macros $clock] {
        lassign $entry name time
        lappend clock_lines [format "  %s: %.1f ps, %+.1f ps from the registers' mean" $name $time [expr {$time - $mean}]]
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
        }
      }
      dict set clock_figures macro_clock_offset_${clock}_${corner}_ps [format %.1f $worst]
    }
  }
}

set report [open $::env(STAGE_OUT).clock.rpt w]
foreach line $clock_lines {
  puts $report $line
  puts "clock: $line"
}
puts $report ""
with_output_to_variable skew_text { report_clock_skew }
puts $report $skew_text
close $report

set out [open $::env(STAGE_OUT).clock.figures w]
dict for {name value} $clock_figures {
  puts $out "$name $value"
  puts "figure $name $value"
}
close $out
