# The outputs of the switched partitions go straight from their pins to their clamps, with no
# buffer, so that no always-on cell ever sees an output of a rail that is off. The clamps stand in
# a band along the partition's edge, those of the results in the south strip and the others in the
# spine, and the nets up to them are kept from every repair. The result clamp registers stay in the
# spine, since their clock and scan nets could not be buffered across the partition row, and only
# their enable crosses, into a buffer tree that the repair builds among the clamps.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($macro_halo * $dbu)}]
set band [expr {round($isolation_band * $dbu)}]
set nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ovl_pipe" || [$inst getName] ni $switched_pipes} continue
  set box [$inst getBBox]
  set pipe [string trimleft [$inst getName] u_pipe]

  # a band on each edge of the partition, the results' on the die's edge side
  set groups {}
  foreach kind {result spine} {
    set outer [expr {($kind eq "result") == ([$box yMin] < [[$block getDieArea] yMax] / 2)}]
    if {$outer} {
      set y0 [expr {[$box yMin] - $halo - $band}]
    } else {
      set y0 [expr {[$box yMax] + $halo}]
    }
    set region [odb::dbRegion_create $block ${kind}_clamps_p$pipe]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + $band}]
    dict set groups $kind [odb::dbGroup_create $region ${kind}_clamps_p$pipe]
  }

  set clamps [dict create result 0 spine 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set kind [expr {[string match res_* [[$iterm getMTerm] getName]] ? "result" : "spine"}]
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell ne $inst && [$cell getGroup] eq "NULL"} {
        [dict get $groups $kind] addInst $cell
        dict incr clamps $kind
      }
    }
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    incr nets
  }
  puts "isolation: [$inst getName], [dict get $clamps result] result clamps in the strip, [dict get $clamps spine] spine clamps in the spine"
}
if {$nets == 0} {
  error "no output nets of the switched partitions $switched_pipes"
}
puts "isolation: $nets output nets of the switched partitions kept unbuffered"
