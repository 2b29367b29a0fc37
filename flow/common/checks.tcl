source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_BLOCK)/setup.tcl

set failures {}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# constraints: every query matches and every endpoint is timed
tee -variable sdc_log -quiet "read_sdc $::env(SDC)"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}
# Spare flops have their clocks tied low and stand unclocked by design; the count of unclocked
# pins passes only when every one of them is a spare's.
tee -variable setup_log -quiet { check_setup -verbose }
set spare_pins 0
set unclocked 0
set setup_lines {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+spare\d+_\S+/CLK$} $line]} {
    incr spare_pins
    continue
  }
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count]} {
    set unclocked $count
    continue
  }
  lappend setup_lines $line
}
if {$unclocked != $spare_pins} {
  lappend setup_lines "[expr {$unclocked - $spare_pins}] unclocked register pins besides the spare flops'"
}
foreach line $setup_lines {
  lappend failures "check_setup: $line"
}
puts "spare flops, unclocked: $spare_pins"

# macros: placed, inside the core, in an allowed orientation, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set allowed ""
  dict for {pattern orientations} $macro_orientations {
    if {[string match $pattern [$master getName]]} {
      set allowed $orientations
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni $allowed} {
    lappend failures "macro $name: orientation [$inst getOrient], allowed $allowed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name: overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
tee -variable placement_log -quiet { catch { check_placement -verbose } placement_error }
if {[info exists placement_error] && $placement_error ne ""} {
  lappend failures "placement: $placement_error"
}

# supplies: every supply pin on its net, and each net's grid in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "supply: [expr {$open_supplies - 10}] more open supply pins"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "supply: $net_name has no pin"
    continue
  }
  if {[catch { check_power_grid -net $net_name } grid_error]} {
    lappend failures "supply: $net_name grid: $grid_error"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "flow checks: [llength $failures] failures"
  exit 1
}
puts "flow checks: clean"
