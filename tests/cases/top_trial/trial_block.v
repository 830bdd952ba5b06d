// Ports of the small trial abstract
module rpe (clk_lnk, dram_valid, fab_ready, lnk_sync, phy_valid, tx_ack_nak, tx_ack_valid);
  input clk_lnk;
  output [0:0] dram_valid;
  input fab_ready;
  input lnk_sync;
  input phy_valid;
  output tx_ack_nak;
  output tx_ack_valid;
endmodule
