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
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name match flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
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
puts [format "SLVT share %.2f%% of %d cells, limit 28%%" $share $total]
puts [expr {$passed ? "PASS" : "FAIL"}]
exit [expr {$passed ? 0 : 1}]
