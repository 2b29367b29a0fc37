set design $::env(DESIGN)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries, slow standard cells first since the first sets the units, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# registers pair by name with the source, so that equivalence and the register checks follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $::env(FILELIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list

set rtl_options {}
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $design {*}$rtl_options {*}$sources
link_design

# instantiated clock gates stay, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SDC)

file mkdir $out/stages
synthesize -stages $out/stages
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
write_register_record $out/registers.tsv
write_netlist $out/$design.v
