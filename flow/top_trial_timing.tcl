# Port slacks of the block at the scratch top, from its timing model or flat, at the one corner in CORNERS

# One corner per session
# With both corners loaded, a generated clock's latency mixes them.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "the trial times one corner per session, not '$corner'"
}

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# Design
# The model's delay arcs come without the block's derates, so the SDC's
# derates apply to them at the top as they do to the flat cells.
switch $::env(TRIAL_VIEW) {
  model {
    read_liberty -corner $corner $::env(TRIAL_LIBERTY)
    read_verilog $::env(TRIAL_NETLIST)
    link_design $::env(TRIAL_TOP)
    read_sdc $::env(TRIAL_SDC)
  }
  flat {
    read_verilog $::env(TRIAL_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_spef -corner $corner $::env(TRIAL_SPEF)
    read_sdc $::env(TRIAL_SDC)
  }
  default {
    error "TRIAL_VIEW is '$::env(TRIAL_VIEW)', not model or flat"
  }
}

# Port slacks
# A port without a timed path has no slack and is written as empty.
proc slack_ps {port kind} {
  set value [get_property $port $kind]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return [format %.2f $value]
}

# Clock ports carry the slack of every path they clock, so they stay out of
# the worst paths below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set table [open $::env(TRIAL_REPORT) w]
puts $table "port,direction,setup_ps,hold_ps"
set worst_setup {}
set worst_hold {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set setup [slack_ps $port slack_max]
  set hold [slack_ps $port slack_min]
  puts $table "$name,[get_property $port direction],$setup,$hold"
  if {$name in $clock_ports} {
    continue
  }
  if {$setup ne "" && ($worst_setup eq "" || $setup < [lindex $worst_setup 1])} {
    set worst_setup [list $name $setup]
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 1])} {
    set worst_hold [list $name $hold]
  }
}
close $table

# Worst port paths, for the run record
foreach {kind worst} [list max $worst_setup min $worst_hold] {
  if {$worst eq ""} {
    continue
  }
  set port [get_ports [lindex $worst 0]]
  if {[get_property $port direction] eq "input"} {
    report_checks -path_delay $kind -from $port -fields {slew cap}
  } else {
    report_checks -path_delay $kind -to $port -fields {slew cap}
  }
}
puts "port slacks of $::env(TRIAL_VIEW) at $corner in $::env(TRIAL_REPORT)"
