# ECO 2: the enabled CRC check judges every packet as release 1.0.1 did
#
# A metal-only change on release 1.3's routed database. A spare flop keeps the
# check enable one cycle late, the value that the verdict's cycle saw. The
# checker then rejects a mismatch only when both values are set, and counts it
# only when both are equal. Seven spare cells of one group take the logic, and
# no cell is added, removed, resized or moved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The plan's choices; the script stops where the layout differs from them.
set ::planned_group g23
set planned_leaf clknet_leaf_7_clk_lnk_root
set planned_kinds {inverter inverter nor}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 80 "[llength $found] registers match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 81 "net [$net getName] has no driving cell"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# Registers
# The scan flops have only QN, so the enable register gives the enable
# inverted. verdict_t packs valid, crc_err, frame_err, seq, vc and len, so slot
# k's mismatch is bit 21k+19 of the verdict vector.
set enable_register [find_register {^u_regs\.lnk_crc_check_en\$}]
set enable_n [[$enable_register findITerm QN] getNet]

set slots 3
set mismatch_n {}
set count_registers {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set bit [expr {21 * $slot + 19}]
  set verdict [find_register "^u_crc\\.verdict\\\[$bit\\\]\\\$"]
  lappend mismatch_n [[$verdict findITerm QN] getNet]
  lappend count_registers [find_register "^u_seqchk\\.ev_crc_err\\\[$slot\\\]\\\$"]
}

# Acceptance gates
# Each slot's gate reads the inverted mismatch and the inverted enable, an
# OA21 or OAI21 giving the packet's verdict (good or bad).
set accept_pins {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set found {}
  foreach load [loads_of $enable_n] {
    set gate [$load getInst]
    if {![regexp {^OAI?21} [master_of $gate]]} continue
    foreach pin [loads_of [lindex $mismatch_n $slot]] {
      if {[$pin getInst] eq $gate} {
        lappend found $load
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 82 "slot $slot: [llength $found] gates read both the enable and the mismatch, one expected"
  }
  lappend accept_pins [lindex $found 0]
  utl::info FLW 83 "slot $slot acceptance: [pin_name [lindex $found 0]] ([master_of [[lindex $found 0] getInst]])"
}
set other_loads [expr {[llength [loads_of $enable_n]] - $slots}]

# Count gates
# The AND at each count register's D takes the mismatch either from an
# inverter of the verdict's QN (kind inverter) or from a NOR2 of that QN and
# another term (kind nor). Either gate must feed the AND alone.
set count_jobs {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set register [lindex $count_registers $slot]
  set and_gate [[driver_of [[$register findITerm D] getNet]] getInst]
  if {![string match AND* [master_of $and_gate]]} {
    utl::error FLW 84 "[plain_name $register]: D is driven by [master_of $and_gate], an AND was expected"
  }
  set job {}
  foreach pin [$and_gate getITerms] {
    if {![$pin isInputSignal]} continue
    set net [$pin getNet]
    set source [[driver_of $net] getInst]
    if {[llength [loads_of $net]] != 1} continue
    set mismatch_pin [$source findITerm A]
    if {[string match INV* [master_of $source]] && [$mismatch_pin getNet] eq [lindex $mismatch_n $slot]} {
      set job [list inverter $source $net]
    }
    if {[string match NOR2* [master_of $source]] && [[$source findITerm B] getNet] eq [lindex $mismatch_n $slot]} {
      set job [list nor $source [$source findITerm B]]
    }
  }
  if {[lindex $job 0] ne [lindex $planned_kinds $slot]} {
    utl::error FLW 85 "slot $slot: the count takes the mismatch through '[lindex $job 0]', the plan expects [lindex $planned_kinds $slot]"
  }
  lappend count_jobs $job
  utl::info FLW 86 "slot $slot count: [lindex $job 0] [plain_name [lindex $job 1]] ([master_of [lindex $job 1]]) into [plain_name $and_gate]"
}

# Spare group
# The group nearest the changed gates must be the plan's and still hold every
# cell with its inputs on the group's tie and its output open.
set touched [concat [lmap pin $accept_pins {$pin getInst}] [lmap job $count_jobs {lindex $job 1}] [list $enable_register]]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
    dict lappend groups $group $inst
  }
}
set best {}
set best_distance inf
dict for {group cells} $groups {
  set total 0.0
  foreach inst $touched {
    set total [expr {$total + [distance $inst [lindex $cells 0]]}]
  }
  if {$total / [llength $touched] < $best_distance} {
    set best $group
    set best_distance [expr {$total / [llength $touched]}]
  }
}
if {$best ne $::planned_group} {
  utl::error FLW 87 "the nearest spare group is $best, the plan uses $::planned_group"
}
set tie_net [$block findNet spare_${::planned_group}_tielo]
proc spare {kind {index 0}} {
  set tie_net [[ord::get_db_block] findNet spare_${::planned_group}_tielo]
  set inst [[ord::get_db_block] findInst spare_${::planned_group}_${kind}_$index]
  if {$inst eq "NULL"} {
    utl::error FLW 88 "spare_${::planned_group}_${kind}_$index is missing"
  }
  foreach iterm [$inst getITerms] {
    set signal [[$iterm getMTerm] getSigType]
    if {$signal in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 89 "[pin_name $iterm] is connected, the spare is in use"
    }
    if {![$iterm isOutputSignal] && [$iterm getNet] ne $tie_net} {
      utl::error FLW 89 "[pin_name $iterm] is not on the group's tie"
    }
  }
  $inst setDoNotTouch 0
  return $inst
}
foreach inst $touched {
  utl::info FLW 90 [format "%s is %.1f um from group %s" [plain_name $inst] [distance $inst [lindex [dict get $groups $::planned_group] 0]] $::planned_group]
}

# Clock leaf
# The spare flop joins the clk_lnk leaf whose buffer is nearest to it.
set flop [spare sdfh 0]
set leaf {}
set leaf_distance inf
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_lnk_root [$net getName]]} continue
  set buffer [[driver_of $net] getInst]
  set length [distance $buffer $flop]
  if {$length < $leaf_distance} {
    set leaf $net
    set leaf_distance $length
  }
}
if {[$leaf getName] ne $planned_leaf} {
  utl::error FLW 91 "the nearest clk_lnk leaf is [$leaf getName], the plan uses $planned_leaf"
}
utl::info FLW 92 [format "%s: %d sinks, its buffer %.1f um from the spare flop" $planned_leaf [llength [loads_of $leaf]] $leaf_distance]

# Edit the connections
proc move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
  utl::info FLW 93 "[pin_name $iterm]: [expr {$old eq "NULL" ? "open" : [plain_name $old]}] -> [plain_name $net]"
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set ::touched_nets {}
$tie_net setDoNotTouch 0
global_route -start_incremental

set enable [new_net eco2_check_en]
set enable_late [new_net eco2_check_en_late]
set judge_n [new_net eco2_judge_en_n]
set edge [new_net eco2_check_edge]

# Enable, one cycle late
# The flop stores the inverted enable, so its QN gives the late value true.
set flop_d [$flop findITerm D]
move [$flop findITerm CLK] $leaf
move $flop_d $enable_n
move [$flop findITerm QN] $enable_late

set inverter [spare inv 0]
move [$inverter findITerm A] $enable_n
move [$inverter findITerm Y] $enable

# Acceptance
set nand [spare nand2]
move [$nand findITerm A] $enable
move [$nand findITerm B] $enable_late
move [$nand findITerm Y] $judge_n
foreach pin $accept_pins {
  move $pin $judge_n
}

# Count gating
# The edge is the XOR of the two enables. A slot of kind inverter swaps its
# inverter for a NOR of the inverted mismatch and the edge (an AOI21 with both
# A pins on the mismatch serves as the second NOR). A slot of kind nor takes
# the OR of the two in place of the inverted mismatch, from an AO22 with its
# pins paired.
set xor [spare xor2]
move [$xor findITerm A] $enable
move [$xor findITerm B] $enable_late
move [$xor findITerm Y] $edge

set nor_cells {nor2 aoi21}
set slot 0
foreach job $count_jobs {
  lassign $job kind source target
  set mismatch [lindex $mismatch_n $slot]
  if {$kind eq "inverter"} {
    set nor_cells [lassign $nor_cells cell_kind]
    set cell [spare $cell_kind]
    set output [$source findITerm Y]
    lappend ::touched_nets $target
    $output disconnect
    utl::info FLW 93 "[pin_name $output]: [plain_name $target] -> open"
    foreach pin [$cell getITerms] {
      if {![$pin isInputSignal]} continue
      move $pin [expr {[string match A* [[$pin getMTerm] getName]] ? $mismatch : $edge}]
    }
    move [$cell findITerm Y] $target
  } else {
    set cell [spare ao22]
    set uncounted [new_net eco2_crc_err_${slot}_n]
    move [$cell findITerm A1] $mismatch
    move [$cell findITerm A2] $mismatch
    move [$cell findITerm B1] $edge
    move [$cell findITerm B2] $edge
    move [$cell findITerm Y] $uncounted
    move $target $uncounted
  }
  incr slot
}
$tie_net setDoNotTouch 1
if {[llength [loads_of $enable_n]] != $other_loads + 2} {
  utl::error FLW 94 "the enable has [llength [loads_of $enable_n]] loads after the edit, [expr {$other_loads + 2}] expected"
}
set touched_nets [lsort -unique $::touched_nets]
orfs_write_db $::env(RESULTS_DIR)/eco2_1_netlist.odb

# Route the touched nets
# A net whose pins changed loses its wires and is routed again; the rest keep
# theirs, though the router may move a neighbour to make room.
foreach net $touched_nets {
  utl::info FLW 95 "rerouted: [plain_name $net]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 96 "[llength $touched_nets] nets rerouted"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco2_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  utl::error FLW 97 "routing violations after ECO 2, see $drc_report"
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antenna.log]
if {$antenna_violations > 0} {
  utl::error FLW 98 "$antenna_violations antenna violations after ECO 2"
}
orfs_write_db $::env(RESULTS_DIR)/eco2_2_route.odb

# Timing of the new paths, at the flow's extraction
# No cell may be added, so a miss stops the stage for the plan to be redone.
source [file join [file dirname [file normalize [info script]]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco2.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco2.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 99 [format "worst setup slack %.1f, worst hold slack %.1f (flow extraction)" $setup $hold]
foreach net [list $enable $enable_late $judge_n $edge] {
  report_checks -through [get_nets [$net getName]] -path_delay max -corner slow -format end
  report_checks -through [get_nets [$net getName]] -path_delay min -corner fast -format end
}
report_checks -through [get_nets [$judge_n getName]] -path_delay max -corner slow -fields {slew cap fanout}
report_checks -to [get_pins [plain_name $flop]/D] -path_delay min -corner fast
if {$setup < 0 || $hold < 0} {
  utl::error FLW 100 "ECO 2 misses timing at the flow's extraction"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
