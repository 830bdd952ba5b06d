# Macro and pin placement on the L outline

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The die and core must come out as the L itself, with no row in the notch.
set die_points [llength [[$block getDieAreaPolygon] getPoints]]
if {$die_points != 6} {
  utl::error FLW 1 "die outline has $die_points corners, the L needs 6"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $core_notch_x * $dbu + 1 && [$box yMax] > $core_notch_y * $dbu + 1} {
    utl::error FLW 2 "row [$row getName] reaches into the notch"
  }
}

# Macros by query
# The bank or channel is the last number in the instance name, as in
# u_dataq.g_ram[5].u_ram.u_mem or u_hdrq.u_ram3.u_mem.
proc find_macros {block master_name scope count} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![string match "${scope}*" [$inst getName]]} {
      continue
    }
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      utl::error FLW 3 "no bank number in [$inst getName]"
    }
    dict set found $index $inst
  }
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $index]} {
      utl::error FLW 4 "no $master_name for index $index under $scope"
    }
  }
  if {[dict size $found] != $count} {
    utl::error FLW 5 "[dict size $found] macros of $master_name under $scope, expected $count"
  }
  return $found
}

set data_macros [find_macros $block fakeregfile_128x64 u_dataq 8]
set header_macros [find_macros $block fakeregfile_64x64 u_hdrq 4]

# The pins of both macros lie on their west edge in R0. A facing pair puts
# its west macro in MY, so the two pin edges look at each other across the
# channel. Back edges of neighbouring pairs are about two halos apart, so no
# row is left between them.
proc master_size {inst dbu} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size [dict get $data_macros 0] $dbu] macro_width data_height
lassign [master_size [dict get $header_macros 0] $dbu] header_width header_height
if {$header_width != $macro_width} {
  utl::error FLW 6 "data and header macros differ in width"
}

# Pairs repeat at a multiple of 144 nm, the common period of the M4 and M5
# grids, so the router meets every macro's pins alike. At another phase it
# reached some pins by a via whose M4 cover came too close to the macro's
# supply bars.
set channel_width 12.0
set grid_period   0.144
set pair_pitch    [expr {ceil((2 * $macro_width + $channel_width + 2 * $macro_halo) / $grid_period)
  * $grid_period}]

# The macros need 50 ps of hold at every corner, about five buffers on each
# input, and those go into the channel late. The global placer may fill only
# half of each channel, which keeps that room next to the pins.
set channel_density 50.0

proc place_pair {west east x y} {
  upvar macro_width macro_width channel_width channel_width
  upvar macro_halo macro_halo channel_density channel_density block block dbu dbu
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] \
    -location [list [expr {$x + $macro_width + $channel_width}] $y] -orientation R0
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM

  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set channel [odb::dbBlockage_create $block \
    [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
    [expr {[$east_box xMin] - $halo}] [$west_box yMax]]
  $channel setMaxDensity $channel_density
}

# Data row: banks 2p and 2p+1 form pair p, from the west edge of the core
# eastward, so dram_data runs west to east along the south edge.
set data_row_y [snap_down 12.0 $core_y0 $row_height]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_x0 + $pair * $pair_pitch}]
  place_pair [dict get $data_macros [expr {2 * $pair}]] \
    [dict get $data_macros [expr {2 * $pair + 1}]] $x $data_row_y
}
set data_row_top [expr {$data_row_y + $data_height}]

# Header pairs at the west edge: channels 0 and 1 above the data row,
# channels 3 and 2 above them, with channel 3 flush west below the fabric pins.
set header_gap 8.0
set header_low_y [snap_down [expr {$data_row_top + $header_gap}] $core_y0 $row_height]
set header_high_y [snap_down [expr {$header_low_y + $header_height + $header_gap}] $core_y0 $row_height]
place_pair [dict get $header_macros 0] [dict get $header_macros 1] $core_x0 $header_low_y
place_pair [dict get $header_macros 3] [dict get $header_macros 2] $core_x0 $header_high_y
set header_top [expr {$header_high_y + $header_height}]

# Pins
source [file join $flow_dir pin_order.tcl]
