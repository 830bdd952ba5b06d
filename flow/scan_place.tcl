# First placement, for scan stitching
# The floorplan fixes every pin, so the flow skips its placement without pins.
# Chains are stitched by location, so a quick placement comes first.
global_placement -density [place_density_with_lb_addon]
source $::env(SCAN_STITCH_TCL)
