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
# skew of the design. BUFx12f gives the same delay into 25 fF as BUFx16f
# (38 ps at the slow corner) for a fifth less internal energy: with BUFx16f
# the 24 buffers drew 0.27 mW of the clock group in r021.
set macro_buffer_cell BUFx12f_ASAP7_75t_R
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

  # Beside the leaf, legalized below. Placed beside the pin, the buffer took
  # its input over the wire from the leaf's net, up to 38 um, and the macros
  # came 20 ps after the registers of their tree (r030: clk_mem registers from
  # 291 ps, the macros up to 338 ps at the slow corner). The strong buffer
  # drives that wire better than the leaf's net does.
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x [expr {$leaf_y + [[$nearest getMaster] getHeight]}]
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
    utl::info FLW 41 "gated registers: gates' middles [format %.1f $early] to [format %.1f $late] ps, routed"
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
    # The gates' tree follows the others and does not set their target.
    set target [tcl::mathfunc::max $target {*}[dict values [dict remove $routed clk_gate_root]]]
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
# The trees below the gates differ: a gate with eight flops has a single
# buffer below it, and one with 64 spread over 100 um has a long net after
# it. So the gates' tree meets the others by its latest gate, taken at the
# middle of that gate's registers, and every other gate is then balanced on
# its own in a second routed trial: one whose registers' middle comes more
# than 5 ps before the middle of clk_lnk's own registers gets delay cells,
# until it is within 8 ps of it, and one more than 12 ps after it takes its
# clock from one level up the gates' tree. The skew limit takes the latest
# register against the earliest, gated or not, so each gate is centred on
# the window of the ungated registers rather than on their mean: in a trial
# that centred the gates' means 2 ps early, the latest ring registers came
# 20 ps after clk_lnk's mean and the skew with derates missed by 2 ps.
# A delay cell ahead of a gate switches at the full clock rate. In r021 86
# BUFx2 cells there drew 0.19 mW of the clock group (2.2 uW each for about
# 17 ps). Behind the gate a delay cell switches only while the gate is open:
# at the workload the ring's and headers' gates are open in under 5% of the
# cycles, the packer's in 42%. So where a gate drives a single tree cell, its
# delay cells go between the two; a gate that drives its registers directly
# (an entry's tags) gets them ahead of its clock pin, as the slow edge of a
# delay cell would reach its registers. The gate's clock then comes earlier
# against its registers, which costs the enable's setup what the delay cells
# add (r021: the worst enable had 163 ps at the slow corner). Each step takes
# the kit's hold buffers, from the slowest that fits the missing delay, which
# give 20 to 90 ps for 0.7 to 1 uW at full rate, and a BUFx2 only where less
# than the fastest of them is missing. The delay is measured at a register
# below the gate, so that a slow edge into the gate or into its tree counts.
set ::gate_serial 0
set ::gate_delay_cells {}
set ::gate_delay_sides [dict create ahead 0 behind 0]
proc delay_pin {pin near cell} {
  global gate_serial
  set block [ord::get_db_block]
  set input [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_gate_delay_${gate_serial}_buffer]
  set output [odb::dbNet_create $block clk_gate_delay_$gate_serial]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::gate_delay_cells $buffer $output
  incr gate_serial
  return $buffer
}

# Where a gate's delay cells go: ahead of the single tree cell that the gate
# drives, or else ahead of the gate's clock pin
proc gate_delay_pin {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_tree_cell [[lindex $loads 0] getInst]]} {
    return [lindex $loads 0]
  }
  return [$gate findITerm CLK]
}

# A register below a gate, as a pin name
proc gate_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set found [gate_register [output_net $inst]]
      if {$found ne ""} {
        return $found
      }
    } elseif {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Delay cells for the gates, slowest first, with their delay at the slow
# corner for a 20 ps input edge into 1.5 fF, from the kit's Liberty.
set ::gate_delay_ladder {
  {HB4xp67_ASAP7_75t_R 88.8} {HB3xp67_ASAP7_75t_R 70.9} {HB2xp67_ASAP7_75t_R 54.6}
  {HB1xp67_ASAP7_75t_R 39.7} {HB1xp67_ASAP7_75t_L 31.0} {HB1xp67_ASAP7_75t_SL 25.6}
  {BUFx2_ASAP7_75t_SL 19.6}
}

# The slowest cell of the ladder within 8 ps over the missing delay, or the
# fastest one
proc fitting_delay {missing} {
  foreach step $::gate_delay_ladder {
    lassign $step cell delay
    if {$delay <= $missing + 8.0} {
      return $cell
    }
  }
  return [lindex $::gate_delay_ladder end 0]
}

# The clock's arrival at a pin, slow corner, without derates
proc pin_arrival {pin} {
  set time [arrival $pin clk_lnk]
  if {$time eq ""} {
    utl::error FLW 45 "no clk_lnk arrival at $pin"
  }
  return $time
}

set trial [trial_run]
if {![regexp {range clk_lnk_root (\S+) (\S+)} $trial -> lnk_early lnk_late]} {
  utl::error FLW 42 "the trial routing reported no arrival for clk_lnk_root"
}
# The delay steps land a gate 8 ps early to 12 ps late, and a late gate's
# registers set clk_lnk's insertion (in r029 a staging ring register, 346 ps
# with derates against 350). So the gates aim 4 ps before the middle.
set gate_target [expr {($lnk_early + $lnk_late) / 2.0 - 4.0}]
estimate_parasitics -placement
unset_timing_derate
set delayed 0
set lifted 0
set gate_lines [regexp -all -inline {gate (\S+) mean \S+ range (\S+) (\S+)} $trial]
if {![llength $gate_lines]} {
  utl::error FLW 49 "the trial routing reported no clock gate"
}
foreach {line name early late} $gate_lines {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 43 "no clock gate $name"
  }
  set offset [expr {($early + $late) / 2.0 - $gate_target}]
  if {$offset < -5.0} {
    set pin [gate_delay_pin $gate]
    dict incr ::gate_delay_sides [expr {[$pin getInst] eq $gate ? "ahead" : "behind"}]
    set probe [gate_register [[$gate findITerm GCLK] getNet]]
    if {$probe eq ""} {
      utl::error FLW 47 "no register below clock gate $name"
    }
    set start [pin_arrival $probe]
    set cells 0
    set missing [expr {-$offset}]
    while {$cells < 6 && $missing > 8.0} {
      set choice [lsearch -exact -index 0 $::gate_delay_ladder [fitting_delay $missing]]
      set before [pin_arrival $probe]
      set buffer [delay_pin $pin $gate [lindex $::gate_delay_ladder $choice 0]]
      estimate_parasitics -placement
      # A step that overshoots by more than 8 ps takes the next faster cell.
      while {[pin_arrival $probe] - $before > $missing + 8.0 && $choice < [llength $::gate_delay_ladder] - 1} {
        incr choice
        $buffer swapMaster [[ord::get_db] findMaster [lindex $::gate_delay_ladder $choice 0]]
        estimate_parasitics -placement
      }
      incr cells
      set missing [expr {-$offset - ([pin_arrival $probe] - $start)}]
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
set used [dict create]
foreach {buffer output} $::gate_delay_cells {
  dict incr used [[$buffer getMaster] getName]
}
utl::info FLW 46 "gates' delay cells: [expr {[llength $::gate_delay_cells] / 2}] ([join [lmap {cell count} $used {string cat "$count $cell"}] {, }]), for [dict get $::gate_delay_sides behind] gates behind them and [dict get $::gate_delay_sides ahead] ahead"
utl::info FLW 44 "gates against 4 ps before the middle of clk_lnk's registers, [format %.1f $gate_target] ps: $delayed early ones delayed, $lifted late ones moved up a level"
detailed_placement
set trial [trial_run]
if {[regexp {gated registers (\S+) to (\S+)} $trial -> early late]} {
  utl::info FLW 41 "gated registers: gates' middles [format %.1f $early] to [format %.1f $late] ps, routed"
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
