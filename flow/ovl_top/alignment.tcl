# The rising arrival at a pin, midway between its early and late values, in ps.
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising arrival at [get_full_name $pin] at the $corner corner"
}

# The rising slew at a pin at one corner, in ps. The pin's slew property gives the largest over the
# corners, so the fast corner would read the slow slew.
proc rising_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
    error "no rising slew at [get_full_name $pin] at the $corner corner"
  }
  return $high
}

# A partition's own insertion delay at a clock slew: the mean of the shortest and the longest clock
# tree path of its view, each read from its table at that slew.
proc quoted_after {text marker start} {
  set at [string first $marker $text $start]
  if {$at < 0} {
    return ""
  }
  set open [string first "\"" $text $at]
  set close [string first "\"" $text [expr {$open + 1}]]
  list [string range $text [expr {$open + 1}] [expr {$close - 1}]] $close
}
proc table_value {text template values slew} {
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set at [string first "lu_table_template($template)" $text]
  lassign [quoted_after $text "index_1(" $at] index
  if {$at < 0 || $index eq ""} {
    error "no index of the table template $template"
  }
  set index [split $index ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
proc view_insertion {lib_file slew} {
  if {![info exists ::view_text($lib_file)]} {
    set ::view_text($lib_file) [read [open $lib_file]]
  }
  set text $::view_text($lib_file)
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)} $text -> template]} {
      error "$lib_file gives no $kind"
    }
    lassign [quoted_after $text "values(" $at] values
    set total [expr {$total + [table_value $text $template [split $values ,] $slew]}]
  }
  expr {$total / 2.0}
}

# The latency of a partition's registers at its spine ports, from the figure written beside its
# view, moved to the clock slew at its pin along the view's insertion table.
proc spine_latency {corner slew} {
  set lib [dict get $::views $corner]
  set figure [file rootname $lib].spine
  set in [open $figure]
  set text [read $in]
  close $in
  if {![regexp {registers \d+ mean ([-0-9.]+) low [-0-9.]+ high [-0-9.]+ port_slew ([-0-9.]+)} $text -> mean port_slew]} {
    error "no spine latency in $figure"
  }
  expr {$mean + [view_insertion $lib $slew] - [view_insertion $lib $port_slew]}
}

# the clock arrival at a partition's registers at its spine ports
proc pipe_inside {pipe corner} {
  set clock_pin [get_pins $pipe/core_clk]
  expr {[rising_arrival $clock_pin $corner] + [spine_latency $corner [rising_slew $clock_pin $corner]]}
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Top registers at the spine ports of each partition: those that drive its inputs and those that
# its outputs reach.
proc spine_registers {pipe} {
  set registers {}
  foreach pin [get_pins $pipe/*] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(core_clk|desc_|res_|scan_|test_mode)} $port]} continue
    if {[get_property $pin direction] eq "input"} {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_property $cell is_macro]} continue
      set clock_pin [clock_pin_of $cell]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict values $registers
}

# The offsets of the top registers at a partition's spine ports from its registers there, at a
# corner: {pin arrival, their latency inside, lowest offset, highest offset}.
proc pipe_offsets {pipe registers corner} {
  set clock_pin [get_pins $pipe/core_clk]
  set pin_arrival [rising_arrival $clock_pin $corner]
  set inside [pipe_inside $pipe $corner]
  set insertion [expr {$inside - $pin_arrival}]
  set offsets [lmap pin $registers { expr {[rising_arrival $pin $corner] - $inside} }]
  list $pin_arrival $insertion [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

set views [dict create slow [lindex $::env(BLOCK_LIBS) 0] fast [lindex $::env(FAST_BLOCK_LIBS) 0]]
set pipes [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "ovl_pipe" ? [$inst getName] : [continue]}
}]]
