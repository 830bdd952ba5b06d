# eqcheck job for the placed netlist against the RTL reference.
# tclsh tools/equiv_job.tcl PLACED_NETLIST EQUIV_DIR WALL_SECONDS CELL_LIBS..

lassign $argv placed equiv_dir wall
set libs [lrange $argv 3 end]

# Netlist copy without scan_out
# The scan outputs exist only in the stitched netlist, so they leave both designs.
# Their nets stay as inner wires.
set in [open $placed]
set text [read $in]
close $in

set header {module rpe\s*\(([^;]*)\);}
if {![regexp $header $text match ports]} {
  error "no module rpe header in $placed"
}
set kept [lsearch -all -inline -not -exact [lmap port [split $ports ","] {string trim $port}] scan_out]
if {[llength $kept] != [llength [split $ports ","]] - 1} {
  error "scan_out is not a port of rpe in $placed"
}
set text [string map [list $match "module rpe ([join $kept {, }]);"] $text]
if {[regsub {\n\s*output\s*\[7:0\]\s*scan_out\s*;} $text "\n  wire \[7:0\] scan_out;" text] != 1} {
  error "no output declaration of scan_out in $placed"
}

set out [open $equiv_dir/in/net.v w]
puts -nonewline $out $text
close $out

# Reference findings
# An x or undriven net of the text may be taken as any value, as synthesis does.
set lenient {}
set in [open $equiv_dir/in/ref.findings]
foreach line [split [read $in] "\n"] {
  set kind [lindex $line 0]
  if {$kind in {x undriven full_case parallel_case}} { lappend lenient $line }
}
close $in
if {[llength $lenient]} {
  puts "findings that let an x of the reference take any value: [llength $lenient]"
  foreach line [lrange $lenient 0 9] { puts "  $line" }
}

# Job
set quoted [lmap lib $libs {format '%s' $lib}]
set job [open $equiv_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'rpe'"
puts $job "verilog_design2_top: 'rpe'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {[llength $lenient] ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_lnk', 'clk_ring'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: $wall"
puts $job "report_json: report.json"
close $job
