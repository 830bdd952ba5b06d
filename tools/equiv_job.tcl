# eqcheck job: a netlist against the word-level reference that synthesis wrote.
# tclsh tools/equiv_job.tcl NETLIST REFERENCE EQUIV_DIR WALL_SECONDS SCAN CELL_LIBS..
# SCAN is 1 for a netlist with stitched chains, 0 for the synthesized one.

lassign $argv netlist reference equiv_dir wall scan
set libs [lrange $argv 5 end]

proc read_file {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc write_file {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# scan_out leaves the port list, and its output declaration becomes a wire
# unless the file declares the wire apart
proc drop_scan_out {text path} {
  if {![regexp {module rpe\s*\(([^;]*)\);} $text header ports]} {
    error "no module rpe header in $path"
  }
  set names [lmap port [split $ports ","] {string trim $port}]
  set kept [lsearch -all -inline -not -exact $names scan_out]
  if {[llength $kept] != [llength $names] - 1} {
    error "scan_out is not a port of rpe in $path"
  }
  set text [string map [list $header "module rpe([join $kept {, }]);"] $text]
  set output {\n\s*output\s*\[7:0\]\s*scan_out\s*;}
  if {[regexp {\n\s*wire\s*\[7:0\]\s*scan_out\s*;} $text]} {
    set count [regsub $output $text "" text]
  } else {
    set count [regsub $output $text "\n  wire \[7:0\] scan_out;" text]
  }
  if {$count != 1} {
    error "no output declaration of scan_out in $path"
  }
  return $text
}

# Inputs
# The scan outputs exist only in the stitched netlist, so they leave both designs
# there. Their nets stay as inner wires.
file mkdir $equiv_dir/in
set net_text [read_file $netlist]
set reference_text [read_file $reference]
if {$scan} {
  set net_text [drop_scan_out $net_text $netlist]
  set reference_text [drop_scan_out $reference_text $reference]
}
write_file $equiv_dir/in/reference.v $reference_text

# Lockup latches
# Only the stitcher places latches, since synthesis may not use them. Each one
# sits between two scan flops and reaches nothing but a scan input, which
# scan_en = 0 shuts off. The checker finds no partner for a latch and refuses a
# dropped one whose output is still read, so in the copy each latch becomes a
# buffer from D to Q. The proof then says nothing about the latches themselves.
if {$scan} {
  set lockup {DLLx[0-9]+_ASAP7_75t_[RLS]+ (scan_lockup_[0-9_]+) \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);}
  set latches [regsub -all $lockup $net_text {BUFx2_ASAP7_75t_R \1 (.A(\2), .Y(\3));} net_text]
  if {$latches == 0} {
    error "no lockup latch in $netlist"
  }
  if {[regexp {\mD[HL]Lx[0-9]+_ASAP7} $net_text]} {
    error "a latch in $netlist is not a lockup latch of the chains"
  }
  puts "lockup latches taken as buffers: $latches"
}
write_file $equiv_dir/in/net.v $net_text

# Job
set quoted [lmap lib $libs {format '%s' $lib}]
set job [open $equiv_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - 'in/reference.v'"
puts $job "  - 'in/net.v'"
puts $job "verilog_design1_top: 'rpe'"
puts $job "verilog_design2_top: 'rpe'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "registers: paired"
puts $job "polarity: same"
puts $job "golden_x: free"

# The reference is synthesis's own reading of the RTL in word cells, with the
# flops of the netlist under their names, so registers pair one to one.
puts $job "coarse_cells: words"

# The divided clocks come from divider flops through the test muxes, which the
# plain-control form that the rule needs beside this reference refuses. The muxes
# are the same kit cells in both designs, but pulses on clocks and resets go
# unchecked.
puts $job "control_rule: off"

if {$scan} {
  # Functional mode: the scan flops load their D pins. test_mode stays free, so
  # the test muxes are compared in both positions.
  puts $job "constants: {scan_en: 0}"
}
puts $job "clock: \['clk_lnk', 'clk_ring'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: $wall"
puts $job "report_json: report.json"
close $job
