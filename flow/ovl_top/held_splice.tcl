# trunk back as routed nets, with the wires of its own route
foreach halo $trunk_halos {
  odb::dbObstruction_destroy $halo
}
set dbu [$block getDefUnits]
set out [open $::env(STAGE_OUT).trunk.rpt w]
dict for {name net} $trunk_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  [dict get $trunk_wires $name] attach $net
  set shapes [wire_shapes [$net getWire]]
  if {$shapes ne [dict get $trunk_shapes $name]} {
    error "the wires of the trunk net $name changed while it was held"
  }
  set vias [llength [lsearch -all -index 0 $shapes via]]
  puts $out [format "%-20s %4d shapes %3d vias %8.2f um" $name [llength $shapes] $vias \
    [expr {double([[$net getWire] getLength]) / $dbu}]]
}
close $out
