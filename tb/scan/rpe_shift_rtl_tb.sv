// Scan shift on the RTL with the design's assertions on
//
// Test mode is held from power-up, and clk_lnk and clk_ring run at 100 MHz,
// rising together. All four resets are asserted, lnk_sync is pulsed once, and
// the resets are released in the order given by +reset_order (else drawn from
// the seed), as the integration notes allow. After 50 clk_lnk cycles with scan_en at 0, scan_en rises and a
// random byte goes onto scan_in at every clk_lnk edge. The shift runs for
// SHIFT cycles, scan_en falls for one capture edge, and a second shift of
// SHIFT cycles follows. Every assertion of the design is on from the sync
// pulse to the end, and the simulator reports each that fails and exits with
// an error. The run also counts the edges that two of the packer's clock gates
// pass during the shifts, to show that scan_en opened them, and checks that scan_out reads 0, since the RTL ties it low until
// the scan step stitches the chains.
`timescale 1ns / 1ps

module rpe_shift_rtl_tb #(
  parameter int SLOTS = 3,
  parameter int SHIFT = 1400
);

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
  logic         test_mode = 1'b1;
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

  rpe #(.SLOTS(SLOTS)) dut (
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

  // 100 MHz, rising together
  always #5 clk_lnk = ~clk_lnk;
  always #5 clk_ring = ~clk_ring;

  // Edges that the packer's header-word gate and first line gate pass while
  // scan_en is high. With no packets the functional enables stay low, so each
  // such edge is one that scan_en opened the gate for.
  int shift_edges = 0;
  int gated_loads = 0;
  int scan_out_ones = 0;

  always @(posedge clk_lnk) begin
    if (scan_en) begin
      shift_edges++;
    end
    if (scan_out !== 8'h00) begin
      scan_out_ones++;
    end
  end

  always @(posedge dut.u_packer.header_clk) begin
    if (scan_en) begin
      gated_loads++;
    end
  end

  always @(posedge dut.u_packer.g_line[0].line_clk) begin
    if (scan_en) begin
      gated_loads++;
    end
  end

  // scan_in takes a new random byte at every clk_lnk edge
  always @(posedge clk_lnk) begin
    scan_in <= 8'($urandom);
  end

  // +reset_order=DDDD gives the order of release, 0 to 3 for the link, memory,
  // fabric and ring resets; without it the seed draws the order.
  task automatic release_resets();
    int order[4] = '{0, 1, 2, 3};
    string given;
    if ($value$plusargs("reset_order=%s", given)) begin
      if (given.len() != 4) begin
        $fatal(1, "SHIFT FAIL: +reset_order=%s is not four digits", given);
      end
      foreach (order[i]) begin
        order[i] = given[i] - "0";
      end
      if (order.max() != '{3} || order.min() != '{0} || order.unique().size() != 4) begin
        $fatal(1, "SHIFT FAIL: +reset_order=%s is not an order of 0 to 3", given);
      end
    end else begin
      order.shuffle();
    end
    foreach (order[i]) begin
      case (order[i])
        0: rst_lnk_n = 1'b1;
        1: rst_mem_n = 1'b1;
        2: rst_fab_n = 1'b1;
        default: rst_ring_n = 1'b1;
      endcase
      $display("SHIFT reset %0d released at %t", order[i], $realtime);
      #1;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    // Before the resets and the sync pulse reach the registers, the phase and
    // the disable conditions are unknown, so the assertions start with them.
    $assertoff(0, dut);
    repeat (2) @(negedge clk_lnk);
    lnk_sync = 1'b1;
    @(negedge clk_lnk);
    lnk_sync = 1'b0;
    repeat (2) @(negedge clk_lnk);
    $asserton(0, dut);
    repeat (8) @(negedge clk_ring);
    release_resets();

    // 50 clk_lnk cycles with scan_en at 0 and no beats
    repeat (50) @(posedge clk_lnk);

    // shift, one capture edge, shift again
    scan_en <= 1'b1;
    repeat (SHIFT) @(posedge clk_lnk);
    scan_en <= 1'b0;
    @(posedge clk_lnk);
    scan_en <= 1'b1;
    repeat (SHIFT) @(posedge clk_lnk);
    scan_en <= 1'b0;
    repeat (4) @(posedge clk_lnk);

    $display("SHIFT SLOTS=%0d: %0d edges with scan_en high, the packer's two gates passed %0d edges",
             SLOTS, shift_edges, gated_loads);
    if (gated_loads < 2 * shift_edges - 2) begin
      $error("SHIFT FAIL: the gates passed %0d edges of %0d, so scan_en did not open them", gated_loads, 2 * shift_edges);
    end else if (scan_out_ones != 0) begin
      $error("SHIFT FAIL: scan_out read other than 0 at %0d edges", scan_out_ones);
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
