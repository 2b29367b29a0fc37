# Compares the port slacks of the hand-off constraints with those of the sign-off constraints.
lassign $argv signoff_table handoff_table label
set tolerance 0.1

proc read_table {path} {
  set table [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] port direction setup hold
    dict set table $port [list $direction $setup $hold]
  }
  close $file
  return $table
}

set signoff [read_table $signoff_table]
set handoff [read_table $handoff_table]

set failures {}
set compared 0
set worst 0.0
set worst_port "-"
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $signoff] [dict keys $handoff]]]] {
  if {![dict exists $signoff $port] || ![dict exists $handoff $port]} {
    lappend failures "$port: not in both designs"
    continue
  }
  foreach kind {setup hold} index {1 2} {
    set expected [lindex [dict get $signoff $port] $index]
    set found [lindex [dict get $handoff $port] $index]
    if {$expected eq "INF" && $found eq "INF"} continue
    if {$expected eq "INF" || $found eq "INF"} {
      lappend failures "$port $kind: $expected with the sign-off constraints, $found with the hand-off's"
      continue
    }
    incr compared
    set difference [expr {abs($found - $expected)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_port "$port $kind"
    }
    if {$difference > $tolerance} {
      lappend failures [format "%s %s: %.3f ps with the sign-off constraints, %.3f ps with the hand-off's" \
        $port $kind $expected $found]
    }
  }
}

set ports [dict size $signoff]
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures] > 20} {
  puts "  and [expr {[llength $failures] - 20}] more"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s %s: %d ports, %d slacks compared, worst difference %.4f ps (%s), %d over %.1f ps or missing" \
  $verdict $label $ports $compared $worst $worst_port [llength $failures] $tolerance]
exit [expr {[llength $failures] ? 1 : 0}]
