# Spare cells for metal-only changes, sourced after global placement

if {![info exists spare_pitch]} { set spare_pitch 30.0 }
if {![info exists spare_reach]} { set spare_reach 22.0 }
if {![info exists spare_dense_reach]} { set spare_dense_reach 15.0 }
if {![info exists spare_dense_units]} {
  set spare_dense_units {seqchk u_seqchk ring u_ring regs u_regs tokens u_tokens memdisp u_memdisp fabdisp u_fabdisp}
}
if {![info exists spare_macro_clearance]} { set spare_macro_clearance 1.5 }

# Group mix
# Logic is RVT like most of the netlist, the ties LVT like the flow's own.
# The flops are the design's scan flop, whose SE and SI tie low as well.
set spare_mix {
  inv    INVx1_ASAP7_75t_R   2
  buf    BUFx2_ASAP7_75t_R   1
  nand2  NAND2x1_ASAP7_75t_R 1
  nor2   NOR2x1_ASAP7_75t_R  1
  aoi21  AOI21x1_ASAP7_75t_R 1
  oai21  OAI21x1_ASAP7_75t_R 1
  aoi22  AOI22x1_ASAP7_75t_R 1
  oai22  OAI22x1_ASAP7_75t_R 1
  ao22   AO22x1_ASAP7_75t_R  1
  xor2   XOR2x1_ASAP7_75t_R  1
  sdfh   SDFHx1_ASAP7_75t_R  2
  tiehi  TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_master TIELOx1_ASAP7_75t_L

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Free area: the rows less the macros and a margin around them
set ::spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [expr {double([$box xMin]) / $spare_dbu}] [expr {double([$box yMin]) / $spare_dbu}] \
    [expr {double([$box xMax]) / $spare_dbu}] [expr {double([$box yMax]) / $spare_dbu}] [$row getOrient]]
}
set ::spare_macros {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_macros [list [expr {double([$box xMin]) / $spare_dbu - $spare_macro_clearance}] \
    [expr {double([$box yMin]) / $spare_dbu - $spare_macro_clearance}] \
    [expr {double([$box xMax]) / $spare_dbu + $spare_macro_clearance}] \
    [expr {double([$box yMax]) / $spare_dbu + $spare_macro_clearance}]]
}

proc spare_row_at {x y} {
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x <= $x1} {
      return $row
    }
  }
  return {}
}

proc spare_free {x y} {
  if {![llength [spare_row_at $x $y]]} {
    return 0
  }
  foreach macro $::spare_macros {
    lassign $macro x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Nearest free point, searched on rings of 0.5 um steps
proc spare_nearest_free {x y} {
  for {set step 0} {$step <= 40} {incr step} {
    set best {}
    set best_distance inf
    set reach [expr {$step * 0.5}]
    for {set i -$step} {$i <= $step} {incr i} {
      foreach {dx dy} [list [expr {$i * 0.5}] -$reach [expr {$i * 0.5}] $reach -$reach [expr {$i * 0.5}] $reach [expr {$i * 0.5}]] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[spare_free $px $py]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
          }
        }
      }
    }
    if {[llength $best]} {
      return $best
    }
  }
  return {}
}

set ::spare_groups {}
proc spare_add_group {name x y} {
  lappend ::spare_groups [list $name $x $y]
}

proc spare_covered {x y reach} {
  foreach group $::spare_groups {
    lassign $group name gx gy
    if {hypot($x - $gx, $y - $gy) <= $reach} {
      return 1
    }
  }
  return 0
}

# Grid over the core
# A grid point that falls on a macro or its margin goes to the nearest free
# point, and one in the notch is dropped. Free points that the grid leaves
# beyond reach then get groups of their own.
set core [$spare_block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $spare_dbu}]
set core_y0 [expr {double([$core yMin]) / $spare_dbu}]
set core_x1 [expr {double([$core xMax]) / $spare_dbu}]
set core_y1 [expr {double([$core yMax]) / $spare_dbu}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $lines}]
set index 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($line + 0.5) * $step_y}]
    set point [spare_nearest_free $x $y]
    if {![llength $point] || hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $spare_pitch / 3.0} continue
    spare_add_group [format g%02d $index] {*}$point
    incr index
  }
}
for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 2.0}]} {
  for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1} {set x [expr {$x + 2.0}]} {
    if {![spare_free $x $y] || [spare_covered $x $y $spare_reach]} continue
    spare_add_group [format g%02d $index] $x $y
    incr index
  }
}
set spare_grid_groups [llength $::spare_groups]

# Dense units
# Each register of these units gets a group within the shorter reach. A
# register beyond it gets a group at the mean of its unit's registers within
# that reach, so one group serves a cluster.
foreach {label prefix} $spare_dense_units {
  set registers {}
  foreach inst [$spare_block getInsts] {
    if {![string match "${prefix}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
  }
  if {![llength $registers]} {
    utl::error FLW 70 "spares: no registers under $prefix"
  }
  set count 0
  foreach register [lsort -real -index 1 [lsort -real -index 0 $registers]] {
    lassign $register x y
    if {[spare_covered $x $y $spare_dense_reach]} continue
    set sum_x 0.0
    set sum_y 0.0
    set near 0
    foreach other $registers {
      lassign $other ox oy
      if {hypot($ox - $x, $oy - $y) <= $spare_dense_reach / 2.0} {
        set sum_x [expr {$sum_x + $ox}]
        set sum_y [expr {$sum_y + $oy}]
        incr near
      }
    }
    set point [spare_nearest_free [expr {$sum_x / $near}] [expr {$sum_y / $near}]]
    if {![llength $point] || hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $spare_dense_reach} {
      set point [spare_nearest_free $x $y]
    }
    spare_add_group $label$count {*}$point
    incr count
  }
}

# Cells
# Each group's cells go side by side on two rows at its point, and detailed
# placement finds them free sites. Every input ties to the group's low tie
# cell and every output stays open. Logic and ties are dont_touch so that
# repair leaves them as they are. The flops stay free, because a dont_touch
# register stops the clock tree builder.
set spare_db [ord::get_db]
set spare_cells 0
set spare_area 0.0
foreach group $::spare_groups {
  lassign $group name x y
  set cells {}
  set tie_master [$spare_db findMaster $spare_tie_master]
  if {$tie_master eq "NULL"} {
    utl::error FLW 71 "spares: no master $spare_tie_master"
  }
  set tie [odb::dbInst_create $spare_block $tie_master spare_${name}_tielo_0]
  set tie_net [odb::dbNet_create $spare_block spare_${name}_tielo]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  lappend cells $tie
  foreach {kind master_name count} $spare_mix {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 71 "spares: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $spare_block $master spare_${name}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $tie_net
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $tie_net setDoNotTouch 1

  set total_width 0
  foreach inst $cells {
    incr total_width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$total_width / 2}]
  set start_x [expr {round($x * $spare_dbu - $row_width / 2)}]
  set row [spare_row_at $x $y]
  set row_y [expr {round([lindex $row 1] * $spare_dbu)}]
  set orient [lindex $row 4]
  set cursor $start_x
  set placed_width 0
  set second_row 0
  foreach inst $cells {
    if {!$second_row && $placed_width >= $row_width && $row_y > [$core yMin] + 300} {
      set row_y [expr {$row_y - 270}]
      set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
      set cursor $start_x
      set second_row 1
    }
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    incr cursor $width
    set placed_width [expr {$placed_width + $width}]
    incr spare_cells
    set spare_area [expr {$spare_area + double($width) * [[$inst getMaster] getHeight] / $spare_dbu / $spare_dbu}]
  }
}
utl::info FLW 72 [format "spares: %d groups (%d on the grid, %d in dense units), %d cells, %.1f um2" \
  [llength $::spare_groups] $spare_grid_groups [expr {[llength $::spare_groups] - $spare_grid_groups}] $spare_cells $spare_area]
