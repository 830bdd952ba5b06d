# Buffer chain on test_mode in the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Test mode net
# test_mode is held by case analysis in both modes, so repair mostly leaves it, and
# one small driver at the south-west corner reaches the reset bypass muxes about
# 110 um north. The chain is placed by location: one buffer half way along, one at
# the centre of the loads.
set net_names [lsort -unique [lmap object [get_nets -of_objects [get_pins u_rst_*.u_bypass.u_mux/B2]] {get_full_name $object}]]
if {[llength $net_names] == 0} {
  error "test_mode reaches no reset bypass mux"
}

# Repair sometimes buffers test_mode on its own, and then the muxes hang on
# several nets. The chain is left out in that case, and the slew check below
# judges repair's buffers instead.
set chain_nets $net_names
if {[llength $net_names] > 1} {
  utl::info FLW 60 "test_mode reaches the reset bypass muxes on [llength $net_names] nets, already buffered; no chain added"
} else {
  set net_name [lindex $net_names 0]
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
  set dbu [$block getDefUnits]
  set end_x [expr {$load_x / $loads / $dbu}]
  set end_y [expr {$load_y / $loads / $dbu}]
  set middle_x [expr {($driver_x / $dbu + $end_x) / 2}]
  set middle_y [expr {($driver_y / $dbu + $end_y) / 2}]

  remove_fillers
  global_route -start_incremental

  set middle [insert_buffer -net $net_name -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $middle_x $middle_y] -buffer_name test_mode_middle -net_name test_mode_middle_net]
  set end [insert_buffer -net [[[$middle findITerm Y] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $end_x $end_y] -buffer_name test_mode_end -net_name test_mode_end_net]
  set chain [list [$middle getName] [$end getName]]
  set chain_nets {}
  foreach inst [list $middle $end] {
    lappend chain_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  set chain_nets [lsort -unique $chain_nets]

  # Legalize the new buffers only
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $chain} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Reroute the chain
  foreach chain_net $chain_nets {
    set wire [[$block findNet $chain_net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Router violations
  if {[file size $drc_report] > 0} {
    error "routing violations after the ECO, see $drc_report"
  }
}

# Slew at the slow corner, extracted
# Under case analysis the timer starts test_mode's nets at zero slew, so the check
# lifts it.
source [file join [file dirname [file normalize [info script]]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef -corner slow $::env(OBJECTS_DIR)/eco.spef
unset_case_analysis [get_ports test_mode]
foreach chain_net $chain_nets {
  report_check_types -max_slew -corner slow -net $chain_net -max_count 20
}
report_check_types -max_slew -corner slow -violators
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0} {
  error "$slew_violations pins over the slew limit after the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
