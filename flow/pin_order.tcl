# Pin order at the block edges, as handed to the PHY and the DRAM controller
#
# A run places its ports in the order written, from its start point along the
# edge: west to east on a horizontal edge, south to north on a vertical one.
# Positions are in microns from the die origin and land on the pin layer's
# tracks. The notch edges are the west side (x = notch_x) and the south side
# (y = notch_y) of the notch. The router treats the notch as a wide
# obstruction, which needs 72 nm of spacing, so pins there stand two tracks
# back from the edge.

set pin_depth 0.192
set track_offset 0.012
set track_pitch  0.048
set notch_setback 0.096

proc bits {name msb lsb} {
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names "${name}\[$bit\]"
  }
  return $names
}

proc place_run {edge start pitch ports} {
  upvar die_width die_width die_height die_height notch_x notch_x notch_y notch_y
  upvar pin_depth depth track_offset offset track_pitch track notch_setback setback
  set half [expr {$depth / 2.0}]
  set position $start
  foreach port $ports {
    set along [expr {$offset + round(($position - $offset) / $track) * $track}]
    switch $edge {
      south       { set layer M5; set x $along; set y $half }
      north       { set layer M5; set x $along; set y [expr {$die_height - $half}] }
      west        { set layer M4; set x $half; set y $along }
      notch_west  { set layer M4; set x [expr {$notch_x - $setback - $half}]; set y $along }
      notch_south { set layer M5; set x $along; set y [expr {$notch_y - $setback - $half}] }
    }
    if {$layer eq "M4"} {
      set size [list $depth 0.024]
    } else {
      set size [list 0.024 $depth]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    lappend ::pin_runs [list [llength $::pin_run_starts] $edge $layer $port [format %.3f $x] [format %.3f $y]]
    set position [expr {$position + $pitch}]
  }
  lappend ::pin_run_starts [list $start $pitch]
}

set ::pin_runs {}
set ::pin_run_starts {}

# PHY beat, clock and sync at the notch
# Each byte's eight data bits are followed by its control flag. Segments 0 and
# 1 climb the notch's west side, segments 2 and 3 run east along its south
# side, and the clock, sync, reset and valid take the places at the inner
# corner.
proc beat_bytes {first_segment last_segment} {
  set ports {}
  for {set segment $first_segment} {$segment <= $last_segment} {incr segment} {
    for {set byte 0} {$byte < 8} {incr byte} {
      set low [expr {64 * $segment + 8 * $byte}]
      lappend ports {*}[bits phy_data [expr {$low + 7}] $low]
      lappend ports "phy_ctl\[[expr {8 * $segment + $byte}]\]"
    }
  }
  return $ports
}

place_run notch_west [expr {$notch_y + 1.0}] 0.384 [list lnk_sync rst_lnk_n]
place_run notch_south [expr {$notch_x + 1.0}] 0.336 [list clk_lnk phy_valid]

# The beat starts 3 um from the corner, which keeps the corner itself free
# for the clock and sync wiring.
place_run notch_west [expr {$notch_y + 3.0}] 0.384 [beat_bytes 0 1]
place_run notch_south [expr {$notch_x + 3.0}] 0.336 [beat_bytes 2 3]

# Ack, nak and tokens, north edge just west of the notch
place_run north [expr {$notch_x - 12.0}] 0.48 \
  [list tx_ack_valid tx_ack_nak {*}[bits tx_ack_seq 11 0] \
     {*}[bits tx_tok_hdr 3 0] {*}[bits tx_tok_dat 2 0]]

# DRAM port, south edge
# Each pair of data banks gets its 128 bits of dram_data under it, lowest bit
# west. Clock, valid, ready, reset and header follow east of the data row.
for {set pair 0} {$pair < 4} {incr pair} {
  set low [expr {128 * $pair}]
  place_run south [expr {$core_x0 + $pair * $pair_pitch + 2.0}] 0.192 \
    [bits dram_data [expr {$low + 127}] $low]
}
place_run south [expr {$core_x0 + 4 * $pair_pitch + 3.0}] 0.384 \
  [list dram_clk {*}[bits dram_valid 2 0] {*}[bits dram_ready 2 0] rst_mem_n \
     {*}[bits dram_hdr 63 0]]

# Test ports, west edge below the data row
place_run west 1.6 0.48 \
  [list test_mode scan_en {*}[bits scan_in 7 0] {*}[bits scan_out 7 0]]

# Fabric and ring, west edge above channel 3's header macro
place_run west [expr {$header_top + 1.5}] 0.192 \
  [list rst_fab_n fab_clk fab_ready fab_valid fab_last {*}[bits fab_data 63 0] \
     rst_ring_n clk_ring ring_in_valid {*}[bits ring_in_data 31 0] \
     ring_out_valid {*}[bits ring_out_data 31 0]]

# Pin order table
# Every pin as placed above, by run, for the pin order table of the
# integration notes and its check against the placed design. A script that
# reads this one in a plain interpreter, without the layout database, writes
# no table.
if {[llength [info commands ::ord::get_db_block]]} {
  set table [open [file join $::env(REPORTS_DIR) pin_order.csv] w]
  puts $table "run,edge,layer,pin,x_um,y_um,start_um,pitch_um"
  foreach entry $::pin_runs {
    lassign $entry run edge layer port x y
    lassign [lindex $::pin_run_starts $run] start pitch
    puts $table [join [list $run $edge $layer $port $x $y [format %.3f $start] [format %.3f $pitch]] ,]
  }
  close $table
}
