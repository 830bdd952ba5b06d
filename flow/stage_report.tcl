# Timing and size at the end of a stage, into reports/rpe_STAGE.rpt

set ::outline_tcl [file join [file dirname [file normalize [info script]]] outline.tcl]

proc report_stage {stage} {
  set report [open $::env(REPORTS_DIR)/rpe_$stage.rpt w]

  # Setup by capture clock at the slow corner
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    dict set worst $clock inf
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
    set capture [get_property $end endpoint_clock]
    set clock [expr {$capture eq "" ? "max_delay" : [get_name $capture]}]
    set slack [get_property $end slack]
    if {![dict exists $worst $clock]} {
      dict set worst $clock inf
      dict set total $clock 0.0
      dict set failing $clock 0
    }
    dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
      dict incr failing $clock
    }
  }
  puts $report "stage $stage, setup at the slow corner"
  puts $report "clock        WNS (ps)    TNS (ps)  failing endpoints"
  dict for {clock slack} $worst {
    puts $report [format "%-10s %10.1f %11.1f %18d" $clock $slack [dict get $total $clock] [dict get $failing $clock]]
  }

  # Hold at both corners, since the macros need it at every corner
  foreach corner {fast slow} {
    set hold_ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set hold_total 0.0
    foreach end $hold_ends {
      set hold_total [expr {$hold_total + [get_property $end slack]}]
    }
    set hold [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
    puts $report [format "hold at the %s corner: worst %.1f ps, total %.1f ps, %d failing endpoints" \
      $corner [get_property $hold slack] $hold_total [llength $hold_ends]]
  }

  # Size
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  source $::outline_tcl
  puts $report "standard cells and taps: $cells, [format %.1f $cell_area] um2"
  puts $report [format "utilization %.1f%% of the L's core area" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $report

  report_checks -path_delay max -corner slow -group_path_count 3 -format end
  report_checks -path_delay min -corner fast -group_path_count 3 -format end
}
