// Stand-in for the block whose one clock gate takes its enable from a register without reset
module rpe (
  input  logic         clk_lnk,
  input  logic         lnk_sync,
  input  logic         rst_lnk_n,
  input  logic [255:0] phy_data,
  input  logic [31:0]  phy_ctl,
  input  logic         phy_valid,
  output logic         tx_ack_valid,
  output logic         tx_ack_nak,
  output logic [11:0]  tx_ack_seq,
  output logic [3:0]   tx_tok_hdr,
  output logic [2:0]   tx_tok_dat,
  output logic         dram_clk,
  input  logic         rst_mem_n,
  output logic [2:0]   dram_valid,
  input  logic [2:0]   dram_ready,
  output logic [63:0]  dram_hdr,
  output logic [511:0] dram_data,
  output logic         fab_clk,
  input  logic         rst_fab_n,
  output logic         fab_valid,
  input  logic         fab_ready,
  output logic         fab_last,
  output logic [63:0]  fab_data,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The load enable has no reset, so the gate's enable stays unknown. The gated
  // register feeds only fab_data, so every control output stays known and only
  // the gate probe can see the fault.
  logic load_enable;
  logic load_clk;

  always_ff @(posedge clk_lnk) begin
    load_enable <= ~load_enable;
  end

  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk_lnk),
    .ENA  (load_enable),
    .SE   (scan_en),
    .GCLK (load_clk)
  );

  always_ff @(posedge load_clk) begin
    fab_data <= phy_data[63:0];
  end

  assign tx_ack_valid = 1'b0;
  assign tx_ack_nak = 1'b0;
  assign tx_ack_seq = '0;
  assign tx_tok_hdr = '0;
  assign tx_tok_dat = '0;
  assign dram_clk = clk_lnk;
  assign dram_valid = '0;
  assign dram_hdr = '0;
  assign dram_data = '0;
  assign fab_clk = clk_lnk;
  assign fab_valid = 1'b0;
  assign fab_last = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
