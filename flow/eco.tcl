# Buffer chains on test_mode and scan_en, and the divided trees' trim, in the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Test mode and scan enable nets
# test_mode and scan_en are held by case analysis in the functional mode, and
# test_mode in shift as well, so repair never sees some of their slew. Their
# nets run from the south-west corner to the reset bypass muxes about 110 um
# north, to the clock muxes at the notch, and to every scan flop and clock
# gate. A net whose extracted slew is over the limit gets a chain: one buffer
# half way along, one at the centre of its loads. Repair may already have
# split such a net, so the chains go where the slew says, and the check is
# repeated once they are routed. The nets are followed from the two ports
# through buffers and inverters.
proc test_mode_nets {} {
  set block [ord::get_db_block]
  set names {}
  set waiting {}
  foreach port {test_mode scan_en} {
    lappend waiting [[$block findBTerm $port] getNet]
  }
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[$net getName] in $names} continue
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return [lsort $names]
}

# Buffers half way along a net and at its loads' centre; returns the chain's
# cells and nets.
proc add_chain {net_name name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$iterm isOutputSignal]} {
      set driver_x [$box xCenter]
      set driver_y [$box yCenter]
    } else {
      set load_x [expr {$load_x + [$box xCenter]}]
      set load_y [expr {$load_y + [$box yCenter]}]
      incr loads
    }
  }
  if {![info exists driver_x]} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver_x [$box xCenter]
      set driver_y [$box yCenter]
    }
  }
  set end_x [expr {$load_x / $loads / $dbu}]
  set end_y [expr {$load_y / $loads / $dbu}]
  set middle_x [expr {($driver_x / $dbu + $end_x) / 2}]
  set middle_y [expr {($driver_y / $dbu + $end_y) / 2}]

  set middle [insert_buffer -net $net_name -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $middle_x $middle_y] -buffer_name ${name}_middle -net_name ${name}_middle_net]
  set end [insert_buffer -net [[[$middle findITerm Y] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $end_x $end_y] -buffer_name ${name}_end -net_name ${name}_end_net]
  set nets {}
  foreach inst [list $middle $end] {
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  return [list [list [$middle getName] [$end getName]] [lsort -unique $nets]]
}

# Places the new cells alone and routes their nets again.
proc route_chains {cells nets} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net_name $nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {[file size $drc_report] > 0} {
    error "routing violations after the ECO, see $drc_report"
  }
}

# Nets over the slew limit at the slow corner, extracted. Under case analysis
# the timer starts a held net at zero slew, so the check lifts it.
source [file join [file dirname [file normalize [info script]]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

proc violating_nets {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco.spef
  read_spef -corner slow $::env(OBJECTS_DIR)/eco.spef
  set found {}
  foreach net_name [test_mode_nets] {
    with_output_to_variable report [list report_check_types -max_slew -corner slow -net $net_name -violators]
    if {[string match *VIOLATED* $report]} {
      lappend found $net_name
    }
  }
  return $found
}

set chained {}
set round 0
set pending {}
while {1} {
  if {[llength $pending]} {
    incr round
    remove_fillers
    global_route -start_incremental
    set cells {}
    set nets {}
    foreach net_name $pending {
      lassign [add_chain $net_name test_mode_${round}_[llength $chained]] chain_cells chain_nets
      lappend cells {*}$chain_cells
      lappend nets {*}$chain_nets
      lappend chained $net_name
    }
    route_chains $cells $nets
    utl::info FLW 61 "round $round: chains on [llength $pending] test_mode and scan_en nets"
  }
  set pending [violating_nets]
  if {![llength $pending] || $round >= 2} break
}

foreach net_name [test_mode_nets] {
  report_check_types -max_slew -corner slow -net $net_name -max_count 20
}
report_check_types -max_slew -corner slow -violators
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0} {
  error "$slew_violations pins over the slew limit after the ECO"
}

# Divided tree trim
# The skew check takes a domain's latest clock arrival with the 5% late
# derate against its earliest with the 5% early derate, so at about 300 ps of
# insertion 30 ps of the 80 ps limit go to the derates. In r025 clk_mem came
# to 82.8 ps that way: the data macros g_ram[4] and g_ram[5] hang 26 to 38 um
# from their tree's nearest leaf and were clocked at 339 ps, while the DRAM
# port registers below the macros were clocked from 288 ps (slow corner,
# extracted, without derates). A tree cell above the earliest registers'
# leaves is moved from SLVT to RVT, which has the same footprint and needs no
# new routing, until the skew with derates is 6 ps inside the limit, so that
# the sign-off's extraction keeps the planned 5 ps. The
# cells chosen are those one level above the leaf buffers, and the leaves
# themselves once those are all RVT.
proc slow_arrivals {clock} {
  set clock [lindex [get_clocks $clock] 0]
  set period [get_property $clock period]
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"] {
      if {[get_name $clock] in [lmap c [get_property $pin clocks] {get_name $c}]} {
        lappend pins $pin
      }
    }
  }
  set found [dict create]
  foreach pin $pins {
    # The divided clocks are defined inverted at their flops, so their
    # registers' rising edges come on the clocks' falling ones.
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp "\\([get_name $clock] \[v^\]\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} continue
    set times {}
    foreach time [list $early $late] {
      lappend times [expr {$time - $period * floor($time / $period)}]
    }
    dict set found [get_full_name $pin] $times
  }
  return $found
}

proc driver_cell {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  return [get_cells -of_objects $driver]
}

unset_timing_derate
foreach clock {clk_mem clk_fab} {
  for {set round 0} {$round < 6} {incr round} {
    set arrivals [slow_arrivals $clock]
    set latest 0.0
    set earliest inf
    dict for {pin times} $arrivals {
      lassign $times early late
      set latest [expr {max($latest, $late)}]
      set earliest [expr {min($earliest, $early)}]
    }
    set derated [expr {1.05 * $latest - 0.95 * $earliest}]
    utl::info FLW 62 "$clock tree: [dict size $arrivals] sinks, [format %.1f $earliest] to [format %.1f $latest] ps at the slow corner, [format %.1f $derated] ps with derates"
    if {$derated <= 74.0} break
    set level_above {}
    set leaves {}
    dict for {pin times} $arrivals {
      if {[lindex $times 0] > $earliest + 3.0} continue
      set leaf [driver_cell [get_pins $pin]]
      if {![llength $leaf]} continue
      lappend leaves [get_full_name $leaf]
      set above [driver_cell [get_pins -of_objects $leaf -filter "direction == input"]]
      if {[llength $above]} {
        lappend level_above [get_full_name $above]
      }
    }
    set swapped 0
    foreach group [list [lsort -unique $level_above] [lsort -unique $leaves]] {
      foreach name $group {
        set cell [get_cells $name]
        if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
        set master [get_property $cell ref_name]
        if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_R} slower]} {
          replace_cell $cell $slower
          utl::info FLW 63 "$clock tree: $name from $master to $slower"
          incr swapped
        }
      }
      if {$swapped} break
    }
    if {!$swapped} {
      utl::warn FLW 64 "$clock tree: no SLVT tree cell left above its earliest registers"
      break
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
