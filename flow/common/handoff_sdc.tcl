# One corner and one mode a session. The sign-off constraints are read as sign-off reads them, and
# then written out again with every port budget that counts from a register's clock arrival turned
# into a plain delay from the clock edge, at this corner.
set sdc $::env(HANDOFF_SDC_IN)
set out $::env(HANDOFF_SDC_OUT)
set corner $::env(VIEW_CORNER)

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

# the budgets count from the registers behind the built tree
set ::clock_tree_built 1
read_sdc $sdc

proc command_words {command} {
  regsub -all {\\\n\s*} $command " " command
  set words {}
  set word ""
  foreach piece [split [string trim $command] " \t"] {
    if {$word eq "" && $piece eq ""} continue
    append word [expr {$word eq "" ? "" : " "}] $piece
    if {[info complete $word]} {
      lappend words $word
      set word ""
    }
  }
  if {$word ne ""} {
    error "cannot split the command: $command"
  }
  return $words
}

proc ps {value} {
  return [format %.3f $value]
}

# An output budget counts from the reference register, so sign-off gives back the derate spread of
# the clock path that each port's launching registers share with it. A port takes the credit that its
# worst path gets, found as the change of its slack when that removal is turned off.
proc output_slacks {} {
  set slacks [dict create]
  foreach port [get_ports -filter "direction == output"] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set largest_credit 0.0
set credited [output_slacks]
sta::set_crpr_enabled 0
set uncredited [output_slacks]
sta::set_crpr_enabled 1

proc reference_credit {port side} {
  set index [expr {$side eq "max" ? 0 : 1}]
  set with [lindex [dict get $::credited [get_full_name $port]] $index]
  set without [lindex [dict get $::uncredited [get_full_name $port]] $index]
  if {$with eq "INF" || $without eq "INF"} {
    return 0.0
  }
  set ::largest_credit [expr {max($::largest_credit, $with - $without)}]
  return [expr {$with - $without}]
}

proc port_list {ports} {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  set lines {}
  set line ""
  foreach name $names {
    if {[string length $line] + [string length $name] > 90} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  return "\[get_ports \{[join $lines " \\\n  "]\}\]"
}

# a budget as delays from the clock edge: inputs take the reference's late arrival into the
# late delay and its early arrival into the early one, outputs the other way round
proc budget_lines {command reference words} {
  lassign $reference clock pin early late
  set flags {}
  set sides {}
  set value ""
  set ports_text ""
  foreach word [lrange $words 2 end] {
    if {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {$word in {-rise -fall -add_delay}} {
      lappend flags $word
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } elseif {[string match -* $word]} {
      error "option $word of $command is not handled"
    } elseif {$ports_text eq ""} {
      set ports_text $word
    } else {
      error "cannot read the budget: $words"
    }
  }
  if {$value eq "" || $ports_text eq ""} {
    error "cannot read the budget: $words"
  }
  if {![llength $sides]} {
    set sides {max min}
  }

  set lines {}
  foreach side $sides {
    set head [concat $command -clock $clock $flags -$side]
    if {$command eq "set_input_delay"} {
      set arrival [expr {$side eq "max" ? $late : $early}]
      lappend lines "$head [ps [expr {$value + $arrival}]] $ports_text"
      continue
    }
    set ports [lindex [uplevel #0 "list $ports_text"] 0]
    set groups [dict create]
    foreach port $ports {
      if {$side eq "max"} {
        set delay [expr {$value - $early - [reference_credit $port max]}]
      } else {
        set delay [expr {$value - $late + [reference_credit $port min]}]
      }
      dict lappend groups [ps $delay] $port
    }
    if {[dict size $groups] == 1} {
      lappend lines "$head [dict keys $groups] $ports_text"
      continue
    }
    set ::split_budgets 1
    dict for {delay group} $groups {
      lappend lines "$head $delay [port_list $group]"
    }
  }
  return $lines
}

set file [open $sdc]
set text [read $file]
close $file

set references [dict create]
set split_budgets 0
set body {}
set command ""
foreach line [split [string trimright $text] "\n"] {
  if {$command eq "" && ([string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#")} {
    lappend body $line
    continue
  }
  append command $line
  if {![info complete "$command\n"]} {
    append command "\n"
    continue
  }
  set original $command
  set words [command_words $command]
  set command ""

  # the sign-off command's procedures are left out
  if {[lindex $words 0] eq "source"} {
    if {[file tail [lindex $words 1]] ne "sdc.tcl"} {
      error "the constraints source [lindex $words 1], which the hand-off cannot carry"
    }
    continue
  }

  # reference of a clock: the register clock pin that stands for the mean arrival at this corner
  if {[regexp {^\[at_mean_arrival (\S+)\]$} [lindex $words 2] -> clock] && [lindex $words 0] eq "set"} {
    set variable [lindex $words 1]
    set options [set ::$variable]
    if {[dict get $options -clock] ne $clock || ![dict exists $options -reference_pin]} {
      error "$variable is not counted from the registers of $clock: $options"
    }
    set pin [get_pins [dict get $options -reference_pin]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set references $variable [list $clock [get_full_name $pin] $early $late]
    if {![get_property [get_clocks $clock] is_propagated]} {
      error "$clock is not propagated behind the tree"
    }
    lappend body "# $clock budgets count from the clock's mean arrival at the registers, here the arrival at"
    lappend body "# [get_full_name $pin], [ps $early] ps early and [ps $late] ps late at $corner."
    lappend body "set_propagated_clock \[get_clocks $clock\]"
    continue
  }

  if {[regexp {^\{\*\}\$(\w+)$} [lindex $words 1] -> variable] && [dict exists $references $variable]} {
    lappend body {*}[budget_lines [lindex $words 0] [dict get $references $variable] $words]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $words]} {
    error "a reference to the sign-off command's procedures is left: $words"
  }
  lappend body $original
}

set inputs [concat $sdc $::env(STAGE_IN) $::env(VIEW_SPEF) [lsearch -all -inline -not -glob $::env(VIEW_LIBS) $platform/*]]
set stamp "# generated by flow/common/handoff_sdc.tcl from [join [lrange $inputs 0 end-1] ", "] and [lindex $inputs end] at $corner"
set file [open $out w]
puts $file $stamp
if {$split_budgets} {
  puts $file "# Output budgets are split by port where their launching registers share more or less of the"
  puts $file "# clock path with the reference register, because sign-off gives back that path's derate spread."
}
puts $file [join $body "\n"]
close $file
puts "handoff_sdc: $out, [dict size $references] clock references, output credit up to [ps $largest_credit] ps"
