# Rows around the macros, and well taps

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir outline.tcl]

# The end caps are tap cells too, so every row piece beside a macro or the
# notch has a tap at each end, however short it is.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
