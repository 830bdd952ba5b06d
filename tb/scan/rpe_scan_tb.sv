// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module rpe_scan_tb;

  logic         clk_lnk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         lnk_sync = 1'b0;
  logic         rst_lnk_n = 1'b1;
  logic         rst_mem_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [255:0] phy_data = '0;
  logic [31:0]  phy_ctl = '0;
  logic         phy_valid = 1'b0;
  logic [2:0]   dram_ready = '0;
  logic         fab_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // Both clock pins run at 100 MHz in phase, as in shift mode.
  always #5 clk_lnk = ~clk_lnk;
  always #5 clk_ring = ~clk_ring;

  // Chain lengths and parities come from the netlist's own trace, as plusargs.
  int lengths [8];
  int parities [8];
  int longest = 0;

  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 1 << 16;
  logic [7:0] shifted [MAX_CYCLES];
  logic [7:0] seen [MAX_CYCLES];

  initial begin
    int cycles;
    int errors;
    logic [31:0] state;

    for (int chain = 0; chain < 8; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("parity%0d=%%d", chain), parities[chain])
          || lengths[chain] < 1) begin
        $fatal(1, "SCAN no length or parity for chain %0d", chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $fatal(1, "SCAN chains of %0d flops are longer than the testbench holds", longest);
    end

    // Shift a pseudo-random pattern, new bits after each falling edge.
    state = 32'h1d87_2b41;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_lnk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[7:0];
      shifted[cycle] = scan_in;
      @(posedge clk_lnk);
      #1;
      seen[cycle] = scan_out;
    end

    // The bit taken at edge k leaves the chain after edge k + length - 1.
    errors = 0;
    for (int chain = 0; chain < 8; chain++) begin
      int mismatches;
      mismatches = 0;
      for (int cycle = lengths[chain]; cycle <= cycles; cycle++) begin
        logic expected;
        expected = shifted[cycle - lengths[chain] + 1][chain] ^ parities[chain][0];
        if (seen[cycle][chain] !== expected) begin
          mismatches++;
        end
      end
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain],
               cycles - lengths[chain] + 1, mismatches);
      errors += mismatches;
    end

    if (errors == 0) begin
      $display("SCAN PASS: all eight chains shift");
    end else begin
      $error("SCAN FAIL: %0d bits came out wrong", errors);
    end
    $finish;
  end

endmodule
