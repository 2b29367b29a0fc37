set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers, so their clock pins leave the clock net while the register tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0] ne $sram_clock_port} {
    error "[$inst getName] is not clocked straight from $sram_clock_port"
  }
  lappend srams $inst
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Leaf buffers of the register tree drive flop clock pins, and only those that no clock gate feeds
# serve the SRAMs, whose clock is never gated.
proc ungated {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![ungated $inst]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach sink [[$output getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
if {![llength $leaves]} {
  error "the clock tree has no leaf buffers"
}

# Each SRAM hangs on the parent net of the nearest leaf buffer through a buffer of its own, which
# stands beside its clock pin in the channel, so it is clocked a little after the registers.
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_(R|L)$} [[$driver getMaster] getName] -> drive vt] && $drive < 12} {
        $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
      }
    }
  }
  $pin connect $parent
  set outward [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
  set name [$inst getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins "$name/clk"] \
    -location [list [expr {double($pin_x) / $dbu + $outward}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
  [$pin getNet] setSigType CLOCK
  puts [format "sram clock: %s from %s (%.1f um away)" $name [$parent getName] [expr {double($best) / $dbu}]]
}

# registers at the spine ports brought to one latency by their clock buffers
estimate_parasitics -placement
source $::env(FLOW_BLOCK)/spine_clock.tcl
