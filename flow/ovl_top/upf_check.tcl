source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(STAGE_IN)
read_upf -file $::env(UPF)
source $::env(FLOW_BLOCK)/setup.tcl

# Failures are counted by kind and only the first few of each kind are printed, because one fault
# in the flow can repeat on every bit of a bus.
set failures {}
proc fail {kind message} {
  global failures
  dict lappend failures $kind $message
}

# the partitions on the switched rail
set block [ord::get_db_block]
set switched {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq "VDD_SW"} {
    lappend switched [$inst getName]
  }
}
if {![llength $switched]} {
  error "no instance of the layout has its VDD pin on VDD_SW"
}

# domains as the tool holds them
set domains {}
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [$domain getElements]
}
if {![dict exists $domains PD_TOP]} {
  fail domain "the power intent has no PD_TOP"
}
if {![dict exists $domains PD_SW] || [lsort [dict get $domains PD_SW]] ne [lsort $switched]} {
  fail domain "PD_SW holds [expr {[dict exists $domains PD_SW] ? [dict get $domains PD_SW] : {nothing}}], the layout switches $switched"
}

# The rest of the intent is read back from the UPF that the tool writes, so that a command it
# dropped counts as missing.
set written $::env(STAGE_OUT).upf
write_upf $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set commands {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![string is list $line]} {
    error "cannot read the written UPF line: $line"
  }
  lappend commands $line
}

# supplies of each domain
set supplies {}
foreach words $commands {
  if {[lindex $words 0] ne "set_domain_supply_net"} continue
  dict set supplies [lindex $words 1] [lrange $words 2 end]
}
foreach {domain power ground} {PD_TOP VDD VSS PD_SW VDD_SW VSS} {
  set options {-primary_power_net {} -primary_ground_net {}}
  if {[dict exists $supplies $domain]} {
    set options [dict merge $options [dict get $supplies $domain]]
  }
  if {[dict get $options -primary_power_net] ne $power || [dict get $options -primary_ground_net] ne $ground} {
    fail supply "$domain is not supplied by $power and $ground"
  }
}

# supply states and the power state table
set states {}
set tables {}
set rows {}
foreach words $commands {
  switch -- [lindex $words 0] {
    add_port_state {
      foreach {option value} [lrange $words 2 end] {
        if {$option eq "-state"} {
          dict set states [lindex $words 1] [lindex $value 0] [lindex $value 1]
        }
      }
    }
    create_pst {
      dict set tables [lindex $words 1] [concat {*}[dict get [lrange $words 2 end] -supplies]]
    }
    add_pst_state {
      set options [lrange $words 2 end]
      lappend rows [list [lindex $words 1] [dict get $options -pst] [dict get $options -state]]
    }
  }
}
foreach {supply state value} [list VDD on $supply_volts VDD_SW on $supply_volts VDD_SW off off VSS ground 0.0] {
  set given [expr {[dict exists $states $supply $state] ? [dict get $states $supply $state] : "none"}]
  if {[string is double -strict $value] ? ![string is double -strict $given] || $given != $value : $given ne $value} {
    fail state "$supply has no state $state at $value"
  }
}
set modes {}
foreach row $rows {
  lassign $row name table values
  if {![dict exists $tables $table]} {
    fail state "$name belongs to no power state table"
    continue
  }
  set mode {}
  foreach supply [dict get $tables $table] value $values {
    if {![dict exists $states $supply $value]} {
      fail state "$name puts $supply in $value, which is no state of $supply"
    }
    dict set mode $supply $value
  }
  lappend modes $mode
}
foreach {vdd vdd_sw} {on on on off} {
  set found 0
  foreach mode $modes {
    if {[dict exists $mode VDD] && [dict exists $mode VDD_SW]
        && [dict get $mode VDD] eq $vdd && [dict get $mode VDD_SW] eq $vdd_sw} {
      set found 1
    }
  }
  if {!$found} {
    fail state "no power state has VDD $vdd and VDD_SW $vdd_sw"
  }
}

# isolation strategies and the outputs that each names
set strategies {}
set covered {}
foreach words $commands {
  if {[lindex $words 0] ne "set_isolation"} continue
  set name [lindex $words 1]
  set options [lrange $words 2 end]
  foreach {option value} {-domain PD_SW -applies_to outputs -isolation_power_net VDD -location parent
                           -clamp_value 0 -isolation_sense low} {
    if {![dict exists $options $option] || [dict get $options $option] ne $value} {
      fail strategy "$name: $option is not $value"
    }
  }
  if {![dict exists $options -isolation_signal] || [llength [dict get $options -isolation_signal]] != 1} {
    fail strategy "$name has not exactly one isolation signal"
    continue
  }
  dict set strategies $name [lindex [dict get $options -isolation_signal] 0]
  foreach element [dict get [dict merge {-elements {}} $options] -elements] {
    if {![regexp {^([^/]+)/([^/\[]+)(\[\d+\])?$} $element -> inst port bit]} {
      fail strategy "$name names $element, which is no pin of a partition"
      continue
    }
    set instance [$block findInst $inst]
    set found 0
    if {$instance ne "NULL" && $inst in $switched} {
      foreach iterm [$instance getITerms] {
        set pin [[$iterm getMTerm] getName]
        set base [regsub {\[\d+\]$} $pin ""]
        if {[$iterm isOutputSignal] && ($pin eq "$port$bit" || ($bit eq "" && $base eq $port))} {
          if {[dict exists $covered $inst/$pin]} {
            fail coverage "$inst/$pin is named by [dict get $covered $inst/$pin] and $name"
          }
          dict set covered $inst/$pin $name
          set found 1
        }
      }
    }
    if {!$found} {
      fail strategy "$name names $element, which is no output of a switched partition"
    }
  }
}
if {![dict size $strategies]} {
  fail strategy "the power intent has no isolation strategy"
}

# the output function of a cell, as a Tcl expression over the array v, cached by master
set functions {}
proc cell_function {master} {
  global functions
  if {[dict exists $functions $master]} {
    return [dict get $functions $master]
  }
  set result {}
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne ""} {
    set outputs {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] eq "output"} {
        lappend outputs [get_property $port function]
      }
    }
    if {[llength $outputs] == 1 && [lindex $outputs 0] ne ""} {
      set function [lindex $outputs 0]
      set tcl ""
      foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
        switch -regexp -- $token {
          {^[A-Za-z_]} { append tcl "\$v($token)" }
          {^[*&]$} { append tcl " && " }
          {^[+|]$} { append tcl " || " }
          {^\^$} { append tcl " ^ " }
          {^[()!01]$} { append tcl $token }
          default { error "$master: cannot read the function $function" }
        }
      }
      set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      set result [list $function $tcl $inputs]
    }
  }
  dict set functions $master $result
  return $result
}

# a buffer or inverter: the input pin and whether it inverts
proc repeater {master} {
  lassign [cell_function $master] function
  if {[regexp {^(!?)\(?([A-Za-z_][A-Za-z0-9_]*)\)?$} $function -> invert pin]} {
    return [list $pin [expr {$invert eq "!"}]]
  }
  return {}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net behind a pin through buffers and inverters, with the number of inversions modulo 2
set sources {}
proc source_of {net} {
  global sources
  set start [$net getName]
  if {[dict exists $sources $start]} {
    return [dict get $sources $start]
  }
  set parity 0
  for {set step 0} {$step < 64} {incr step} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    set through [repeater [[$inst getMaster] getName]]
    if {![llength $through]} break
    set input [$inst findITerm [lindex $through 0]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set parity [expr {$parity ^ [lindex $through 1]}]
    set net [$input getNet]
  }
  dict set sources $start [list $net $parity]
  return [list $net $parity]
}

# a cell's output over inputs of 0, 1 or x, cached by master and inputs
set evaluations {}
proc evaluate {master values} {
  global evaluations
  set key [list $master $values]
  if {[dict exists $evaluations $key]} {
    return [dict get $evaluations $key]
  }
  lassign [cell_function $master] function tcl inputs
  set unknown {}
  foreach pin $inputs {
    if {![dict exists $values $pin] || [dict get $values $pin] eq "x"} {
      lappend unknown $pin
    }
  }
  set result ""
  for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
    array unset v
    foreach pin $inputs {
      if {$pin ni $unknown} {
        set v($pin) [dict get $values $pin]
      }
    }
    foreach pin $unknown index [lsearch -all $unknown *] {
      set v($pin) [expr {($combination >> $index) & 1}]
    }
    set output [expr {[expr $tcl] ? 1 : 0}]
    if {$result eq ""} {
      set result $output
    } elseif {$result ne $output} {
      set result x
      break
    }
  }
  dict set evaluations $key $result
  return $result
}

proc output_of {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && [llength [cell_function [$master getName]]]}]
}

# The clamps need to hold in functional mode only, where the functional constraints tie these
# ports, and test_mode opens every clamp.
set mode_ports {test_mode 0 scan_en 0}

# the value of a net while the isolation net is low, through a few levels of logic
set values {}
proc value_at {net isolation depth} {
  global values mode_ports
  lassign [source_of $net] source parity
  set key [list [$source getName] $isolation $depth]
  if {[dict exists $values $key]} {
    set value [dict get $values $key]
  } else {
    set value x
    set iterm [driver $source]
    set ports [lmap port [$source getBTerms] {$port getName}]
    if {[$source getName] eq $isolation} {
      set value 0
    } elseif {[llength $ports] == 1 && [dict exists $mode_ports [lindex $ports 0]]} {
      set value [dict get $mode_ports [lindex $ports 0]]
    } elseif {$depth > 0 && $iterm ne "NULL" && [combinational [$iterm getInst]]} {
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set inputs [[$input getMTerm] getName] [value_at [$input getNet] $isolation [expr {$depth - 1}]]
        }
      }
      set value [evaluate [[[$iterm getInst] getMaster] getName] $inputs]
    }
    dict set values $key $value
  }
  return [expr {$value eq "x" ? "x" : $value ^ $parity}]
}

# the nets behind a cell's other inputs, as far as value_at looks
proc cone_nets {cell data depth} {
  set nets {}
  set pending {}
  foreach input [$cell getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne $data} {
      lappend pending [list [$input getNet] $depth]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net level
    set source [lindex [source_of $net] 0]
    if {[dict exists $nets [$source getName]]} continue
    dict set nets [$source getName] 1
    set iterm [driver $source]
    if {$level > 0 && $iterm ne "NULL" && [combinational [$iterm getInst]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [list [$input getNet] [expr {$level - 1}]]
        }
      }
    }
  }
  return [dict keys $nets]
}

# whether a cell's output ignores its data pin while the isolation net is low
set control_depth 3
proc clamps_with {cell data isolation} {
  global control_depth
  set master [[$cell getMaster] getName]
  if {![combinational $cell]} {
    return 0
  }
  set inputs {}
  foreach input [$cell getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne $data} {
      dict set inputs [[$input getMTerm] getName] [value_at [$input getNet] $isolation $control_depth]
    }
  }
  set unknown [dict keys [dict filter $inputs value x]]
  for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
    foreach pin $unknown index [lsearch -all $unknown *] {
      dict set inputs $pin [expr {($combination >> $index) & 1}]
    }
    set low [evaluate $master [dict merge $inputs [list $data 0]]]
    if {[evaluate $master [dict merge $inputs [list $data 1]]] ne $low} {
      return 0
    }
  }
  return 1
}

proc power_net {inst} {
  set pin [$inst findITerm VDD]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  return [[$pin getNet] getName]
}

# Every output bit of a switched partition is followed to the first cells that are not buffers or
# inverters. Each of them must be a clamp, whose output ignores the bit while the strategy's
# isolation net is low.
set reached {}
foreach name $switched {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set bit $name/[[$iterm getMTerm] getName]
    if {![dict exists $covered $bit]} {
      fail coverage "$bit has no isolation strategy"
      continue
    }
    set pending [list [list [$iterm getNet] {}]]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net passed
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach port [$net getBTerms] {
        fail unclamped "$bit drives the port [$port getName] without a clamp"
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getSigType] ne "SIGNAL"} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        set through [repeater $master]
        if {[llength $through] && [[$load getMTerm] getName] eq [lindex $through 0]} {
          set output [output_of $cell]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set passed_here $passed
            if {[power_net $cell] ne "VDD_SW"} {
              lappend passed_here "[$cell getName] ($master)"
            }
            lappend pending [list [$output getNet] $passed_here]
          }
          continue
        }
        set data [[$load getMTerm] getName]
        dict lappend reached $bit [list $cell $master $data $passed [cone_nets $cell $data $control_depth]]
      }
    }
  }
}

# The signal that the UPF names sits in a hierarchy that synthesis flattened. It is found as a net
# that every clamp of the strategy shares, that holds them all, and whose logic cone reaches a
# register of the named instance. A cell that the mode's constants alone hold (the test logic that
# takes a result only while test_mode is high) ignores the bit whatever the signal, so it takes no
# part in the search, and it passes as a clamp below.
proc cone_reaches {net prefix} {
  set pending [list $net]
  set seen {}
  for {set step 0} {$step < 200 && [llength $pending]} {incr step} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set iterm [driver $net]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[string match "$prefix.*" [string map {\\ ""} [$inst getName]]]} {
      return 1
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
  return 0
}

set signal_nets {}
dict for {name signal} $strategies {
  set shared {}
  set items {}
  dict for {bit strategy} $covered {
    if {$strategy ne $name || ![dict exists $reached $bit]} continue
    foreach item [dict get $reached $bit] {
      lappend items $item
      if {[clamps_with [lindex $item 0] [lindex $item 2] ""]} continue
      set nets [lindex $item 4]
      if {![info exists first_seen]} {
        set first_seen 1
        set shared $nets
      } else {
        set kept {}
        foreach net $shared {
          if {$net in $nets} {
            lappend kept $net
          }
        }
        set shared $kept
      }
    }
  }
  unset -nocomplain first_seen
  set prefix [string map {/ .} [file dirname $signal]]
  set chosen ""
  foreach candidate $shared {
    if {$prefix eq "."} {
      if {[file tail $signal] ne $candidate} continue
    } elseif {![cone_reaches [$block findNet $candidate] $prefix]} {
      continue
    }
    set holding 1
    foreach item $items {
      if {![clamps_with [lindex $item 0] [lindex $item 2] $candidate]} {
        set holding 0
        break
      }
    }
    if {$holding} {
      set chosen $candidate
      break
    }
  }
  if {![llength $items]} {
    fail signal "$name has no clamp in the layout"
  } elseif {$chosen eq ""} {
    fail signal "$name: no net from $signal holds all [llength $items] of its clamps"
  } elseif {[dict exists $signal_nets $chosen]} {
    fail signal "$name and [dict get $signal_nets $chosen] share the isolation net $chosen"
  } else {
    dict set signal_nets $chosen $name
    dict set strategies $name [list $signal $chosen]
  }
}

# each bit's cells: clamps of its own strategy on VDD, in the band that the plan gives them
set south_box [[$block findInst u_pipe4] getBBox]
set clamps {}
set always_on {}
dict for {bit items} $reached {
  set name [dict get $covered $bit]
  set isolation [lindex [dict get $strategies $name] 1]
  set port [lindex [split $bit /] 1]
  set buffers {}
  foreach item $items {
    lassign $item cell master data passed
    set cell_name [$cell getName]
    foreach buffer $passed {
      dict set buffers $buffer 1
      dict set always_on $buffer 1
    }
    if {$isolation eq "" || ![clamps_with $cell $data $isolation]} {
      fail unclamped "$bit reaches $cell_name ($master), which is no clamp of $name"
      continue
    }
    dict set clamps $cell_name 1
    if {[power_net $cell] ne "VDD"} {
      fail clamp_supply "$cell_name, the clamp of $bit, is not on VDD"
    }
    if {[$cell getPlacementStatus] eq "NONE"} continue
    set y [lindex [$cell getLocation] 1]
    set in_strip [expr {$y < [$south_box yMin]}]
    set in_spine [expr {$y >= [$south_box yMax]}]
    if {[string match res_* $port] ? !$in_strip : !$in_spine} {
      fail clamp_band "$cell_name, the clamp of $bit, stands outside its band"
    }
  }
  if {[dict size $buffers]} {
    set cells [join [dict keys $buffers] {, }]
    fail always_on "$bit passes [dict size $buffers] always-on cells before its clamps: $cells"
  }
}
puts "clamps: [dict size $clamps] cells on [dict size $reached] switched output bits,\
  with [dict size $always_on] always-on cells before them"
dict for {name value} $strategies {
  if {[llength $value] == 2} {
    puts [format "isolation: %-14s %-28s net %s" $name [lindex $value 0] [lindex $value 1]]
  }
}

set total 0
dict for {kind messages} $failures {
  incr total [llength $messages]
  foreach message [lrange $messages 0 4] {
    puts "FAIL $message"
  }
  if {[llength $messages] > 5} {
    puts "FAIL $kind: [expr {[llength $messages] - 5}] more like these"
  }
}
if {$total} {
  puts "power intent: $total failures"
  exit 1
}
puts "power intent: PD_SW holds $switched, [dict size $covered] outputs under [dict size $strategies] strategies, clean"
