# The router's pin access to the block abstract at the scratch top, with the notch filled

# Kit and block
# The geometry part leaves the technology copy with OVERLAP restored, and a
# report whose first line gives the outline, the notch and the top die.
read_lef [file join $::env(TRIAL_WORK) tech_overlap.lef]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_lef $::env(TRIAL_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design $::env(TRIAL_TOP)

set report [open $::env(TRIAL_GEOMETRY)]
set first [gets $report]
close $report
set number {(-?[0-9.]+)}
if {![regexp "^outline $number by $number, notch \\($number, $number, $number, $number\\), top die $number by $number\$" \
    $first -> width height notch_x0 notch_y0 notch_x1 notch_y1 top_width top_height]} {
  error "$::env(TRIAL_GEOMETRY) starts with '$first'"
}

# Top die and block
set margin $::env(TRIAL_MARGIN)
[ord::get_db_block] setDieArea [odb::Rect 0 0 [ord::microns_to_dbu $top_width] [ord::microns_to_dbu $top_height]]
source $::env(MAKE_TRACKS)
place_inst -name $::env(TRIAL_INSTANCE) -origin [list $margin $margin] -status FIRM

# Lane-adaptation block in the notch
set region [list [expr {$notch_x0 + $margin}] [expr {$notch_y0 + $margin}] [expr {$notch_x1 + $margin}] [expr {$notch_y1 + $margin}]]
create_blockage -region $region
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $region -layer $layer
}
set_routing_layers -signal M2-M7

# Pin access
# The router stops with an error that lists every pin it cannot reach.
if {[catch {pin_access} message]} {
  puts "top trial: the router reaches every signal pin: FAIL, [string range $message 0 400]"
  puts "TOP TRIAL ACCESS FAIL"
  exit 1
}
puts "top trial: the router reaches every signal pin: pass"
puts "TOP TRIAL ACCESS PASS"
