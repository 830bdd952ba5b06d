# L outline of the block, in microns

set die_width    165.5
set die_height   148.0
set notch_width   55.0
set notch_height  65.0

set site_width 0.054
set row_height 0.27

# The core edges sit a whole number of sites and rows inside the die, so the
# rows start on the site grid everywhere, also along the notch.
set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {4 * $row_height}]

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

proc um {value} {
  return [format %.3f $value]
}

# die
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set die_polygon [list 0 0 \
  $die_width 0 \
  $die_width $notch_y \
  $notch_x $notch_y \
  $notch_x $die_height \
  0 $die_height]

# core
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [snap_down [expr {$die_width - $core_margin_x}] $core_x0 $site_width]
set core_y1 [snap_down [expr {$die_height - $core_margin_y}] $core_y0 $row_height]
set core_notch_x [snap_down [expr {$notch_x - $core_margin_x}] $core_x0 $site_width]
set core_notch_y [snap_down [expr {$notch_y - $core_margin_y}] $core_y0 $row_height]
set core_polygon [list $core_x0 $core_y0 \
  $core_x1 $core_y0 \
  $core_x1 $core_notch_y \
  $core_notch_x $core_notch_y \
  $core_notch_x $core_y1 \
  $core_x0 $core_y1]
set core_polygon [lmap value $core_polygon {um $value}]

# Keep-out around every macro, free of rows
set macro_halo 1.0

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)
  - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]

set ::env(DIE_AREA) $die_polygon
set ::env(CORE_AREA) $core_polygon
