# Trial routing of the clock tree stage's copy, and each tree's mean
# clock arrival at the slow corner without derates, from extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_trial.odb 4_trial.sdc
source [file join [file dirname [file normalize [info script]]] clock_trees.tcl]

set_routing_layers -signal $::env(TRIAL_SIGNAL_LAYERS) -clock $::env(TRIAL_CLOCK_LAYERS)
global_route
detailed_route
source [file join [file dirname [file normalize [info script]]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The trees are timed from a written SPEF, as the sign-off times them. Timed
# straight from extraction they read about 70 ps earlier (298 against 367 ps
# at one clk_lnk sink).
set spef $::env(RESULTS_DIR)/4_trial.spef
write_spef $spef
read_spef $spef
file delete $spef

set_propagated_clock [all_clocks]
unset_timing_derate
foreach {root clock} {clk_lnk_root clk_lnk clk_mem_root clk_mem clk_fab_root clk_fab clk_ring_root clk_ring} {
  puts "tree $root mean [mean_arrival $root $clock]"
}
puts "range clk_lnk_root [arrival_range clk_lnk_root clk_lnk]"

# Each clock gate's registers: their mean and range by the same measure. The
# gates' tree stands for its latest gate, by the middle of that gate's range,
# so that every gate comes early or on time once the trees are balanced, and
# the early ones can be delayed one by one.
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    lassign [arrival_range $net clk_lnk] early late
    puts "gate [$inst getName] mean [mean_arrival $net clk_lnk] range $early $late"
    lappend gated [expr {($early + $late) / 2.0}]
  }
}
if {[llength $gated]} {
  set gated [lsort -real $gated]
  puts "tree clk_gate_root mean [lindex $gated end]"
  puts "gated registers [lindex $gated 0] to [lindex $gated end]"
}
