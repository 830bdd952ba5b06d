# ECO 1: CRC mismatches are counted whether the CRC check is enabled or not
#
# The check enable gated the mismatch twice, in the CRC verdict register and in
# the checker's count event. Both gatings leave the netlist here; acceptance
# keeps its own gating in the checker. Cells are found from the registers that
# the RTL names, and the gates between them from their connections.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# Registers by their RTL names
# Names in the database may carry the escapes of the netlist, so they are
# compared without backslashes.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Legalize the given cells alone: every other placed cell is held where it is.
proc legalize_only {insts} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc clear_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Check enable
# The scan flops have only QN, so the register gives the enable inverted, and
# inverters on that net give it true.
set enable_register [find_register {^u_regs\.lnk_crc_check_en\$}]
set enable_n [[$enable_register findITerm QN] getNet]
set enable_nets {}
foreach iterm [$enable_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
    lappend enable_nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $enable_nets] == 0} {
  error "no inverter gives the check enable true"
}

# Registers to change
# verdict_t packs valid, crc_err, frame_err, seq (12 bits), vc (2) and len (4),
# so slot k's crc_err is bit 21k+19 of the verdict vector.
set slots 3
set targets {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set bit [expr {21 * $slot + 19}]
  lappend targets [list verdict$slot [find_register "^u_crc\\.verdict\\\[$bit\\\]\\\$"]]
  lappend targets [list count$slot [find_register "^u_seqchk\\.ev_crc_err\\\[$slot\\\]\\\$"]]
}

# Plan each change
# The gate at each D pin must feed that pin alone and be an AND, so that the
# enable can be set to 1 in it without touching any other cone. Where the
# enable enters the AND directly, that pin goes to a tie cell. Where it enters
# through a gate that other cones share (NOR2 of the inverted mismatch and the
# inverted enable, or OR2 of the two followed by an inverter), the AND input
# takes a new inverter of the inverted mismatch instead.
set tie_pins {}
set inverter_jobs {}
foreach target $targets {
  lassign $target label register
  set d_net [[$register findITerm D] getNet]
  set gate [[driver_of $d_net] getInst]
  if {![string match AND* [master_of $gate]]} {
    error "[$register getName]: D is driven by [master_of $gate], an AND was expected"
  }
  if {[llength [$d_net getITerms]] != 2} {
    error "[$register getName]: the gate at D feeds other pins too"
  }

  set direct {}
  set shared {}
  foreach pin [input_pins $gate] {
    set net [$pin getNet]
    if {$net in $enable_nets} {
      lappend direct $pin
      continue
    }
    set source [[driver_of $net] getInst]
    set source_master [master_of $source]
    if {[string match INV* $source_master]} {
      set inner [[driver_of [[$source findITerm A] getNet]] getInst]
      if {[string match OR2* [master_of $inner]]} {
        set source $inner
        set source_master [master_of $inner]
      }
    }
    if {[string match NOR2* $source_master] || [string match OR2* $source_master]} {
      set inputs [lmap source_pin [input_pins $source] {$source_pin getNet}]
      set other [lsearch -all -inline -not -exact $inputs $enable_n]
      if {[llength $inputs] == 2 && [llength $other] == 1} {
        lappend shared [list $pin [lindex $other 0]]
      }
    }
  }

  if {[llength $direct] + [llength $shared] != 1} {
    error "[$register getName]: the enable reaches [master_of $gate] [$gate getName] by [llength $direct] direct and [llength $shared] shared inputs, one expected"
  }
  if {[llength $direct] == 1} {
    lappend tie_pins [lindex $direct 0]
    utl::info FLW 70 "$label: [pin_name [lindex $direct 0]] from the enable to the tie"
  } else {
    lassign [lindex $shared 0] pin mismatch_n
    lappend inverter_jobs [list $label $pin $mismatch_n]
    utl::info FLW 71 "$label: [pin_name $pin] to a new inverter of [$mismatch_n getName]"
  }
}

# Edit the netlist
# Fill comes out first, so that the new cells find free sites, and goes back in
# the same way once they are placed.
remove_fillers
global_route -start_incremental

set touched_nets {}
set new_insts {}

if {[llength $tie_pins] > 0} {
  set tie_cell [lindex $::env(TIEHI_CELL_AND_PORT) 0]
  set tie_port [lindex $::env(TIEHI_CELL_AND_PORT) 1]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] eco1_check_tie]
  set tie_net [odb::dbNet_create $block eco1_check_tie_net]
  [$tie findITerm $tie_port] connect $tie_net
  lappend new_insts $tie
  lappend touched_nets $tie_net
  foreach pin $tie_pins {
    lappend touched_nets [$pin getNet]
    $pin disconnect
    $pin connect $tie_net
  }
}

foreach job $inverter_jobs {
  lassign $job label pin mismatch_n
  set name eco1_crc_err_[string range $label end end]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] $name]
  set mismatch [odb::dbNet_create $block ${name}_net]
  [$inverter findITerm A] connect $mismatch_n
  [$inverter findITerm Y] connect $mismatch
  lappend new_insts $inverter
  lappend touched_nets $mismatch_n [$pin getNet] $mismatch
  $pin disconnect
  $pin connect $mismatch
}
set touched_nets [lsort -unique $touched_nets]
global_connect
orfs_write_db $::env(RESULTS_DIR)/eco1_1_netlist.odb

# Place the new cells
# Each new cell starts at the centre of the pins it connects, and only new cells
# may move in legalization.
set dbu [$block getDefUnits]
foreach inst $new_insts {
  set x 0
  set y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set box [[$other getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        incr pins
      }
    }
  }
  $inst setLocation [expr {$x / $pins}] [expr {$y / $pins}]
  $inst setPlacementStatus PLACED
}

legalize_only $new_insts
foreach inst $new_insts {
  set box [$inst getBBox]
  utl::info FLW 72 "[$inst getName] [master_of $inst] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
}
orfs_write_db $::env(RESULTS_DIR)/eco1_2_place.odb

# Reroute the touched nets
# A net whose pins changed loses its wires and is routed again; the rest keep
# theirs, though the router may move a neighbour to make room.
foreach net $touched_nets {
  utl::info FLW 73 "rerouted: [$net getName]"
}
clear_wires $touched_nets
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco1_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} {
  error "routing violations after ECO 1, see $drc_report"
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antenna.log]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after ECO 1"
}
orfs_write_db $::env(RESULTS_DIR)/eco1_3_route.odb

# Timing after the change, extracted
source [file join [file dirname [file normalize [info script]]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X

proc extract_and_time {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 74 [format "%s: worst setup slack %.1f, worst hold slack %.1f (flow extraction)" $name $setup $hold]
  return [list $setup $hold]
}

lassign [extract_and_time eco1] setup_slack hold_slack
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# The changed registers must keep the flow's repair margins, since the
# sign-off reads their slack tighter than this extraction does. Elsewhere the
# layout is the release's, which repair closed to those margins by its own
# estimates, so only a negative slack there counts as a miss.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set under_margin 0
foreach target $targets {
  set d_pin [get_pins -of_objects [get_cells [[lindex $target 1] getName]] -filter "direction == input && name == D"]
  report_checks -to $d_pin -path_delay max -corner slow -format end
  report_checks -to $d_pin -path_delay min -corner fast -format end
  set setup [get_property [lindex [find_timing_paths -to $d_pin -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $d_pin -path_delay min -corner fast] 0] slack]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    utl::warn FLW 76 [format "%s: setup %.1f, hold %.1f, under the margins" [lindex $target 0] $setup $hold]
    set under_margin 1
  }
}

# Repair, only on a miss
# Repair works to the flow's margins, as in the closure flow. Cells that it adds
# or resizes are legalized alone, and their nets are routed again.
if {$under_margin || $setup_slack < 0 || $hold_slack < 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [master_of $inst]
  }
  global_route -start_incremental
  repair_timing_helper -setup -hold
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [master_of $inst]} {
      lappend changed $inst
    }
  }
  utl::info FLW 75 "repair changed [llength $changed] cells"
  legalize_only $changed
  global_connect
  set repaired_nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend repaired_nets $net
      }
    }
  }
  clear_wires [lsort -unique $repaired_nets]
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  if {[file size $drc_report] > 0} {
    error "routing violations after repair, see $drc_report"
  }
  lassign [extract_and_time eco1_repaired] setup_slack hold_slack
  if {$setup_slack < 0 || $hold_slack < 0} {
    error "ECO 1 still misses timing after repair"
  }
  orfs_write_db $::env(RESULTS_DIR)/eco1_4_repair.odb
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
