# Timing session of one mode and corner, shared by the clock checks

set ::via_resistance_tcl [file join [file dirname [file dirname [file normalize [info script]]]] flow via_resistance.tcl]

# Sessions
# Each mode and corner is timed in a session of its own, because a divided
# clock's latency mixes the corners when several are loaded together. The
# parent starts one child per mode and corner, prints what the children report
# and judges their exit codes.
proc run_sessions {script title columns} {
  set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : ""}]
  set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow fast"}]
  if {[llength $modes] == 0 || [llength $modes] % 2} {
    puts "$title: CHECK_MODES must list mode and SDC pairs"
    puts FAIL
    exit 1
  }
  set failures {}
  puts $title
  puts [join $columns " | "]
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set ::env(CHECK_SESSION) [list $mode $corner $sdc]
      set command [list [info nameofexecutable] -exit -no_splash -threads 4 $script]
      set channel [open "|$command 2>@1" r]
      set done 0
      while {[gets $channel line] >= 0} {
        if {[string match "| *" $line]} {
          puts [string range $line 2 end]
        } elseif {[string match "note *" $line] || [string match "error *" $line]} {
          puts "$mode $corner: $line"
        } elseif {[string match "Error*" $line] || [string match "Signal*" $line]} {
          puts "$mode $corner: $line"
        } elseif {$line eq "session done"} {
          set done 1
        }
      }
      set status [catch {close $channel} message]
      if {$status || !$done} {
        lappend failures "$mode $corner"
      }
    }
  }
  unset ::env(CHECK_SESSION)
  if {[llength $failures]} {
    puts "failed or could not run: [join $failures {, }]"
    puts FAIL
    exit 1
  }
  puts PASS
  exit 0
}

# Design
# Reads the database as DEF, the corner's Liberty and the mode's SDC, with
# clocks propagated. Parasitics come from a SPEF when one is given, from
# extraction when the database is routed, and else from placement.
proc load_session {} {
  lassign $::env(CHECK_SESSION) mode corner sdc
  foreach name {TECH_LEF SC_LEF CHECK_DEF} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set def $::env(CHECK_DEF)
  if {![file readable $def]} {
    error "cannot read $def"
  }
  if {![file readable $sdc]} {
    error "cannot read $sdc"
  }
  set lib_variable [string toupper $corner]_LIB_FILES
  if {![info exists ::env($lib_variable)]} {
    error "$lib_variable is not set"
  }

  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env($lib_variable) {
    read_liberty $lib
  }
  read_def $def

  # Parasitics of a routed database
  set spef_variable CHECK_SPEF_[string toupper $corner]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spef ""
  if {[info exists ::env($spef_variable)]} {
    set spef $::env($spef_variable)
    set parasitics "SPEF $spef"
  } elseif {$routed} {
    # The platform's layer values replace the rules' resistance and capacitance
    # when they are set ahead of extraction, so they are set only for estimates.
    # The vias get their resistance, as in the flow.
    source $::via_resistance_tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # Timed straight from extraction the clocks read about 70 ps earlier than
    # from a written SPEF, so the parasitics go through one, as in the sign-off.
    set spef [file join [pwd] check_[pid].spef]
    write_spef $spef
    set parasitics "extracted"
  }

  # Constraints
  # The SDC counts port delays from a register near the clock's mean arrival.
  # It finds that register only when the trees are marked as built and the
  # parasitics are read, and otherwise counts from the clock's edge at the
  # port. A routed database has its trees. The SPEF is read again after the
  # SDC, because a load set once the SDC has asked for arrivals is not timed
  # until then.
  if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  if {$parasitics eq "extracted"} {
    file delete $spef
  }
  puts "note parasitics: $parasitics"
  return [list $mode $corner]
}

proc remove_derates {} {
  unset_timing_derate
}

# Register groups
# Bit and generate indices are dropped, so a bus or an array of units is one group.
proc register_group {instance} {
  regsub {\$.*$} $instance {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc instance_of {pin} {
  get_full_name [get_cells -of_objects $pin]
}

proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Spare flop whose inputs, its clock among them, all sit on tie cells' nets
proc tied_spare {cell} {
  if {![string match spare_* [get_full_name $cell]]} {
    return 0
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {![llength $net] || [llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || ![string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      return 0
    }
  }
  return 1
}

# Clock sinks
# Every register clock pin and every macro clock pin. A macro's write clock
# launches nothing, so the register search misses it; macros are taken from the
# database's block masters and their pins from the Liberty clock attribute.
# Spare flops with their clock tied low are no sinks, and are left out.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![tied_spare [get_cells -of_objects $pin]]} {
      lappend sinks $pin
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock]} continue
      set cells [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]" *]
      if {[llength $cells]} {
        lappend sinks {*}[get_pins -of_objects $cells -filter "direction == input && is_clock"]
      }
    }
  }
  return [lsort -unique $sinks]
}

# Clock arrivals at every sink, latest and earliest rising edge.
# The divided clocks are defined inverted at their flops, so their sinks rise
# on the clocks' falling edges, one period after time zero. Each arrival is
# therefore taken within the period of the pin's clock.
proc sink_arrivals {sinks} {
  set arrivals [dict create]
  foreach pin $sinks {
    set period inf
    foreach clock [get_property $pin clocks] {
      set period [expr {min($period, [get_property $clock period])}]
    }
    set times {}
    foreach time [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] {
      if {$period != inf && $time >= $period} {
        set time [expr {$time - $period * floor($time / $period)}]
      }
      lappend times $time
    }
    dict set arrivals [get_full_name $pin] $times
  }
  return $arrivals
}

# Cross-ratio register pairs
# Endpoints come from the timed paths between two ratio clocks, and each one's
# launch registers from its fanin, so every pair is found, not only the worst.
# Returns a list of {launch_clock capture_clock launch_pin capture_pin endpoint}.
proc cross_ratio_pairs {ratio_clocks} {
  set pairs {}
  foreach launch $ratio_clocks {
    if {![llength [get_clocks -quiet $launch]]} continue
    foreach capture $ratio_clocks {
      if {$launch eq $capture || ![llength [get_clocks -quiet $capture]]} continue
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
      # Path ends are read out before any fanin search, which frees them.
      set targets [dict create]
      foreach end $ends {
        set capture_pin [get_property $end endpoint_clock_pin]
        if {$capture_pin eq "" || $capture_pin eq "NULL"} continue
        dict set targets [get_full_name [get_property $end endpoint]] [get_full_name $capture_pin]
      }
      dict for {endpoint capture_pin} $targets {
        foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
          if {![get_property $start is_register_clock]} continue
          if {$launch ni [clock_names $start]} continue
          lappend pairs [list $launch $capture [get_full_name $start] $capture_pin $endpoint]
        }
      }
    }
  }
  return $pairs
}

# Skew of a pair in both directions: a late launch against an early capture
# (setup) and a late capture against an early launch (hold).
proc pair_skew {arrivals launch capture} {
  lassign [dict get $arrivals $launch] launch_late launch_early
  lassign [dict get $arrivals $capture] capture_late capture_early
  expr {max($launch_late - $capture_early, $capture_late - $launch_early)}
}
