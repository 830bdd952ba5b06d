# Pin order of the small trial abstract, in the form of the flow's pin order

proc place_run {edge start pitch ports} {
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $start 0] -pin_size {0.024 0.192}
  }
}

place_run north 10.0 1.0 {tx_ack_valid tx_ack_nak}
place_run notch_west [expr {$notch_y + 2.0}] 1.0 {lnk_sync}
place_run notch_south [expr {$notch_x + 1.0}] 1.0 {clk_lnk phy_valid}
place_run south 2.0 1.0 {dram_valid[0]}
place_run west 2.0 1.0 {fab_ready}
