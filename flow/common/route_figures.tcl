# overflow of the global route, as the router reports it against the adjusted capacity
set overflow_edges 0
set overflow_tracks 0
set overflow_real 0
foreach line [split "$route_log\n[expr {[info exists reroute_log] ? $reroute_log : ""}]" "\n"] {
  if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
    set overflow_edges $edges
    set overflow_tracks $tracks
    set overflow_real [expr {![string match "*all have free tracks*" $line]}]
  }
}
set out [open $::env(STAGE_OUT).figures a]
foreach name {overflow_edges overflow_tracks overflow_real} {
  puts $out "$name [set $name]"
  puts "figure $name [set $name]"
}
close $out
