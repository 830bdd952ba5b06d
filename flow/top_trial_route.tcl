# The block's abstract routed at the scratch top, beside a stand-in for the PHY's lane-adaptation block in the notch

# Kit, block and stand-in
# The geometry part leaves the technology copy with OVERLAP restored, and a
# report whose first line gives the outline, the notch and the top die.
read_lef [file join $::env(TRIAL_GEOMETRY_WORK) tech_overlap.lef]
read_lef $::env(TRIAL_LEF)
read_lef $::env(TRIAL_STANDIN_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design $::env(TRIAL_TOP)
file mkdir $::env(TRIAL_WORK)

set report [open $::env(TRIAL_GEOMETRY)]
set first [gets $report]
close $report
set number {(-?[0-9.]+)}
if {![regexp "^outline $number by $number, notch \\($number, $number, $number, $number\\), top die $number by $number\$" \
    $first -> width height notch_x0 notch_y0 notch_x1 notch_y1 top_width top_height]} {
  error "$::env(TRIAL_GEOMETRY) starts with '$first'"
}

# Top die, block and stand-in
set margin $::env(TRIAL_MARGIN)
set db_block [ord::get_db_block]
$db_block setDieArea [odb::Rect 0 0 [ord::microns_to_dbu $top_width] [ord::microns_to_dbu $top_height]]
source $::env(MAKE_TRACKS)
place_inst -name $::env(TRIAL_INSTANCE) -origin [list $margin $margin] -status FIXED
place_inst -name $::env(TRIAL_STANDIN) -origin [list [expr {$notch_x0 + $margin}] [expr {$notch_y0 + $margin}]] -status FIXED

# Stand-in pins at the die edges
# Each port faces its block pin across the margin, on the same track and
# layer and with the same shape, so the pin order carries over to the top.
set master [[$db_block findInst $::env(TRIAL_INSTANCE)] getMaster]
set table [open $::env(TRIAL_PINS)]
gets $table
set edge_pins 0
while {[gets $table line] >= 0} {
  lassign [split $line ,] edge order name layer x y
  if {[string match "notch *" $edge]} {
    continue
  }
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    error "pin $name of $::env(TRIAL_PINS) is not in the abstract"
  }
  set shape [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
  set size [list [ord::dbu_to_microns [$shape getDX]] [ord::dbu_to_microns [$shape getDY]]]
  switch $edge {
    west  { set location [list [expr {[lindex $size 0] / 2.0}] [expr {$y + $margin}]] }
    north { set location [list [expr {$x + $margin}] [expr {$top_height - [lindex $size 1] / 2.0}]] }
    south { set location [list [expr {$x + $margin}] [expr {[lindex $size 1] / 2.0}]] }
    default { error "pin $name is on edge $edge, which the scratch top does not face" }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr edge_pins
}
close $table
puts "top trial: $edge_pins ports on the die edges, [llength [[$db_block findInst $::env(TRIAL_STANDIN)] getITerms]] pins on the stand-in"

# Global route
# M8 and M9 belong to the top's grid, so signals stay on M2 to M7. A route
# that ends with overflow stops with an error.
set_thread_count $::env(TRIAL_THREADS)
set_routing_layers -signal $::env(TRIAL_SIGNAL_LAYERS)
set guides [file join $::env(TRIAL_WORK) route.guide]
if {[catch {global_route -verbose -guide_file $guides -congestion_report_file [file join $::env(TRIAL_WORK) congestion.rpt]} message]} {
  puts "top trial: global route without overflow: FAIL, $message"
  puts "TOP TRIAL ROUTE FAIL"
  exit 1
}
puts "top trial: global route without overflow: pass"
report_wire_length -summary -global_route

if {$::env(TRIAL_ROUTE_STEP) eq "global"} {
  write_def [file join $::env(TRIAL_WORK) $::env(TRIAL_TOP)_global.def]
  puts "TOP TRIAL ROUTE GLOBAL PASS"
  exit 0
}

# Detailed route
set drc_report [file join $::env(TRIAL_WORK) route_drc.rpt]
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  puts "top trial: detailed route: FAIL, the router stopped with $message"
  puts "TOP TRIAL ROUTE FAIL"
  exit 1
}
report_wire_length -summary -detailed_route
write_def [file join $::env(TRIAL_WORK) $::env(TRIAL_TOP).def]

# Checks
set failures {}
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
  lappend failures "the router leaves $violations violations, in $drc_report"
}
set antenna_report [file join $::env(TRIAL_WORK) antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
if {$antennas != 0} {
  lappend failures "$antennas antenna violations, in $antenna_report"
}
set wiring [check_wiring -verbose]
if {$wiring != 0} {
  lappend failures "$wiring opens, dead ends or rings in the wiring"
}

# Second look at the rules
# The checker also counts off-track shapes, which the router's own count
# may leave out.
set check_report [file join $::env(TRIAL_WORK) check_drc.rpt]
drt::check_drc -output_file $check_report
set checked 0
set report [open $check_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr checked
  }
}
close $report
if {$checked != 0} {
  lappend failures "the rule check finds $checked violations, in $check_report"
}

# Every net wired, and nothing on M8 or M9
set nets 0
set unrouted {}
set high {}
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {$layer in {M8 M9}} {
      lappend high "[$net getName] on $layer"
      break
    }
  }
}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] nets without wire, [join [lrange $unrouted 0 4] {, }]"
}
if {[llength $high]} {
  lappend failures "[llength $high] nets reach the top's grid layers, [join [lrange $high 0 4] {, }]"
}

# Verdict
puts "top trial: $nets signal nets, [expr {$nets - [llength $unrouted]}] wired, $violations violations, $checked in the rule check, $antennas antenna violations, $wiring wiring faults"
if {[llength $failures]} {
  foreach failure $failures {
    puts "top trial: route: FAIL, $failure"
  }
  puts "TOP TRIAL ROUTE FAIL"
  exit 1
}
puts "TOP TRIAL ROUTE PASS"
