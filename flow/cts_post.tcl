# Macro clock pins, divided trees, tree balance and timing repair, after the clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_trees.tcl]

# Macro clock pins
# Each macro clock pin gets a buffer of its own beside it, driven from the
# input net of the nearest leaf cell of its clock's tree, so the macro is
# clocked at the same level as the registers around it. A macro clock pin
# loads its buffer with 25 fF, twice a leaf's usual load, so the buffer is a
# strong one. A leaf-sized cell on both pins of a data macro clocked it about
# 40 ps after the clk_lnk registers that write it, the worst launch-to-capture
# skew of the design.
set macro_buffer_cell BUFx16f_ASAP7_75t_R
set leaves [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry macro_name pin net_name
  if {![dict exists $leaves $net_name]} {
    set cells {}
    foreach pair [tree_cells [$block findNet $net_name]] {
      lassign $pair inst leaf
      if {$leaf} {
        lappend cells $inst
      }
    }
    if {![llength $cells]} {
      utl::error FLW 30 "no leaf cells in the tree of $net_name"
    }
    dict set leaves $net_name $cells
  }
  set macro [$block findInst $macro_name]
  set pin_box [[$macro findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set distance inf
  foreach leaf [dict get $leaves $net_name] {
    lassign [$leaf getLocation] x y
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$reach < $distance} {
      set distance $reach
      set nearest $leaf
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer_cell] ${macro_name}_${pin}_buffer]
  set output [odb::dbNet_create $block ${macro_name}_$pin]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  [$macro findITerm $pin] connect $output

  # Beside the pin edge, outside the keep-out; legalized below
  set macro_box [$macro getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  $buffer setLocation [expr {$edge + $side * round(2.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 31 "$macro_name $pin on $net_name, beside [$nearest getName] ([format %.1f [expr {$distance / double($dbu)}]] um away)"
}

# Divided trees
# The divided trees are SLVT, like the dividers and muxes, because they start
# about 100 ps after the clk_lnk tree and must land in the same window.
set swapped 0
foreach net_name {clk_mem_root clk_fab_root} {
  foreach pair [tree_cells [$block findNet $net_name]] {
    lassign $pair inst leaf
    set name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $name _SL fast_name]} continue
    $inst swapMaster [[ord::get_db] findMaster $fast_name]
    incr swapped
  }
}
utl::info FLW 32 "$swapped divided tree cells made SLVT"

detailed_placement

# Tree balance
# Every sink of the three ratio trees should see the clock 275 to 325 ps after
# the pin at the slow corner, without derates. The divided trees start about
# 100 ps late behind the dividers, so the earlier trees get delay cells ahead
# of their root buffers until their mean arrival meets the latest tree's, or
# the window's middle. clk_ring's tree joins them for shift mode.

# One more delay cell ahead of a root buffer, beside it
proc delay_root {root_name cell index} {
  set block [ord::get_db_block]
  set root [$block findInst ${root_name}_buffer]
  set input [[$root findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${root_name}_delay_${index}_buffer]
  set output [odb::dbNet_create $block ${root_name}_delay_$index]
  $output setSigType CLOCK
  [$root findITerm A] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$root findITerm A] connect $output
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}

# The placement estimate and extraction after routing differ by tens of ps at
# a tree's mean arrival, and in a session that has made estimates, extraction
# still gives the estimate's figures. So a fresh session routes a copy of the
# design and reports each tree's mean arrival from its extracted SPEF.
# The delay cells sit at the entry on short wires, where the estimate holds
# to about 1.5 ps a cell, so they are counted by the estimate, and a second
# trial adds what that count missed.
proc trial_run {} {
  upvar flow_dir flow_dir
  write_db $::env(RESULTS_DIR)/4_trial.odb
  write_sdc $::env(RESULTS_DIR)/4_trial.sdc
  set trial [exec [info nameofexecutable] -exit -no_splash -threads $::env(NUM_CORES) \
    [file join $flow_dir tree_trial.tcl] 2>@1]
  file delete $::env(RESULTS_DIR)/4_trial.odb $::env(RESULTS_DIR)/4_trial.sdc
  return $trial
}

proc trial_means {trees} {
  set trial [uplevel trial_run]
  set means {}
  foreach {root clock} $trees {
    if {![regexp "tree $root mean (\\S+)" $trial -> mean]} {
      utl::error FLW 36 "the trial routing reported no arrival for $root"
    }
    dict set means $root $mean
    utl::info FLW 34 "tree $root: mean arrival [format %.1f $mean] ps at the slow corner, routed"
  }
  if {[regexp {gated registers (\S+) to (\S+)} $trial -> early late]} {
    utl::info FLW 41 "gated registers: gates' means [format %.1f $early] to [format %.1f $late] ps, routed"
  }
  return $means
}

set trees {clk_lnk_root clk_lnk clk_gate_root clk_lnk clk_mem_root clk_mem clk_fab_root clk_fab clk_ring_root clk_ring}
set target 300.0
set kept {}
set delay_cells [dict create]
foreach trial {first second} {
  set routed [trial_means $trees]
  if {$trial eq "first"} {
    set target [tcl::mathfunc::max $target {*}[dict values $routed]]
  }
  estimate_parasitics -placement
  unset_timing_derate
  foreach {root clock} $trees {
    set root_pin ${root}_buffer/A
    set start [arrival $root_pin $clock]
    set mean [dict get $routed $root]
    dict incr delay_cells $root 0
    while {[dict get $delay_cells $root] < 24 && $target - $mean > 7.0} {
      lappend kept {*}[delay_root $root BUFx2_ASAP7_75t_SL [dict get $delay_cells $root]]
      dict incr delay_cells $root
      estimate_parasitics -placement
      set mean [expr {[dict get $routed $root] + [arrival $root_pin $clock] - $start}]
    }
    utl::info FLW 35 "tree $root: [dict get $delay_cells $root] delay cells, mean arrival [format %.1f $mean] ps against [format %.1f $target]"
  }
  detailed_placement
}
foreach {root clock} $trees {
  lappend kept [$block findInst ${root}_buffer] [[[$block findInst ${root}_buffer] findITerm A] getNet]
}

# Gate balance
# The gates' tree meets the others by its gate at nine tenths of the range,
# since the trees below the gates differ: a gate with eight flops has no
# buffer level below it and runs about 30 ps early, while a few large ones run
# late. Each gate whose registers come more than 5 ps before clk_lnk's mean
# then gets delay cells ahead of its clock pin, and each one more than 12 ps
# after it takes its clock from one level up the gates' tree. Only the few
# outliers above that band may move: moving 42 gates up at once slowed the
# whole tree by 50 ps, since the upper nets are long. The gate's own cell
# gives its registers' early and late arrivals about 18 ps apart, which the
# skew between a late and an early register counts in full, so the band is
# kept narrow. The sign-off counts about 2 uW for each delay cell, so a gate
# that is far off (an entry's tags, about 80 ps) gets the kit's small hold
# buffers, about 35 ps each for a third of that power, and BUFx2 cells only
# for the last steps.
set ::gate_serial 0
set ::gate_delay_cells {}
proc delay_gate {gate cell} {
  global gate_serial
  set block [ord::get_db_block]
  set pin [$gate findITerm CLK]
  set input [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_gate_delay_${gate_serial}_buffer]
  set output [odb::dbNet_create $block clk_gate_delay_$gate_serial]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::gate_delay_cells $buffer $output
  incr gate_serial
}

set trial [trial_run]
if {![regexp {tree clk_lnk_root mean (\S+)} $trial -> gate_target]} {
  utl::error FLW 42 "the trial routing reported no arrival for clk_lnk_root"
}
estimate_parasitics -placement
unset_timing_derate
set delayed 0
set lifted 0
foreach {line name mean} [regexp -all -inline {gate (\S+) mean (\S+)} $trial] {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 43 "no clock gate $name"
  }
  set offset [expr {$mean - $gate_target}]
  if {$offset < -5.0} {
    set start [arrival $name/CLK clk_lnk]
    set cells 0
    set missing [expr {-$offset - 2.0}]
    while {$cells < 6 && $missing > 0.0} {
      delay_gate $gate [expr {$missing >= 35.0 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_SL"}]
      incr cells
      estimate_parasitics -placement
      set missing [expr {-$offset - 2.0 - ([arrival $name/CLK clk_lnk] - $start)}]
    }
    incr delayed
  } elseif {$offset > 12.0} {
    set pin [$gate findITerm CLK]
    set left [$pin getNet]
    set driver [driver_inst $left]
    if {![is_tree_cell $driver]} continue
    set above [[$driver findITerm A] getNet]
    if {$above eq [$block findNet clk_gate_root]} continue
    $pin disconnect
    $pin connect $above
    if {[llength [$left getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $left
    }
    incr lifted
  }
}
lappend kept {*}$::gate_delay_cells
utl::info FLW 44 "gates against clk_lnk's mean of [format %.1f $gate_target] ps: $delayed early ones delayed, $lifted late ones moved up a level"
detailed_placement
set trial [trial_run]
if {[regexp {gated registers (\S+) to (\S+)} $trial -> early late]} {
  utl::info FLW 41 "gated registers: gates' means [format %.1f $early] to [format %.1f $late] ps, routed"
}

# The entry, the roots and the delay cells stay as built from here on.
lappend kept [[$block findBTerm clk_lnk] getNet] [$block findNet clk_mem] [$block findNet clk_fab]
foreach object $kept {
  $object setDoNotTouch 1
}

source [file join $flow_dir shift_mode.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

source [file join $flow_dir stage_report.tcl]
report_stage cts
