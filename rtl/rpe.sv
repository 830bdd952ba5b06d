// Chemainus-RPE: receive packet engine of the x16 host port
module rpe #(
  parameter int SLOTS = 3
) (
  // clock, sync and reset at the notch
  input  logic         clk_lnk,
  input  logic         lnk_sync,
  input  logic         rst_lnk_n,

  // PHY beat
  input  logic [255:0] phy_data,
  input  logic [31:0]  phy_ctl,
  input  logic         phy_valid,

  // transmit engine
  output logic         tx_ack_valid,
  output logic         tx_ack_nak,
  output logic [11:0]  tx_ack_seq,
  output logic [3:0]   tx_tok_hdr,
  output logic [2:0]   tx_tok_dat,

  // DRAM controller
  output logic         dram_clk,
  input  logic         rst_mem_n,
  output logic [2:0]   dram_valid,
  input  logic [2:0]   dram_ready,
  output logic [63:0]  dram_hdr,
  output logic [511:0] dram_data,

  // management fabric
  output logic         fab_clk,
  input  logic         rst_fab_n,
  output logic         fab_valid,
  input  logic         fab_ready,
  output logic         fab_last,
  output logic [63:0]  fab_data,

  // register ring
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import rpe_pkg::*;

  // Clocks and resets

  logic clk_mem;
  logic clk_fab;
  logic mem_phase;
  logic fab_phase;

  rpe_clkgen u_clkgen (
    .clk_lnk   (clk_lnk),
    .test_mode (test_mode),
    .lnk_sync  (lnk_sync),
    .clk_mem   (clk_mem),
    .clk_fab   (clk_fab),
    .mem_phase (mem_phase),
    .fab_phase (fab_phase)
  );

  assign dram_clk = clk_mem;
  assign fab_clk  = clk_fab;

  logic lnk_rst;
  logic mem_rst;
  logic fab_rst;
  logic ring_rst;

  rpe_rst_sync u_rst_lnk (
    .clk       (clk_lnk),
    .rst_in_n  (rst_lnk_n),
    .test_mode (test_mode),
    .rst_out   (lnk_rst)
  );

  rpe_rst_sync u_rst_mem (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .test_mode (test_mode),
    .rst_out   (mem_rst)
  );

  rpe_rst_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out   (fab_rst)
  );

  rpe_rst_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  // Nets between the unit groups

  slot_t    [SLOTS-1:0] slot;
  verdict_t [SLOTS-1:0] verdict;

  logic         lnk_crc_check_en;

  logic [3:0]   hq_wen;
  logic [63:0]  hq_wdata;
  logic         hq3_word;
  logic         hq3_last;
  logic [2:0]   dq_wen;
  logic [511:0] dq_wdata;

  logic [2:0]      hq_free;
  logic [2:0]      dq_free;
  logic            hq3_free;
  logic [2:0][6:0] hq_used;
  logic [2:0][5:0] dq_used;
  logic [5:0]      hq3_used;

  logic [SLOTS-1:0] ev_accept;
  logic [SLOTS-1:0] ev_crc_err;
  logic [SLOTS-1:0] ev_frame_err;
  logic [SLOTS-1:0] ev_seq_ahead;
  logic [SLOTS-1:0] ev_dup;
  logic [SLOTS-1:0] ev_drop;
  logic             ev_nak;
  logic [11:0]      lnk_expected_seq;
  logic             lnk_nak_pending;

  logic [2:0]   ev_dram_sent;
  logic         ev_fab_sent;
  logic [2:0]   mem_chan_en;
  logic         fab_en;

  // Front end: scanner and CRC
  // FRONT-END-BEGIN
  // FRONT-END-END

  // Link back end: sequence checker, staging, packer, tokens
  // LINK-BEGIN
  // LINK-END

  // Queues and dispatch
  // QUEUE-BEGIN
  // QUEUE-END

  // Registers and ring
  // RING-BEGIN
  // RING-END

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
