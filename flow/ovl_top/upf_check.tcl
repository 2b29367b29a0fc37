source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(STAGE_IN)
read_upf -file $::env(UPF)

# The power intent is held to the layout: the switched domain holds exactly the partitions whose
# VDD pin is on VDD_SW, and each of their outputs is covered by an isolation strategy on VDD.
set block [ord::get_db_block]
set failures {}
set switched {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq "VDD_SW"} {
    lappend switched [$inst getName]
  }
}
set domains {}
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [$domain getElements]
}
if {![dict exists $domains PD_SW] || [lsort [dict get $domains PD_SW]] ne [lsort $switched]} {
  lappend failures "PD_SW holds [expr {[dict exists $domains PD_SW] ? [dict get $domains PD_SW] : {nothing}}], the layout switches $switched"
}
# isolation as the tool holds it, read back from the UPF that it writes
set written $::env(STAGE_OUT).upf
write_upf $written
set text [string map [list "\\\n" " "] [read [open $written]]]
set covered {}
foreach line [split $text "\n"] {
  if {![regexp {^set_isolation\s+(\S+)} $line -> name]} continue
  foreach {option value} {isolation_power_net VDD location parent clamp_value 0 isolation_sense low} {
    if {![regexp "\\-$option \\{?$value\\}?( |$)" $line]} {
      lappend failures "$name: -$option is not $value"
    }
  }
  if {![regexp -- {-isolation_signal \{?(\S+?)\}? } $line -> signal]} {
    lappend failures "$name has no isolation signal"
  }
  if {![regexp -- {-elements \{(.*?)\}\} } $line -> elements]} {
    lappend failures "$name has no elements"
    continue
  }
  foreach element [string map {\{ "" \} ""} $elements] {
    dict set covered $element 1
  }
}
foreach name $switched {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set port [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
    set failure "$name/$port has no isolation strategy"
    if {![dict exists $covered $name/$port] && $failure ni $failures} {
      lappend failures $failure
    }
  }
}

# The clamps stand on VDD where the plan puts them: each cell that a switched output drives is a
# cell of the top on VDD, in the south strip for the results and in the spine for the rest.
set south_box [[$block findInst u_pipe4] getBBox]
set clamps 0
foreach name $switched {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set port [[$iterm getMTerm] getName]
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set cell [$load getInst]
      incr clamps
      set power [$cell findITerm VDD]
      if {$power eq "NULL" || [[$power getNet] getName] ne "VDD"} {
        lappend failures "[$cell getName], behind $name/$port, is not on VDD"
      }
      if {[$cell getPlacementStatus] eq "NONE"} continue
      set y [lindex [$cell getLocation] 1]
      set in_strip [expr {$y < [$south_box yMin]}]
      set in_spine [expr {$y >= [$south_box yMax]}]
      if {[string match res_* $port] ? !$in_strip : !$in_spine} {
        lappend failures "[$cell getName], behind $name/$port, stands outside its band"
      }
    }
  }
}
puts "clamps: $clamps cells behind the switched outputs"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "power intent: [llength $failures] failures"
  exit 1
}
puts "power intent: PD_SW holds $switched, [dict size $covered] outputs under isolation, clean"
