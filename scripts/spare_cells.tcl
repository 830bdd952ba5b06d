# Spare cell groups: ties, open outputs, mix and reach

proc fail {message} {
  puts "spare cells: $message"
  puts FAIL
  exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  fail "no readable database in CHECK_DEF"
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  fail "cannot read $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(CHECK_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

# Spares that an ECO has put to use
# SPARE_USED names a file that lists them, one a line. They must be in use,
# and they leave their groups' mix and reach.
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {[catch {open $::env(SPARE_USED)} channel]} {
    fail "cannot read $::env(SPARE_USED)"
  }
  foreach line [split [read $channel] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend used $line
    }
  }
  close $channel
  if {![llength $used]} {
    fail "$::env(SPARE_USED) lists no spare"
  }
}

# Rule
# Every point of the rows outside the macros lies within reach of a complete
# group, and every register of the units where changes are likeliest within
# the dense reach. A group's place is the mean of its cells' centres.
set reach 25.0
set dense_reach 18.0
set dense_units {u_seqchk u_ring u_regs u_tokens u_memdisp u_fabdisp}
set group_spread 10.0

# Mix of a group: kind, master pattern, count
set mix {
  tielo {^TIELOx}  1
  tiehi {^TIEHIx}  1
  inv   {^INVx}    2
  buf   {^BUFx}    1
  nand2 {^NAND2x}  1
  nor2  {^NOR2x}   1
  aoi21 {^AOI21x}  1
  oai21 {^OAI21x}  1
  aoi22 {^AOI22x}  1
  oai22 {^OAI22x}  1
  ao22  {^AO22x}   1
  xor2  {^XOR2x}   1
  sdfh  {^SDFHx}   2
}
set patterns [dict create]
foreach {kind pattern count} $mix {
  dict set patterns $kind $pattern
}

proc area_of {master} {
  upvar dbu dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Spare cells by group
set errors {}
set groups [dict create]
set used_cells [dict create]
set spare_area 0.0
set kind_counts [dict create]
set kind_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [$inst getMaster]
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} $name match group kind number]} {
    lappend errors "$name is not named spare_<group>_<kind>_<n>"
    continue
  }
  if {![dict exists $patterns $kind]} {
    lappend errors "$name is of no kind in the mix"
    continue
  }
  if {![regexp [dict get $patterns $kind] [$master getName]]} {
    lappend errors "$name is a [$master getName], not a $kind"
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend errors "$name is not placed"
    continue
  }
  if {$name in $used} {
    dict lappend used_cells $group $inst
    continue
  }
  dict lappend groups $group $inst
  dict incr kind_counts $kind
  dict set kind_masters $kind [$master getName]
  set spare_area [expr {$spare_area + [area_of $master]}]
}
if {![dict size $groups]} {
  fail "no spare_* cells in $::env(CHECK_DEF)"
}

# A used spare drives a net that something reads.
set used_names [lmap inst [concat {*}[dict values $used_cells]] {$inst getName}]
foreach name $used {
  if {$name ni $used_names} {
    lappend errors "$name is listed as used but is no spare cell of the design"
    continue
  }
  set inst [$block findInst $name]
  set driving 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set driving 1
    }
  }
  if {!$driving} {
    lappend errors "$name is listed as used but drives nothing"
  }
}

# Ties and open outputs
# Each input of a spare, clock pins included, must sit on a net driven by a
# tie cell alone. Only a group's low tie may drive a net, and only inputs of
# its own group's spares.
foreach inst [concat {*}[dict values $groups]] {
  set name [$inst getName]
  regexp {^spare_([a-z0-9]+)_} $name match group
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend errors "$name/$pin is not tied"
        continue
      }
      if {[llength [$net getBTerms]]} {
        lappend errors "$name/$pin is on a port's net [$net getName]"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
          lappend drivers [$other getInst]
        }
      }
      if {[llength $drivers] != 1 || ![string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
        set names [lmap driver $drivers { $driver getName }]
        lappend errors "$name/$pin is driven by {$names}, not by a tie cell alone"
      }
    } elseif {$net ne "NULL"} {
      if {![string match spare_${group}_tielo_* $name]} {
        lappend errors "$name/$pin is connected to [$net getName]"
        continue
      }
      foreach other [$net getITerms] {
        set load [[$other getInst] getName]
        if {$load eq $name} continue
        if {![string match spare_${group}_* $load]} {
          lappend errors "$name/$pin drives $load, outside its group"
        }
      }
    }
  }
}

# Mix and place of each group
# A group that an ECO has drawn on is short of the cells it used, and only
# leaves the reach.
set centres [dict create]
dict for {group cells} $groups {
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    regexp {^spare_[a-z0-9]+_([a-z0-9]+)_} [$inst getName] match kind
    dict incr found $kind
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set complete 1
  foreach {kind pattern count} $mix {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have < $count} {
      if {![dict exists $used_cells $group]} {
        lappend errors "group $group has $have $kind of $count"
      }
      set complete 0
    }
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  foreach inst $cells {
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y)}]
    if {$distance > $group_spread} {
      lappend errors [format "group %s: %s is %.1f um from the group's centre, over %.0f" $group [$inst getName] $distance $group_spread]
      set complete 0
    }
  }
  if {$complete} {
    dict set centres $group [list $centre_x $centre_y]
  }
}
if {![dict size $centres]} {
  fail "no complete spare group; [lrange $errors 0 9]"
}

proc nearest {x y} {
  set best inf
  foreach centre [dict values $::centres] {
    lassign $centre cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}

# Reach over the rows
# Points every 1 um along every fourth row, less the macros' boxes
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set rows [$block getRows]
if {![llength $rows]} {
  fail "no rows in $::env(CHECK_DEF)"
}
set row_area 0.0
set points 0
set worst 0.0
set worst_point {}
set far 0
set row_index 0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  if {[incr row_index] % 4} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $dbu / 2}]} {$x < [$box xMax]} {incr x $dbu} {
    set inside 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    incr points
    set distance [nearest [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$distance > $worst} {
      set worst $distance
      set worst_point [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$distance > $reach} {
      incr far
    }
  }
}
if {!$points} {
  fail "no free row points in $::env(CHECK_DEF)"
}
if {$far} {
  lappend errors [format "%d of %d row points are beyond %.0f um of a complete group, the farthest %.1f um at (%s)" \
    $far $points $reach $worst $worst_point]
}

# Reach in the dense units
set dense_rows {}
foreach unit $dense_units {
  set registers 0
  set unit_worst 0.0
  set unit_worst_name ""
  set unit_far 0
  foreach inst [$block getInsts] {
    if {![string match "${unit}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    incr registers
    set box [$inst getBBox]
    set distance [nearest [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$distance > $unit_worst} {
      set unit_worst $distance
      set unit_worst_name [$inst getName]
    }
    if {$distance > $dense_reach} {
      incr unit_far
    }
  }
  if {!$registers} {
    lappend errors "no registers under $unit"
    continue
  }
  if {$unit_far} {
    lappend errors [format "%s: %d of %d registers beyond %.0f um of a complete group, the farthest %.1f um (%s)" \
      $unit $unit_far $registers $dense_reach $unit_worst $unit_worst_name]
  }
  lappend dense_rows [format "%-10s %9d %10.1f" $unit $registers $unit_worst]
}

# Report
set cells [tcl::mathop::+ {*}[dict values $kind_counts]]
puts "spare cells in $::env(CHECK_DEF)"
puts [format "%-6s %-22s %6s" kind master cells]
foreach {kind pattern count} $mix {
  set have [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
  set master [expr {[dict exists $kind_masters $kind] ? [dict get $kind_masters $kind] : "-"}]
  puts [format "%-6s %-22s %6d" $kind $master $have]
}
puts [format "groups %d, complete %d, cells %d, area %.1f um2" [dict size $groups] [dict size $centres] $cells $spare_area]
if {[llength $used]} {
  puts "used by ECOs: [llength $used_names] cells in [dict size $used_cells] group(s), [join [lsort $used_names] {, }]"
  set incomplete [lsort [lmap group [dict keys $groups] {expr {[dict exists $centres $group] ? [continue] : $group}}]]
  puts "groups no longer complete: [join $incomplete {, }]"
}
puts [format "spares are %.2f%% of the standard cell and tap area (%.1f um2) and %.2f%% of the rows (%.1f um2)" \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {100.0 * $spare_area / $row_area}] $row_area]
puts [format "row points %d, farthest %.1f um from a complete group at (%s), limit %.0f um" $points $worst $worst_point $reach]
puts [format "%-10s %9s %10s" unit registers "farthest (um), limit [format %.0f $dense_reach]"]
foreach line $dense_rows {
  puts $line
}
if {[llength $errors]} {
  foreach error [lrange $errors 0 19] {
    puts "spare cells: $error"
  }
  if {[llength $errors] > 20} {
    puts "spare cells: [expr {[llength $errors] - 20}] more"
  }
  puts FAIL
  exit 1
}
puts PASS
exit 0
