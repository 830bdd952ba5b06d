# Floorplan and scan check of the placed design

source [file join [file dirname $::env(FOOTPRINT_TCL)] outline.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Open items of this check stand in the sign-off pending list as floorplan_NAME.
# They are still run and printed, but do not fail the check.
set pending {}
set pending_file $::env(PENDING_FILE)
if {[file exists $pending_file]} {
  set in [open $pending_file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^floorplan_(\S+)\s} $line match key]} {
      lappend pending $key
    }
  }
  close $in
}

proc result {name ok detail} {
  upvar failures failures pending pending
  if {$ok} {
    puts "PASS $name: $detail"
  } elseif {[string map {" " _} $name] in $pending} {
    puts "OPEN $name: $detail (listed as pending)"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set die_points [lmap point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  list [microns $x] [microns $y]
}]
set wanted_points {}
foreach {x y} $die_polygon {
  lappend wanted_points [list [expr {double($x)}] [expr {double($y)}]]
}
result outline [expr {[lsort $die_points] eq [lsort $wanted_points]}] "die corners $die_points"

# Utilization
# Cells, taps and macros over the L's core area; fill and decap do not count.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
# The target of 50 to 54% holds for the routed design. Clock trees, hold
# buffers and the last repair grew the used area by a factor of 1.085 from
# placement to routing with the clock gates in, so the placed design is held to
# the target divided by that growth.
set growth 1.085
set low [expr {50.0 / $growth}]
set high [expr {54.0 / $growth}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), placed window %.1f to %.1f%%" \
    $utilization $cell_area $macro_area $core_area $low $high]

# Macros
# R0 has the pins on the west edge, MY on the east edge. Each macro must face
# a partner of its own kind across a channel of 10 to 14 um.
set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {$status in {FIRM LOCKED COVER}}]
  result "macro $name placement" [expr {$on_grid && $fixed && $orient in {R0 MY}}] \
    "$orient $status at ([microns [$box xMin]], [microns [$box yMin]])"
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$other_box yMin] != [$box yMin]} {
      continue
    }
    if {$orient eq "MY"} {
      set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
      set facing [expr {[$other getOrient] eq "R0"}]
    } else {
      set gap [microns [expr {[$box xMin] - [$other_box xMax]}]]
      set facing [expr {[$other getOrient] eq "MY"}]
    }
    if {$facing && $gap >= 10.0 && $gap <= 14.0} {
      set partner "[$other getName] across [format %.2f $gap] um"
    }
  }
  result "macro $name channel" [expr {$partner ne ""}] \
    [expr {$partner eq "" ? "no facing partner" : $partner}]
}

# Data row about 12 um above the south edge and west of centre, header
# macros above it at the west edge, channel 3's macro against the west edge.
set data_low inf
set data_high 0
set data_west inf
set data_east 0
set header_low inf
set header_east 0
set channel3 ""
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set data_low [expr {min($data_low, [microns [$box yMin]])}]
    set data_high [expr {max($data_high, [microns [$box yMax]])}]
    set data_west [expr {min($data_west, [microns [$box xMin]])}]
    set data_east [expr {max($data_east, [microns [$box xMax]])}]
  } else {
    set header_low [expr {min($header_low, [microns [$box yMin]])}]
    set header_east [expr {max($header_east, [microns [$box xMax]])}]
    if {[regexp {^u_hdrq.*3\D*$} [$inst getName]]} {
      set channel3 $inst
    }
  }
}
set data_centre [expr {($data_west + $data_east) / 2.0}]
result "data row" [expr {[llength $macros] == 12 && $data_low >= 10.0 && $data_low <= 14.0
  && $data_centre < $die_width / 2.0}] \
  [format "%d macros, data row from %.2f um, centre x %.2f um" [llength $macros] $data_low $data_centre]
result "header macros" [expr {$header_low > $data_high && $header_east < $die_width / 4.0}] \
  [format "lowest at %.2f um, east edge at %.2f um" $header_low $header_east]
set channel3_west [expr {$channel3 eq "" ? inf : [microns [[$channel3 getBBox] xMin]]}]
result "channel 3 header" [expr {$channel3_west <= $core_x0 + 0.01}] \
  [expr {$channel3 eq "" ? "not found" : "[$channel3 getName] at x $channel3_west um"}]

# Keep-outs
# No row and no cell may come within the halo of a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepouts} {
  foreach area $keepouts {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set bad_rows [llength [lmap row [$block getRows] {
  if {![overlaps [$row getBBox] $keepouts]} continue
  set row
}]]
set bad_cells [lmap inst $cells {
  if {![overlaps [$inst getBBox] $keepouts]} continue
  $inst getName
}]
result keep-outs [expr {$bad_rows == 0 && [llength $bad_cells] == 0}] \
  "$bad_rows rows and [llength $bad_cells] cells within $macro_halo um of a macro [lrange $bad_cells 0 4]"

# Pin sides
proc pin_edge {bterm} {
  upvar dbu dbu notch_x notch_x notch_y notch_y die_width die_width die_height die_height
  set box [lindex [$bterm getBPins] 0]
  if {$box eq "" || [$box getPlacementStatus] eq "NONE"} {
    return unplaced
  }
  set box [$box getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$y0 == 0} { return south }
  if {$x0 == 0} { return west }
  if {$y1 == $die_height} { return north }
  if {$x1 == $die_width} { return east }
  if {abs($x1 - $notch_x) <= 0.1 && $y0 >= $notch_y} { return notch }
  if {abs($y1 - $notch_y) <= 0.1 && $x0 >= $notch_x} { return notch }
  return inside
}
set pin_rules {
  {phy_* notch} {lnk_sync notch} {rst_lnk_n notch} {clk_lnk notch}
  {tx_* north}
  {dram_* south} {rst_mem_n south}
  {fab_* west} {rst_fab_n west} {ring_* west} {clk_ring west} {rst_ring_n west}
  {test_mode west} {scan_* west}
}
set misplaced {}
set unruled {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach rule $pin_rules {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  if {$wanted eq ""} {
    lappend unruled $name
  } elseif {[pin_edge $bterm] ne $wanted} {
    lappend misplaced "$name on [pin_edge $bterm]"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0 && [llength $unruled] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4], [llength $unruled] without a rule [lrange $unruled 0 4]"

# The clock and sync enter within 3 um of the notch's inner corner, and the
# transmit outputs within 20 um west of the notch.
proc pin_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set corner_distances {}
foreach name {clk_lnk lnk_sync} {
  lassign [pin_centre $block $name] x y
  lappend corner_distances [expr {hypot([microns $x] - $notch_x, [microns $y] - $notch_y)}]
}
result "clock entry" [expr {[tcl::mathfunc::max {*}$corner_distances] <= 3.0}] \
  "clk_lnk and lnk_sync at [lmap distance $corner_distances {format %.2f $distance}] um from the inner corner"
set tx_west inf
foreach bterm [$block getBTerms] {
  if {[string match tx_* [$bterm getName]]} {
    set tx_west [expr {min($tx_west, [microns [lindex [pin_centre $block [$bterm getName]] 0]])}]
  }
}
result "transmit outputs" [expr {$tx_west >= $notch_x - 20.0}] "westmost at x $tx_west um"

# Routing layers
# Signals and the grid use M1 to M7, and the supply pins are the M7 straps.
set layer_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set high_shapes 0
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if {"M8" in $layers || "M9" in $layers} {
        incr high_shapes
      }
    }
  }
}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {$layer ni {M2 M3 M4 M5 M6 M7}} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result "routing layers" [expr {$layer_ok && $high_shapes == 0 && [llength $high_pins] == 0
  && $supply_layers eq "M7"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high_shapes supply shapes on M8 or M9, supply pins on $supply_layers, [llength $high_pins] signal pins off M2 to M7"

# Scan chains
# Each chain is traced from scan_in to scan_out. From every net the trace
# looks for the next scan input (SI of a scan flop, D of a lockup latch),
# first on the net itself and then behind buffers and inverters, which repair
# may have put on the way.
proc scan_hop {net out_net visited} {
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set found {}
    set next_level {}
    foreach current $level {
      if {$current eq $out_net} {
        return {end {}}
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
          if {![dict exists $visited [$inst getName]]} {
            lappend found $iterm
          }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_level [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found] == 1} {
      return [list next [lindex $found 0]]
    }
    if {[llength $found] > 1} {
      return [list fault "[llength $found] scan inputs"]
    }
    set level $next_level
  }
  return {fault "no scan input"}
}

proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return "broken after $flops flops at an open pin"
    }
    lassign [scan_hop $net $out_net $visited] kind hop
    if {$kind eq "end"} {
      return $flops
    }
    if {$kind eq "fault"} {
      return "broken after $flops flops at net [$net getName]: $hop"
    }
    set inst [$hop getInst]
    dict set visited [$inst getName] 1
    if {[[$hop getMTerm] getName] eq "SI"} {
      incr flops
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set lengths {}
set broken {}
for {set index 0} {$index < 8} {incr index} {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    lappend broken "chain $index has no ports"
    continue
  }
  set length [trace_chain $block $index]
  if {[string is integer -strict $length] && $length > 0} {
    lappend lengths $length
  } else {
    lappend broken "chain $index: $length"
  }
}
# Spare flops, whose inputs all sit on tie cells' nets, stay out of the chains.
proc tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [[$other getInst] getMaster]
      }
    }
    if {[llength $drivers] != 1 || ![string match TIE* [[lindex $drivers 0] getName]]} {
      return 0
    }
  }
  return 1
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [tied_spare $inst]} {
    incr spare_flops
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
set chained [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
result "scan chains" [expr {[llength $broken] == 0 && $chained == $scan_flops && $plain_flops == 0}] \
  "lengths {$lengths}, $chained of $scan_flops scan flops chained, $plain_flops flops without scan, $spare_flops tied spares left out [lrange $broken 0 2]"
if {[llength $lengths] == 8} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result "scan balance" [expr {$longest <= 1.05 * $shortest}] "chains of $shortest to $longest flops, within 5%"
}

puts "floorplan check: $failures failed"
if {$failures > 0} {
  exit 1
}
