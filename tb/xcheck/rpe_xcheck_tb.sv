// Four-state power-up: no control output may be unknown once the resets end
`timescale 1ns / 1ps

module rpe_xcheck_tb;

  logic         clk_lnk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         lnk_sync = 1'b0;
  logic         rst_lnk_n = 1'b0;
  logic         rst_mem_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [255:0] phy_data = '0;
  logic [31:0]  phy_ctl = '0;
  logic         phy_valid = 1'b0;
  logic [2:0]   dram_ready = '0;
  logic         fab_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         tx_ack_valid;
  logic         tx_ack_nak;
  logic [11:0]  tx_ack_seq;
  logic [3:0]   tx_tok_hdr;
  logic [2:0]   tx_tok_dat;
  logic         dram_clk;
  logic [2:0]   dram_valid;
  logic [63:0]  dram_hdr;
  logic [511:0] dram_data;
  logic         fab_clk;
  logic         fab_valid;
  logic         fab_last;
  logic [63:0]  fab_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  rpe dut (
    .clk_lnk        (clk_lnk),
    .lnk_sync       (lnk_sync),
    .rst_lnk_n      (rst_lnk_n),
    .phy_data       (phy_data),
    .phy_ctl        (phy_ctl),
    .phy_valid      (phy_valid),
    .tx_ack_valid   (tx_ack_valid),
    .tx_ack_nak     (tx_ack_nak),
    .tx_ack_seq     (tx_ack_seq),
    .tx_tok_hdr     (tx_tok_hdr),
    .tx_tok_dat     (tx_tok_dat),
    .dram_clk       (dram_clk),
    .rst_mem_n      (rst_mem_n),
    .dram_valid     (dram_valid),
    .dram_ready     (dram_ready),
    .dram_hdr       (dram_hdr),
    .dram_data      (dram_data),
    .fab_clk        (fab_clk),
    .rst_fab_n      (rst_fab_n),
    .fab_valid      (fab_valid),
    .fab_ready      (fab_ready),
    .fab_last       (fab_last),
    .fab_data       (fab_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #0.5 clk_lnk = ~clk_lnk;
  always #2.5 clk_ring = ~clk_ring;

  // control outputs
  logic [16:0] controls;
  assign controls = {tx_ack_valid, tx_ack_nak, tx_tok_hdr, tx_tok_dat, dram_valid,
                     fab_valid, fab_last, ring_out_valid, dram_clk, fab_clk};

  localparam string NAMES [17] = '{
    "tx_ack_valid", "tx_ack_nak",
    "tx_tok_hdr[3]", "tx_tok_hdr[2]", "tx_tok_hdr[1]", "tx_tok_hdr[0]",
    "tx_tok_dat[2]", "tx_tok_dat[1]", "tx_tok_dat[0]",
    "dram_valid[2]", "dram_valid[1]", "dram_valid[0]",
    "fab_valid", "fab_last", "ring_out_valid", "dram_clk", "fab_clk"
  };

  int unknown_samples = 0;
  logic checking = 1'b0;

  always @(negedge clk_lnk) begin
    if (checking && $isunknown(controls)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        for (int bit_index = 16; bit_index >= 0; bit_index--) begin
          if ($isunknown(controls[bit_index])) begin
            $display("XCHECK unknown %s at %t", NAMES[16 - bit_index], $realtime);
          end
        end
      end
    end
  end

  // Power-up
  // All four resets are asserted, lnk_sync is pulsed for one clk_lnk cycle, and the
  // resets are held for 12 clk_ring cycles after it before they are released. The
  // design's assertions are off until the reset synchronizers hold known values,
  // because before that their disable conditions are unknown too.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0, dut);
    repeat (10) @(negedge clk_lnk);
    lnk_sync = 1'b1;
    @(negedge clk_lnk);
    lnk_sync = 1'b0;
    repeat (10) @(negedge clk_ring);
    $asserton(0, dut);
    repeat (2) @(negedge clk_ring);
    #0.3;
    rst_lnk_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;

    // Every synchronizer has let its reset go after four edges of the slowest clock.
    repeat (4) @(negedge clk_ring);
    checking = 1'b1;
    repeat (400) @(negedge clk_lnk);
    checking = 1'b0;

    if (unknown_samples == 0) begin
      $display("XCHECK PASS: no control output unknown for 400 clk_lnk cycles after reset");
    end else begin
      $error("XCHECK FAIL: control outputs unknown in %0d of 400 clk_lnk cycles after reset", unknown_samples);
    end
    $finish;
  end

endmodule
