# Chains are cut from a serpentine walk over bands of the placed core, so neighbours on a chain
# stand near each other. Each clock gets its own chains, and a chain never ends on the first
# stage of a synchronizer, which would carry a metastable value to the scan output.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band [expr {round(10.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend flops $clock $inst
}

# chains of each clock, as the block's settings assign them
set chain_indexes {}
set index 0
foreach clock $scan_chain_clocks {
  dict lappend chain_indexes $clock $index
  incr index
}
dict for {clock insts} $flops {
  if {![dict exists $chain_indexes $clock]} {
    error "no scan chain is set aside for the [llength $insts] flops of $clock"
  }
}

set chains {}
foreach clock [lsort [dict keys $flops]] {
  set indexes [dict get $chain_indexes $clock]
  set walk {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend walk [list $row $key $inst]
  }
  set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $walk]] { lindex $entry 2 }]
  set count [llength $indexes]
  set length [llength $walk]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $length / $count}]
    set last [expr {($chain + 1) * $length / $count - 1}]
    set members [lrange $walk $first $last]
    if {[first_stage [lindex $members end] $clock]} {
      set swap [lindex [lsearch -all -exact [lmap inst $members { first_stage $inst $clock }] 0] end]
      if {$swap eq ""} {
        error "chain $chain of $clock holds only synchronizer stages"
      }
      set members [concat [lreplace $members $swap $swap] [list [lindex $members $swap]]]
    }
    lappend chains [list [lindex $indexes $chain] $clock $members]
  }
}

proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# a net that nothing reads goes, with the tie cell or buffers that drove it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} return
  set input [$driver findITerm A]
  set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  if {$upstream ne "NULL"} {
    remove_dangling $upstream
  }
}

# A chain starts behind whatever drives its scan output already, such as the chains of the
# partitions at the top, or at its scan input where the netlist holds the output constant.
proc constant_net {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 0
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

foreach chain $chains {
  lassign $chain index clock members
  set output [port_term "scan_out\[$index\]"]
  set old [$output getNet]
  if {$old ne "NULL" && ![constant_net $old]} {
    set previous $old
  } else {
    set input [port_term "scan_in\[$index\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $input connect $previous
    }
  }
  $output disconnect
  if {$old ne "NULL" && $old ne $previous} {
    remove_dangling $old
  }

  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output_pin [$inst findITerm QN]
    set previous [$output_pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output_pin connect $previous
    }
  }
  $output connect $previous
  puts "scan chain $index: $clock, [llength $members] flops"
}
