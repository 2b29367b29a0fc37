# Proves a layout netlist equal to the RTL. eqcheck refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs one level below.
lassign $argv design filelist netlist work
set root [pwd]
set work [file normalize $work]
file delete -force $work
file mkdir $work/in

set libraries $::env(SYNTH_LIBS)
set lib_flags [concat {*}[lmap lib $libraries { list --lib $lib }]]

# reference without the scan outputs, which the RTL holds constant
exec gatesyn ref --top $design {*}$lib_flags --remove-port scan_out \
  --findings $work/in/findings.txt -o $work/in/reference.v -f $filelist 2>@stderr >@stdout

# the netlist with its scan outputs made inner wires
set source [open $netlist]
set text [read $source]
close $source
set text [regsub -all {,\s*scan_out\s*(?=[,)])} $text ""]
set text [regsub -all {\(\s*scan_out\s*,} $text "("]
set text [regsub -all {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text {wire \1scan_out;}]
set copy [open $work/in/netlist.v w]
puts $copy $text
close $copy

# an unknown of the reference may take any value only where the findings say the RTL leaves one
set golden_x free
set findings [open $work/in/findings.txt]
foreach line [split [read $findings] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap lib $libraries { format '%s' $lib }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1500"
puts $job "report_json: report.json"
puts $job "log_file: equivalence.log"
close $job

cd $work
set status [catch { exec eqcheck --config job.yaml 2>@stderr >@stdout } result options]
cd $root
if {$status} {
  puts "equivalence of $netlist: failed ($result)"
  exit 1
}
puts "equivalence of $netlist: proved"
