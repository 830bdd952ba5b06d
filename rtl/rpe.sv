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
  logic [255:0]          beat_data;
  logic [31:0]           beat_ctl;
  logic [3:0]            seg_start;
  logic [SLOTS-1:0][3:0] slot_end;
  logic [SLOTS-1:0]      slot_frame_err;

  rpe_scanner #(
    .SLOTS (SLOTS)
  ) u_scanner (
    .clk            (clk_lnk),
    .rst            (lnk_rst),
    .phy_data       (phy_data),
    .phy_ctl        (phy_ctl),
    .phy_valid      (phy_valid),
    .beat_data      (beat_data),
    .beat_ctl       (beat_ctl),
    .seg_start      (seg_start),
    .slot           (slot),
    .slot_end       (slot_end),
    .slot_frame_err (slot_frame_err)
  );

  rpe_crc #(
    .SLOTS (SLOTS)
  ) u_crc (
    .clk            (clk_lnk),
    .rst            (lnk_rst),
    .beat_data      (beat_data),
    .beat_ctl       (beat_ctl),
    .seg_start      (seg_start),
    .slot           (slot),
    .slot_end       (slot_end),
    .slot_frame_err (slot_frame_err),
    .verdict        (verdict)
  );
  // FRONT-END-END

  // Link back end: sequence checker, staging, packer, tokens
  // LINK-BEGIN
  logic                  lnk_quiesce;
  logic [SLOTS-1:0]      stage_staged;
  logic [SLOTS-1:0]      stage_entry;
  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] stage_idx;
  logic [SLOTS-1:0]      judge_valid;
  logic [SLOTS-1:0]      judge_keep;
  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] judge_idx;
  logic [3:0][2*SLOTS-1:0] hdr_room;
  logic [2:0][2*SLOTS-1:0] dat_room;
  logic [3:0][1:0]       hdr_taken;
  logic [2:0][1:0]       dat_taken;
  logic [STAGE_PACKETS-1:0][63:0] entry_word;
  logic [STAGE_PACKETS-1:0][3:0]  entry_span;
  logic [STAGE_PACKETS-1:0]       entry_ended;
  logic [STAGE_PACKETS-1:0]       entry_judged;
  logic [STAGE_PACKETS-1:0]       entry_keep;
  logic [BEAT_SEGS-1:0][STAGE_SEGMENTS/BEAT_SEGS-1:0][63:0] stage_ring;
  logic                  entry_release;
  logic [$clog2(STAGE_PACKETS)-1:0] entry_release_idx;
  logic [3:0]            segment_release;

  rpe_seqchk #(
    .SLOTS (SLOTS)
  ) u_seqchk (
    .clk          (clk_lnk),
    .rst          (lnk_rst),
    .crc_check_en (lnk_crc_check_en),
    .mem_rst      (mem_rst),
    .fab_rst      (fab_rst),
    .verdict      (verdict),
    .staged       (stage_staged),
    .staged_entry (stage_entry),
    .staged_idx   (stage_idx),
    .hdr_room     (hdr_room),
    .dat_room     (dat_room),
    .hdr_taken    (hdr_taken),
    .dat_taken    (dat_taken),
    .judge_valid  (judge_valid),
    .judge_keep   (judge_keep),
    .judge_idx    (judge_idx),
    .tx_ack_valid (tx_ack_valid),
    .tx_ack_nak   (tx_ack_nak),
    .tx_ack_seq   (tx_ack_seq),
    .ev_accept    (ev_accept),
    .ev_crc_err   (ev_crc_err),
    .ev_frame_err (ev_frame_err),
    .ev_seq_ahead (ev_seq_ahead),
    .ev_dup       (ev_dup),
    .ev_drop      (ev_drop),
    .ev_nak       (ev_nak),
    .expected_seq (lnk_expected_seq),
    .nak_pending  (lnk_nak_pending)
  );

  rpe_stage #(
    .SLOTS (SLOTS)
  ) u_stage (
    .clk               (clk_lnk),
    .test_enable       (scan_en),
    .quiesce           (lnk_quiesce),
    .mem_rst           (mem_rst),
    .fab_rst           (fab_rst),
    .slot              (slot),
    .staged            (stage_staged),
    .staged_entry      (stage_entry),
    .staged_idx        (stage_idx),
    .judge_valid       (judge_valid),
    .judge_keep        (judge_keep),
    .judge_idx         (judge_idx),
    .expected_seq      (lnk_expected_seq),
    .expected_drop     (|ev_drop),
    .entry_word        (entry_word),
    .entry_span        (entry_span),
    .entry_ended       (entry_ended),
    .entry_judged      (entry_judged),
    .entry_keep        (entry_keep),
    .ring              (stage_ring),
    .entry_release     (entry_release),
    .entry_release_idx (entry_release_idx),
    .segment_release   (segment_release)
  );

  rpe_packer #(
    .SLOTS (SLOTS)
  ) u_packer (
    .clk               (clk_lnk),
    .test_enable       (scan_en),
    .lnk_rst           (lnk_rst),
    .mem_phase         (mem_phase),
    .mem_rst           (mem_rst),
    .fab_rst           (fab_rst),
    .quiesce           (lnk_quiesce),
    .entry_word        (entry_word),
    .entry_span        (entry_span),
    .entry_ended       (entry_ended),
    .entry_judged      (entry_judged),
    .entry_keep        (entry_keep),
    .ring              (stage_ring),
    .judge_valid       (judge_valid),
    .judge_keep        (judge_keep),
    .judge_idx         (judge_idx),
    .entry_release     (entry_release),
    .entry_release_idx (entry_release_idx),
    .segment_release   (segment_release),
    .hq_wen            (hq_wen),
    .hq_wdata          (hq_wdata),
    .hq3_word          (hq3_word),
    .hq3_last          (hq3_last),
    .dq_wen            (dq_wen),
    .dq_wdata          (dq_wdata)
  );

  rpe_tokens #(
    .SLOTS (SLOTS)
  ) u_tokens (
    .clk        (clk_lnk),
    .quiesce    (lnk_quiesce),
    .mem_phase  (mem_phase),
    .fab_phase  (fab_phase),
    .mem_rst    (mem_rst),
    .fab_rst    (fab_rst),
    .hdr_taken  (hdr_taken),
    .dat_taken  (dat_taken),
    .hdr_room   (hdr_room),
    .dat_room   (dat_room),
    .hq_free    (hq_free),
    .dq_free    (dq_free),
    .hq3_free   (hq3_free),
    .hq_used    (hq_used),
    .dq_used    (dq_used),
    .hq3_used   (hq3_used),
    .tx_tok_hdr (tx_tok_hdr),
    .tx_tok_dat (tx_tok_dat)
  );
  // LINK-END

  // Queues and dispatch
  // QUEUE-BEGIN
  logic [2:0][6:0]  hq_wptr;
  logic [2:0]       hq_ren;
  logic [2:0][5:0]  hq_raddr;
  logic [2:0][63:0] hq_rdata;
  logic [5:0]       hq3_wptr;
  logic             hq3_ren;
  logic [5:0]       hq3_raddr;
  logic [63:0]      hq3_rdata;
  logic             dq_ren;
  logic [6:0]       dq_raddr;
  logic [511:0]     dq_rdata;

  rpe_hdrq u_hdrq (
    .clk_mem   (clk_mem),
    .clk_fab   (clk_fab),
    .mem_rst   (mem_rst),
    .fab_rst   (fab_rst),
    .hq_wen    (hq_wen),
    .hq_wdata  (hq_wdata),
    .hq3_word  (hq3_word),
    .hq3_last  (hq3_last),
    .hq_wptr   (hq_wptr),
    .hq_ren    (hq_ren),
    .hq_raddr  (hq_raddr),
    .hq_rdata  (hq_rdata),
    .hq3_wptr  (hq3_wptr),
    .hq3_ren   (hq3_ren),
    .hq3_raddr (hq3_raddr),
    .hq3_rdata (hq3_rdata)
  );

  rpe_dataq u_dataq (
    .clk_mem  (clk_mem),
    .mem_rst  (mem_rst),
    .dq_wen   (dq_wen),
    .dq_wdata (dq_wdata),
    .dq_ren   (dq_ren),
    .dq_raddr (dq_raddr),
    .dq_rdata (dq_rdata)
  );

  rpe_memdisp u_memdisp (
    .clk_mem      (clk_mem),
    .mem_rst      (mem_rst),
    .hq_wen       (hq_wen[2:0]),
    .dq_wen       (dq_wen),
    .hq_wptr      (hq_wptr),
    .hq_ren       (hq_ren),
    .hq_raddr     (hq_raddr),
    .hq_rdata     (hq_rdata),
    .dq_ren       (dq_ren),
    .dq_raddr     (dq_raddr),
    .dq_rdata     (dq_rdata),
    .mem_chan_en  (mem_chan_en),
    .dram_ready   (dram_ready),
    .dram_valid   (dram_valid),
    .dram_hdr     (dram_hdr),
    .dram_data    (dram_data),
    .hq_free      (hq_free),
    .dq_free      (dq_free),
    .hq_used      (hq_used),
    .dq_used      (dq_used),
    .ev_dram_sent (ev_dram_sent)
  );

  rpe_fabdisp u_fabdisp (
    .clk_fab     (clk_fab),
    .fab_rst     (fab_rst),
    .hq3_wptr    (hq3_wptr),
    .hq3_ren     (hq3_ren),
    .hq3_raddr   (hq3_raddr),
    .hq3_rdata   (hq3_rdata),
    .fab_en      (fab_en),
    .fab_ready   (fab_ready),
    .fab_valid   (fab_valid),
    .fab_last    (fab_last),
    .fab_data    (fab_data),
    .hq3_free    (hq3_free),
    .hq3_used    (hq3_used),
    .ev_fab_sent (ev_fab_sent)
  );
  // QUEUE-END

  // Registers and ring
  // RING-BEGIN
  logic [2:0]       ring_req_toggle;
  logic [2:0]       ring_req_write;
  logic [3:0]       ring_req_index;
  logic [31:0]      ring_req_wdata;
  logic [2:0]       ring_ack_toggle;
  logic [2:0]       ring_resp_error;
  logic [2:0][31:0] ring_resp_data;

  rpe_ring u_ring (
    .clk_ring       (clk_ring),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .domain_rst     ({fab_rst, mem_rst, lnk_rst}),
    .req_toggle     (ring_req_toggle),
    .req_write      (ring_req_write),
    .req_index      (ring_req_index),
    .req_wdata      (ring_req_wdata),
    .ack_toggle     (ring_ack_toggle),
    .resp_error     (ring_resp_error),
    .resp_data      (ring_resp_data)
  );

  rpe_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk_lnk          (clk_lnk),
    .clk_mem          (clk_mem),
    .clk_fab          (clk_fab),
    .lnk_rst          (lnk_rst),
    .mem_rst          (mem_rst),
    .fab_rst          (fab_rst),
    .req_toggle       (ring_req_toggle),
    .req_write        (ring_req_write),
    .req_index        (ring_req_index),
    .req_wdata        (ring_req_wdata),
    .ack_toggle       (ring_ack_toggle),
    .resp_error       (ring_resp_error),
    .resp_data        (ring_resp_data),
    .ev_accept        (ev_accept),
    .ev_crc_err       (ev_crc_err),
    .ev_frame_err     (ev_frame_err),
    .ev_seq_ahead     (ev_seq_ahead),
    .ev_dup           (ev_dup),
    .ev_drop          (ev_drop),
    .ev_nak           (ev_nak),
    .lnk_expected_seq (lnk_expected_seq),
    .lnk_nak_pending  (lnk_nak_pending),
    .lnk_crc_check_en (lnk_crc_check_en),
    .ev_dram_sent     (ev_dram_sent),
    .mem_chan_en      (mem_chan_en),
    .ev_fab_sent      (ev_fab_sent),
    .fab_en           (fab_en)
  );
  // RING-END

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
