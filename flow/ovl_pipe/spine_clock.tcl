# Registers at the spine ports brought to one clock latency by the threshold flavour of the clock
# buffers above them: once on the placement's estimate after the tree, and again on the routed
# layout's parasitics, since flavours share footprints and keep the wires. The tree builder
# balances gated and free branches coarsely, so these registers spread over 20 to 30 ps at SS, and
# the top can align only their mean. A buffer ahead of the early registers' clock pins adds no less
# than 13 ps at SS, which overshoots most of them, while a flavour moves its registers by 2 to 8 ps.
# Sizes were tried too, and reached 14.4 ps on the placement but 30.3 ps once routed.
source $::env(FLOW_BLOCK)/spine.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set spine_pins [lmap cell [spine_port_registers] { register_clock_pin $cell }]

proc spine_spread {pins} {
  set worst 0.0
  foreach corner {slow fast} {
    lassign [arrival_spread $pins $corner] mean low high
    set worst [expr {max($worst, $high - $low)}]
  }
  return $worst
}
proc spine_report {label pins} {
  foreach corner {slow fast} {
    lassign [arrival_spread $pins $corner] mean low high
    puts [format "spine registers %s, %s: %d, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
      $label $corner [llength $pins] $mean $low $high [expr {$high - $low}]]
  }
}
spine_report "before" $spine_pins

# the clock buffers above the spine registers, leaves first, up to the root's first branch
set buffers {}
foreach pin $spine_pins {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} break
    if {[lsearch -exact $buffers [$driver getName]] < 0} {
      lappend buffers [$driver getName]
    }
    set net $input
  }
}

# Each buffer takes the flavour that gives the smallest spread at both corners. Buffers share
# registers, so the choice runs three times.
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach name $buffers {
    set buffer [$block findInst $name]
    set current [[$buffer getMaster] getName]
    if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $current -> size vt]} continue
    set best [list $current [spine_spread $spine_pins]]
    foreach flavour {R L SL} {
      set master [$db findMaster BUFx${size}_ASAP7_75t_$flavour]
      if {$master eq "NULL" || [$master getName] eq $current} continue
      $buffer swapMaster $master
      set spread [spine_spread $spine_pins]
      if {$spread < [lindex $best 1] - 0.2} {
        set best [list [$master getName] $spread]
      }
    }
    $buffer swapMaster [$db findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $current} {
      incr changed
    }
  }
  puts [format "spine clock buffers, pass %d: %d buffers, %d changed, spread %.1f ps" [expr {$pass + 1}] \
    [llength $buffers] $changed [spine_spread $spine_pins]]
}
spine_report "after" $spine_pins
