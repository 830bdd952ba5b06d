// Stitched netlist in miniature whose chains 3, 5 and 6 cannot be traced
module rpe (clk_lnk, lnk_sync, rst_lnk_n, phy_data, phy_ctl, phy_valid, tx_ack_valid, tx_ack_nak,
  tx_ack_seq, tx_tok_hdr, tx_tok_dat, dram_clk, rst_mem_n, dram_valid, dram_ready, dram_hdr, dram_data,
  fab_clk, rst_fab_n, fab_valid, fab_ready, fab_last, fab_data, clk_ring, rst_ring_n, ring_in_valid,
  ring_in_data, ring_out_valid, ring_out_data, test_mode, scan_en, scan_in, scan_out);
 input clk_lnk;
 input lnk_sync;
 input rst_lnk_n;
 input [255:0] phy_data;
 input [31:0] phy_ctl;
 input phy_valid;
 output tx_ack_valid;
 output tx_ack_nak;
 output [11:0] tx_ack_seq;
 output [3:0] tx_tok_hdr;
 output [2:0] tx_tok_dat;
 output dram_clk;
 input rst_mem_n;
 output [2:0] dram_valid;
 input [2:0] dram_ready;
 output [63:0] dram_hdr;
 output [511:0] dram_data;
 output fab_clk;
 input rst_fab_n;
 output fab_valid;
 input fab_ready;
 output fab_last;
 output [63:0] fab_data;
 input clk_ring;
 input rst_ring_n;
 input ring_in_valid;
 input [31:0] ring_in_data;
 output ring_out_valid;
 output [31:0] ring_out_data;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire chain0_first;
 wire chain0_hold1;
 wire chain0_hold2;
 wire chain0_hold3;
 wire chain0_hold4;
 wire chain0_hold5;
 wire chain0_hold6;
 wire chain0_hold7;
 wire chain0_hold8;
 wire chain0_hold9;
 wire chain0_hold10;
 wire chain0_hold11;
 wire chain0_hold12;
 wire chain0_logic;
 wire chain0_second;
 wire chain0_lockup;
 wire chain1_first;
 wire chain1_second;
 wire chain2_first;
 wire chain2_second;
 wire chain3_first;
 wire chain3_split;
 wire chain3_stray_in;
 wire chain3_second;
 wire chain3_stray;
 wire chain4_first;
 wire chain4_second;
 wire chain5_first;
 wire chain5_second;
 wire chain6_first;
 wire chain6_muxed;
 wire chain6_second;
 wire chain7_first;
 wire chain7_second;

 // Chain 0 passes twelve hold and repair cells, with logic on a side branch.
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
 HB1xp67_ASAP7_75t_L chain0_hold_1 (.A(chain0_first), .Y(chain0_hold1));
 BUFx2_ASAP7_75t_L chain0_hold_2 (.A(chain0_hold1), .Y(chain0_hold2));
 HB4xp67_ASAP7_75t_L chain0_hold_3 (.A(chain0_hold2), .Y(chain0_hold3));
 BUFx4_ASAP7_75t_R chain0_hold_4 (.A(chain0_hold3), .Y(chain0_hold4));
 INVx1_ASAP7_75t_R chain0_hold_5 (.A(chain0_hold4), .Y(chain0_hold5));
 NAND2xp5_ASAP7_75t_R chain0_logic_0 (.A(chain0_hold5), .B(phy_valid), .Y(chain0_logic));
 CKINVDCx5p33_ASAP7_75t_SL chain0_hold_6 (.A(chain0_hold5), .Y(chain0_hold6));
 BUFx2_ASAP7_75t_SL chain0_hold_7 (.A(chain0_hold6), .Y(chain0_hold7));
 HB2xp67_ASAP7_75t_R chain0_hold_8 (.A(chain0_hold7), .Y(chain0_hold8));
 INVx2_ASAP7_75t_L chain0_hold_9 (.A(chain0_hold8), .Y(chain0_hold9));
 BUFx2_ASAP7_75t_R chain0_hold_10 (.A(chain0_hold9), .Y(chain0_hold10));
 HB3xp67_ASAP7_75t_R chain0_hold_11 (.A(chain0_hold10), .Y(chain0_hold11));
 INVx1_ASAP7_75t_R chain0_hold_12 (.A(chain0_hold11), .Y(chain0_hold12));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk_lnk), .D(chain0_logic), .SE(scan_en), .SI(chain0_hold12), .QN(chain0_second));
 DLLx1_ASAP7_75t_R chain0_lockup_0 (.CLK(clk_lnk), .D(chain0_second), .Q(chain0_lockup));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_lockup), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(chain1_first), .QN(chain1_second));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_second), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(chain2_first), .QN(chain2_second));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(chain2_second), .Y(scan_out[2]));

 // Chain 3 forks behind a hold buffer into two scan inputs.
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_first));
 BUFx2_ASAP7_75t_R chain3_hold_1 (.A(chain3_first), .Y(chain3_split));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(chain3_split), .QN(chain3_second));
 INVx1_ASAP7_75t_R chain3_hold_2 (.A(chain3_split), .Y(chain3_stray_in));
 SDFHx1_ASAP7_75t_R chain3_stray_flop (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(chain3_stray_in), .QN(chain3_stray));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(chain3_second), .Y(scan_out[3]));

 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_first));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(chain4_first), .QN(chain4_second));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(chain4_second), .Y(scan_out[4]));

 // Chain 5 reaches scan_out only through a gate.
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_first));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(chain5_first), .QN(chain5_second));
 AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(chain5_second), .B(test_mode), .Y(scan_out[5]));

 // Chain 6 passes a cell that no library describes.
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_first));
 SCANMUXx1_ASAP7_75t_R chain6_mux (.A(chain6_first), .B(phy_valid), .S(scan_en), .Y(chain6_muxed));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(chain6_muxed), .QN(chain6_second));
 BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(chain6_second), .Y(scan_out[6]));

 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_first));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clk_lnk), .D(phy_valid), .SE(scan_en), .SI(chain7_first), .QN(chain7_second));
 BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(chain7_second), .Y(scan_out[7]));
endmodule
