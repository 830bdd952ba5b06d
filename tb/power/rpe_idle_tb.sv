// Idle link for power: resets released, dividers and clk_ring running, no traffic
`timescale 1ns / 1ps

module rpe_idle_tb;

  logic         clk_lnk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         lnk_sync = 1'b0;
  logic         rst_lnk_n = 1'b0;
  logic         rst_mem_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         rst_ring_n = 1'b0;

  wire          tx_ack_valid;
  wire          tx_ack_nak;
  wire  [11:0]  tx_ack_seq;
  wire  [3:0]   tx_tok_hdr;
  wire  [2:0]   tx_tok_dat;
  wire          dram_clk;
  wire  [2:0]   dram_valid;
  wire  [63:0]  dram_hdr;
  wire  [511:0] dram_data;
  wire          fab_clk;
  wire          fab_valid;
  wire          fab_last;
  wire  [63:0]  fab_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [7:0]   scan_out;

  rpe dut (
    .clk_lnk        (clk_lnk),
    .lnk_sync       (lnk_sync),
    .rst_lnk_n      (rst_lnk_n),
    .phy_data       (256'd0),
    .phy_ctl        (32'd0),
    .phy_valid      (1'b0),
    .tx_ack_valid   (tx_ack_valid),
    .tx_ack_nak     (tx_ack_nak),
    .tx_ack_seq     (tx_ack_seq),
    .tx_tok_hdr     (tx_tok_hdr),
    .tx_tok_dat     (tx_tok_dat),
    .dram_clk       (dram_clk),
    .rst_mem_n      (rst_mem_n),
    .dram_valid     (dram_valid),
    .dram_ready     (3'b111),
    .dram_hdr       (dram_hdr),
    .dram_data      (dram_data),
    .fab_clk        (fab_clk),
    .rst_fab_n      (rst_fab_n),
    .fab_valid      (fab_valid),
    .fab_ready      (1'b1),
    .fab_last       (fab_last),
    .fab_data       (fab_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks
  always #0.5 clk_lnk = ~clk_lnk;
  always #2.5 clk_ring = ~clk_ring;

  string  vcd_file;
  real    settle_ns;
  real    window_ns;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "idle.vcd";
    if (!$value$plusargs("settle_ns=%f", settle_ns)) settle_ns = 500.0;
    if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 2000.0;

    // The dividers start at an unknown phase, and the sync pulse that sets
    // it is allowed only while all four resets are asserted.
    repeat (5) @(negedge clk_lnk);
    lnk_sync = 1'b1;
    @(negedge clk_lnk);
    lnk_sync = 1'b0;
    repeat (15) @(negedge clk_lnk);

    rst_lnk_n  = 1'b1;
    rst_mem_n  = 1'b1;
    rst_fab_n  = 1'b1;
    rst_ring_n = 1'b1;

    #(settle_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    #(window_ns);
    $dumpflush;
    $display("IDLE window %.1f ns from %.1f ns, VCD %s", window_ns, $realtime - window_ns, vcd_file);
    $finish;
  end

endmodule
