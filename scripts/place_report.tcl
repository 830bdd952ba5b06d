# Placed design: DEF and netlist for the next steps, timing, size and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

write_def $::env(RESULTS_DIR)/3_place.def

# Taps have no function, so the netlist for equivalence checking leaves them out
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/3_place.v

set report [open $::env(PLACE_REPORT) w]

# Slack by capture clock at the slow corner
estimate_parasitics -placement
puts $report "clock        WNS (ps)    TNS (ps)  failing endpoints"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  dict set worst $clock inf
  dict set total $clock 0.0
  dict set failing $clock 0
}
set ends [find_timing_paths -path_delay max -corner slow \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
  set capture [get_property $end endpoint_clock]
  if {$capture eq ""} {
    set clock max_delay
  } else {
    set clock [get_name $capture]
  }
  if {![dict exists $worst $clock]} {
    dict set worst $clock inf
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  set slack [get_property $end slack]
  dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
  if {$slack < 0} {
    dict set total $clock [expr {[dict get $total $clock] + $slack}]
    dict incr failing $clock
  }
}
foreach clock [dict keys $worst] {
  puts $report [format "%-10s %10.1f %11.1f %18d" $clock \
    [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock]]
}
set hold [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
puts $report [format "worst hold slack at the fast corner: %.1f ps" [get_property $hold slack]]

# Size
set block [ord::get_db_block]
set cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
source [file join [file dirname $::env(FOOTPRINT_TCL)] outline.tcl]
puts $report "instances: $cells standard cells and taps, $macros macros"
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f%% of the L's core area of %.1f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_design_area

# Congestion, from a trial global route that is not saved
source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
