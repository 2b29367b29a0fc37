set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}

# the scan twin of a plain flop master, or nothing for other masters
proc scan_twin {master_name} {
  if {![regexp $::scan_flop_pattern $master_name -> drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "flop master $master_name has no scan twin"
  }
  return $twin
}

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the net behind a chain of buffers and inverters
proc source_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# a first synchronizer stage takes its data from an asynchronous port or from a flop of another clock
proc first_stage {inst clock} {
  set net [source_net [[$inst findITerm D] getNet]]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::asynchronous_inputs} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match SDFH* [[$driver getMaster] getName]] && [clock_root [$driver findITerm CLK]] ne $clock} {
      return 1
    }
  }
  return 0
}
