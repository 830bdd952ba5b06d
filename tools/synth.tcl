# Chemainus-RPE synthesis with gatesyn: gatesyn tools/synth.tcl OUT_DIR SLOTS THREADS [units] RTL_FILES..
# With the word "units" the hierarchy is kept for a count of cells by unit, and no
# netlist for the flow is written.

lassign $argv out_dir slots threads
set files [lrange $argv 3 end]
set by_unit 0
if {[lindex $files 0] eq "units"} {
  set by_unit 1
  set files [lrange $files 1 end]
}
file mkdir $out_dir
set_thread_count $threads

# Libraries
# Slow corner only. LVT and RVT come first, SLVT is allowed, and the register file
# macros come last because the first library sets the time unit (ps).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# Cells
# Every flop must have a scan twin: DFFHQNx1 to x3 become SDFHx1 to x3 at the scan
# swap, so the other flop kinds, latches and the scan flops themselves are barred.
# Clock gates come only from the clock gate wrapper.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}

# Registers
# Keep every register of the text under its name and polarity, so that the
# register-by-register checks of the netlist can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$by_unit} {
  set_keep_hierarchy -all -across
}

# Design
# Values that the text leaves open, such as reads past the end of a table, are
# fixed as the text is read, so that the word-level reference and the netlist
# agree on them.
read_rtl -undefined fixed -top rpe -parameter SLOTS=$slots $files

# The constraints find the divided clocks in the flat design, so the run by unit
# takes one period for every clock instead.
if {$by_unit} {
  synthesize -period 1000
  report_cell_usage > $out_dir/units.txt
  exit 0
}

# One netlist serves both speed grades, so it is mapped for the faster one.
read_sdc -read_dir /opt/signoff constraints/rpe_func_900ps.sdc
foreach clock {clk_lnk clk_mem clk_fab clk_ring dram_clk fab_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "constraints did not create clock $clock"
  }
}

# The word-level reference for equivalence checking comes from this run, with
# the flops under the netlist's names.
synthesize -stages $out_dir/stages -words $out_dir/words.v
write_netlist $out_dir/rpe.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

set summary [open $out_dir/summary.txt w]
set cells [get_cells *]
set slvt 0
set logic 0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[string match fakeregfile_* $master]} continue
  incr logic
  if {[string match *_SL $master]} { incr slvt }
}
puts $summary [format "cells %d" [llength $cells]]
puts $summary [format "registers %d" [llength [all_registers -cells]]]
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / max($logic, 1)}]]

# worst setup slack at the registers and outputs of each clock
# A register counts for the last clock on its clock pin, so that the divided
# clocks are not counted as clk_lnk.
set worst [dict create clk_lnk 1e30 clk_mem 1e30 clk_fab 1e30 clk_ring 1e30]
foreach cell [all_registers -cells] {
  set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock == true"] 0]
  set clock [get_name [lindex [get_property $clock_pin clocks] end]]
  if {![dict exists $worst $clock]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack < [dict get $worst $clock]} { dict set worst $clock $slack }
  }
}
dict for {clock slack} $worst {
  puts $summary [format "slack_%s %s" $clock [expr {$slack < 1e29 ? $slack : "none"}]]
}
foreach {clock pattern} {clk_lnk tx_* dram_clk dram_* fab_clk fab_* clk_ring ring_out_*} {
  set worst 1e30
  foreach port [get_ports $pattern -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $port slack_max])}]
  }
  puts $summary [format "slack_out_%s %s" $clock [expr {$worst < 1e29 ? $worst : "none"}]]
}
close $summary
