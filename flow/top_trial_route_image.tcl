# Picture of the routed scratch top at the notch's inner corner, from the router's DEF

read_lef [file join $::env(TRIAL_GEOMETRY_WORK) tech_overlap.lef]
read_lef $::env(TRIAL_LEF)
read_lef $::env(TRIAL_STANDIN_LEF)
read_def $::env(TRIAL_DEF)

set report [open $::env(TRIAL_GEOMETRY)]
set first [gets $report]
close $report
set number {(-?[0-9.]+)}
if {![regexp "^outline $number by $number, notch \\($number, $number, $number, $number\\)" \
    $first -> width height notch_x0 notch_y0 notch_x1 notch_y1]} {
  error "$::env(TRIAL_GEOMETRY) starts with '$first'"
}

# Inner corner of the notch
# The stubs between the block's pins and the stand-in's are 96 nm long, so
# the picture takes a few microns around the corner, where the clock, sync,
# reset and the first beat bits cross.
set corner_x [expr {$notch_x0 + $::env(TRIAL_MARGIN)}]
set corner_y [expr {$notch_y0 + $::env(TRIAL_MARGIN)}]
set span $::env(TRIAL_IMAGE_SPAN)
set area [list [expr {$corner_x - 0.4 * $span}] [expr {$corner_y - 0.4 * $span}] \
  [expr {$corner_x + 0.6 * $span}] [expr {$corner_y + 0.6 * $span}]]

# The wires and pins are on M4 and M5 alone. The other layers would show
# only the two blocks' obstructions and the supply straps on M7.
save_image -area $area -width $::env(TRIAL_IMAGE_WIDTH) \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  $::env(TRIAL_IMAGE)
