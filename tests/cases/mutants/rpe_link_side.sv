// Link side from the scanner to the queue writes, with the CRC verdicts, the
// token room and the clock phase taken as free inputs
module rpe_link_side
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mem_phase,
  input  logic                  mem_rst,
  input  logic                  fab_rst,
  input  logic                  crc_check_en,

  input  logic [255:0]          phy_data,
  input  logic [31:0]           phy_ctl,
  input  logic                  phy_valid,

  output logic [255:0]          beat_data,
  output logic [31:0]           beat_ctl,
  output logic [3:0]            seg_start,
  output slot_t [SLOTS-1:0]     slot,
  output logic [SLOTS-1:0][3:0] slot_end,
  output logic [SLOTS-1:0]      slot_frame_err,
  input  verdict_t [SLOTS-1:0]  verdict,

  input  logic [3:0][2*SLOTS-1:0] hdr_room,
  input  logic [2:0][2*SLOTS-1:0] dat_room,
  output logic [3:0][1:0]       hdr_taken,
  output logic [2:0][1:0]       dat_taken,

  output logic                  tx_ack_valid,
  output logic                  tx_ack_nak,
  output logic [11:0]           tx_ack_seq,
  output logic [SLOTS-1:0]      ev_accept,
  output logic [SLOTS-1:0]      ev_crc_err,
  output logic [SLOTS-1:0]      ev_frame_err,
  output logic [SLOTS-1:0]      ev_seq_ahead,
  output logic [SLOTS-1:0]      ev_dup,
  output logic [SLOTS-1:0]      ev_drop,
  output logic                  ev_nak,
  output logic [11:0]           expected_seq,
  output logic                  nak_pending,

  output logic                  quiesce,
  output logic [3:0]            hq_wen,
  output logic [63:0]           hq_wdata,
  output logic                  hq3_word,
  output logic                  hq3_last,
  output logic [2:0]            dq_wen,
  output logic [511:0]          dq_wdata
);

  logic [SLOTS-1:0]      stage_staged;
  logic [SLOTS-1:0]      stage_entry;
  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] stage_idx;
  logic [SLOTS-1:0]      judge_valid;
  logic [SLOTS-1:0]      judge_keep;
  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] judge_idx;
  logic [STAGE_PACKETS-1:0][63:0] entry_word;
  logic [STAGE_PACKETS-1:0][3:0]  entry_span;
  logic [STAGE_PACKETS-1:0]       entry_ended;
  logic [STAGE_PACKETS-1:0]       entry_judged;
  logic [STAGE_PACKETS-1:0]       entry_keep;
  logic [BEAT_SEGS-1:0][STAGE_SEGMENTS/BEAT_SEGS-1:0][63:0] stage_ring;
  logic                  entry_release;
  logic [$clog2(STAGE_PACKETS)-1:0] entry_release_idx;
  logic [3:0]            segment_release;

  rpe_scanner #(
    .SLOTS (SLOTS)
  ) u_scanner (
    .clk            (clk),
    .rst            (rst),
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

  rpe_seqchk #(
    .SLOTS (SLOTS)
  ) u_seqchk (
    .clk          (clk),
    .rst          (rst),
    .crc_check_en (crc_check_en),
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
    .expected_seq (expected_seq),
    .nak_pending  (nak_pending)
  );

  rpe_stage #(
    .SLOTS (SLOTS)
  ) u_stage (
    .clk               (clk),
    .test_enable       (1'b0),
    .quiesce           (quiesce),
    .mem_rst           (mem_rst),
    .fab_rst           (fab_rst),
    .slot              (slot),
    .staged            (stage_staged),
    .staged_entry      (stage_entry),
    .staged_idx        (stage_idx),
    .judge_valid       (judge_valid),
    .judge_keep        (judge_keep),
    .judge_idx         (judge_idx),
    .expected_seq      (expected_seq),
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
    .clk               (clk),
    .test_enable       (1'b0),
    .lnk_rst           (rst),
    .mem_phase         (mem_phase),
    .mem_rst           (mem_rst),
    .fab_rst           (fab_rst),
    .quiesce           (quiesce),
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

endmodule
