# Nets of the base on setup paths at SS with little slack, which the ECO must not load: its cones
# copy their logic instead of reading them.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open_corners.tcl
source $::env(FLOW_BLOCK)/eco_settings.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set nets {}
set paths [find_timing_paths -path_delay max -scene slow -group_path_count 20000 -endpoint_path_count 4 \
  -slack_max $eco_critical_slack -sort_by_slack]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}
set out [open $::env(ECO_CRITICAL) w]
puts $out "# nets on setup paths at SS under $eco_critical_slack ps of slack, written by flow/ovl_top/eco_critical.tcl"
foreach net [lsort [dict keys $nets]] {
  puts $out $net
}
close $out
puts "eco: [llength $paths] paths under $eco_critical_slack ps, [dict size $nets] nets"
