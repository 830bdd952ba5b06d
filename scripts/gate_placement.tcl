# Clock gates by their registers
#
# Each integrated clock gate should stand among the registers that it clocks,
# so that the tree below it reaches them evenly. For every gate, the registers
# below it (through tree cells) give a centre, the mean of their cells'
# centres, and the bounding box of their cells. A gate passes when its own
# centre lies inside that box and within GATE_DISTANCE_UM (Manhattan) of that
# centre. The report
# gives the distances' median and largest value, and the registers' spread.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "gate placement: no readable database in CHECK_DEF"
  puts FAIL
  exit 1
}
if {![info exists ::env(GATE_DISTANCE_UM)] || ![string is double -strict $::env(GATE_DISTANCE_UM)]} {
  puts "gate placement: no distance limit in GATE_DISTANCE_UM"
  puts FAIL
  exit 1
}
set limit $::env(GATE_DISTANCE_UM)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  upvar dbu dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Registers below a net, through buffers, inverters and hold buffers
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_below [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

set failed 0
set distances {}
set spreads {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set name [$inst getName]
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    puts "gate placement: $name drives no net"
    set failed 1
    continue
  }
  set registers [registers_below [$output getNet]]
  if {![llength $registers]} {
    puts "gate placement: $name clocks no register"
    set failed 1
    continue
  }
  # The box spans the registers' cells, not their centres, since registers
  # that stand in one column or row leave a box of centres without width.
  set xs {}
  set ys {}
  set edges_x {}
  set edges_y {}
  foreach register $registers {
    lassign [centre $register] x y
    lappend xs $x
    lappend ys $y
    set box [$register getBBox]
    lappend edges_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    lappend edges_y [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [centre $inst] gate_x gate_y
  set distance [expr {abs($gate_x - $mean_x) + abs($gate_y - $mean_y)}]
  set low_x [tcl::mathfunc::min {*}$edges_x]
  set high_x [tcl::mathfunc::max {*}$edges_x]
  set low_y [tcl::mathfunc::min {*}$edges_y]
  set high_y [tcl::mathfunc::max {*}$edges_y]
  set inside [expr {$gate_x >= $low_x && $gate_x <= $high_x && $gate_y >= $low_y && $gate_y <= $high_y}]
  lappend distances $distance
  lappend spreads [expr {$high_x - $low_x + $high_y - $low_y}]
  if {!$inside || $distance > $limit} {
    puts [format "gate placement: %s is %.1f um from its %d registers' centre, %s their box" \
      $name $distance [llength $registers] [expr {$inside ? "inside" : "outside"}]]
    set failed 1
  }
}
if {!$gates} {
  puts "gate placement: no clock gate in the database"
  puts FAIL
  exit 1
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

if {[llength $distances]} {
  puts [format "gate placement: %d gates, distance to their registers' centre median %.1f um, largest %.1f um (limit %.1f um)" \
    $gates [median $distances] [tcl::mathfunc::max {*}$distances] $limit]
  puts [format "gate placement: their registers spread over a median %.1f um (half the perimeter of their box)" [median $spreads]]
}
if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
