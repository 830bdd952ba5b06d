# SLVT share of the standard cells

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "vt share: no readable database in CHECK_DEF"
  puts FAIL
  exit 1
}
read_def $::env(CHECK_DEF)

# Counts by threshold voltage
# The kit marks the flavour at the end of the cell name (_L, _R, _SL). Fill,
# decap and taps are left out, and any other name stops the check.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name match flavour]} {
    dict incr counts $flavour
    lappend cells $inst $flavour
  } else {
    lappend unknown $name
  }
}

# Units
# Registers and macros keep their unit's prefix through synthesis, gates do
# not. A gate is counted with the unit of the nearest register or macro that
# its output reaches, found by walking back from every register input at
# once. Clock tree cells, spares and the port buffers that reach no register
# are counted apart.
set unit_of [dict create]
set queue {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict set unit_of $name spares
  } elseif {[regexp {^(u_[a-z0-9_]+?)[.\[]} $name match unit]} {
    dict set unit_of $name $unit
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $unit_of $source_name]} continue
        if {[regexp {^(clkbuf|clkload|clk_)} $source_name] || [[$source getMaster] isSequential]} continue
        dict set unit_of $source_name $unit
        lappend next $source
      }
    }
  }
  set queue $next
}
set units [dict create]
foreach {inst flavour} $cells {
  set name [$inst getName]
  if {[dict exists $unit_of $name]} {
    set unit [dict get $unit_of $name]
  } elseif {[regexp {^(clkbuf|clkload|clk_)} $name]} {
    set unit "clock trees"
  } else {
    set unit "other"
  }
  dict update units $unit tally {
    if {![info exists tally]} { set tally {0 0} }
    lset tally 0 [expr {[lindex $tally 0] + 1}]
    if {$flavour eq "SL"} { lset tally 1 [expr {[lindex $tally 1] + 1}] }
  }
}
if {[llength $unknown]} {
  puts "vt share: [llength $unknown] cells of unknown flavour: [lrange [lsort -unique $unknown] 0 9]"
  puts FAIL
  exit 1
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "vt share: no standard cells in $::env(CHECK_DEF)"
  puts FAIL
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set passed [expr {$share <= 28.0}]

puts "threshold voltages in $::env(CHECK_DEF)"
foreach flavour {L R SL} label {LVT RVT SLVT} {
  puts [format "%-5s %8d %6.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "%-18s %8s %8s %7s" unit cells SLVT share]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells slvt
  puts [format "%-18s %8d %8d %6.1f%%" $unit $cells $slvt [expr {100.0 * $slvt / $cells}]]
}
puts [format "SLVT share %.2f%% of %d cells, limit 28%%" $share $total]
puts [expr {$passed ? "PASS" : "FAIL"}]
exit [expr {$passed ? 0 : 1}]
