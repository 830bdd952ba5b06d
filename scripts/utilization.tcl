# Utilization of the L's core area

source [file join [file dirname [file normalize [info script]]] .. flow outline.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "utilization: no readable database in CHECK_DEF"
  puts FAIL
  exit 1
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database must be drawn on the outline that the core area comes from.
set corners [[$block getDieAreaPolygon] getPoints]
set die_points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend die_points [format "%.3f %.3f" [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
}
set die_points [lsort -unique $die_points]
set outline_points [lsort -unique [lmap {x y} $die_polygon { format "%.3f %.3f" $x $y }]]
if {$die_points ne $outline_points} {
  puts "utilization: die {$die_points} is not the outline {$outline_points}"
  puts FAIL
  exit 1
}

# Areas
# Taps count as cells. Fill and decap are left out, since they only take up what
# placement left free.
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {[regexp {^TAPCELL} $name]} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}

set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set passed [expr {$utilization >= 50.0 && $utilization <= 52.0}]

puts "utilization of $::env(CHECK_DEF)"
puts [format "%-22s %8s %12s" part instances "area (um2)"]
foreach kind {cells taps macros fill} label {"standard cells" "taps" "macros" "fill and decap (out)"} {
  puts [format "%-22s %8d %12.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "%-22s %8s %12.1f" "core area" "" $core_area]
puts [format "utilization %.2f%%, limits 50 to 52%%" $utilization]
puts [expr {$passed ? "PASS" : "FAIL"}]
exit [expr {$passed ? 0 : 1}]
