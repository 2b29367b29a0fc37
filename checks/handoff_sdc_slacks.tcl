# Worst setup and hold slack at every port of a level, one corner and one set of constraints a session.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLACKS_SDC)

set file [open $::env(SLACKS_OUT) w]
set constrained 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  if {$setup ne "INF" || $hold ne "INF"} {
    incr constrained
  }
  puts $file [join [list $port [get_property $object direction] $setup $hold] "\t"]
}
close $file
puts "slacks: [llength [get_ports *]] ports, $constrained with a timed path, from $::env(SLACKS_SDC)"
