set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
}
source $::env(FLOW_BLOCK)/alignment.tcl
source $::env(FLOW_BLOCK)/port_alignment.tcl

set lines {}
set figures {}
set registers [dict create]
set pairs [dict create]
foreach pipe $pipes {
  dict set registers $pipe [spine_registers $pipe]
  dict set pairs $pipe [spine_port_pairs $pipe]
}
foreach corner {slow fast} {

  # the top's own registers on core_clk
  set times {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend times [rising_arrival $pin $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  lappend lines [format "%s: top registers %d, insertion %.1f ps, skew %.1f ps" $corner [llength $times] $mean $skew]
  dict set figures top_insertion_${corner}_ps [format %.1f $mean]
  dict set figures top_skew_${corner}_ps [format %.1f $skew]

  # each partition's registers against the top's registers at its spine ports
  set worst 0.0
  foreach pipe $pipes {
    lassign [pipe_offsets $pipe [dict get $registers $pipe] $corner] pin_arrival insertion low high
    set worst [expr {max($worst, abs($low), abs($high))}]
    lappend lines [format "%s: %s clock pin %.1f ps, spine port registers %.1f ps after it, %d top registers at its spine ports %+.1f to %+.1f ps from its registers" \
      $corner $pipe $pin_arrival $insertion [llength [dict get $registers $pipe]] $low $high]
  }
  dict set figures spine_alignment_${corner}_ps [format %.1f $worst]
  lappend lines [format "%s: worst alignment %.1f ps (limit %.1f ps)" $corner $worst $alignment_limit]

  # pair by pair with each port's own partition registers, as flat timing pairs them
  set worst 0.0
  foreach pipe $pipes {
    lassign [pipe_port_gap $pipe [dict get $pairs $pipe] $corner] gap top_late pipe_late port
    set worst [expr {max($worst, $gap)}]
    lappend lines [format "%s: %s worst pair %.1f ps at %s, top later by up to %.1f ps, partition later by up to %.1f ps" \
      $corner $pipe $gap $port $top_late $pipe_late]
  }
  dict set figures spine_pairs_${corner}_ps [format %.1f $worst]
  lappend lines [format "%s: worst pair %.1f ps (limit %.1f ps)" $corner $worst $alignment_limit]
}

set out [open $::env(STAGE_OUT).rpt w]
foreach line $lines {
  puts $out $line
  puts "alignment: $line"
}
close $out
set out [open $::env(STAGE_OUT).figures w]
dict for {name value} $figures {
  puts $out "$name $value"
  puts "figure $name $value"
}
close $out
