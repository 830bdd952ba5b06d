// Scanner and staging buffer joined by the slot bus, every other pin free
module rpe_scan_stage
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   quiesce,
  input  logic                                   mem_rst,
  input  logic                                   fab_rst,

  input  logic [255:0]                           phy_data,
  input  logic [31:0]                            phy_ctl,
  input  logic                                   phy_valid,

  output logic [255:0]                           beat_data,
  output logic [31:0]                            beat_ctl,
  output logic [3:0]                             seg_start,
  output slot_t [SLOTS-1:0]                      slot,
  output logic [SLOTS-1:0][3:0]                  slot_end,
  output logic [SLOTS-1:0]                       slot_frame_err,

  output logic [SLOTS-1:0]                       staged,
  output logic [SLOTS-1:0]                       staged_entry,
  output logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] staged_idx_used,
  input  logic [SLOTS-1:0]                       judge_valid,
  input  logic [SLOTS-1:0]                       judge_keep,
  input  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] judge_idx,

  output logic [STAGE_PACKETS-1:0][63:0]         entry_word,
  output logic [STAGE_PACKETS-1:0][3:0]          entry_span,
  output logic [STAGE_PACKETS-1:0]               entry_ended,
  output logic [STAGE_PACKETS-1:0]               entry_judged,
  output logic [STAGE_PACKETS-1:0]               entry_keep,
  output logic [BEAT_SEGS-1:0][STAGE_SEGMENTS/BEAT_SEGS-1:0][63:0] ring,

  input  logic [11:0]                            expected_seq,
  input  logic                                   expected_drop,
  input  logic                                   entry_release,
  input  logic [$clog2(STAGE_PACKETS)-1:0]      entry_release_idx,
  input  logic [3:0]                             segment_release
);

  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] staged_idx;

  // The sequence checker loads judge_idx from staged_idx and judge_valid from
  // staged_entry at the same edge, and judge_idx is read only where judge_valid
  // is set, so an entry number counts only beside staged_entry.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      staged_idx_used[k] = staged_entry[k] ? staged_idx[k] : '0;
    end
  end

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

  rpe_stage #(
    .SLOTS (SLOTS)
  ) u_stage (
    .clk               (clk),
    .test_enable       (1'b0),
    .quiesce           (quiesce),
    .mem_rst           (mem_rst),
    .fab_rst           (fab_rst),
    .slot              (slot),
    .staged            (staged),
    .staged_entry      (staged_entry),
    .staged_idx        (staged_idx),
    .judge_valid       (judge_valid),
    .judge_keep        (judge_keep),
    .judge_idx         (judge_idx),
    .expected_seq      (expected_seq),
    .expected_drop     (expected_drop),
    .entry_word        (entry_word),
    .entry_span        (entry_span),
    .entry_ended       (entry_ended),
    .entry_judged      (entry_judged),
    .entry_keep        (entry_keep),
    .ring              (ring),
    .entry_release     (entry_release),
    .entry_release_idx (entry_release_idx),
    .segment_release   (segment_release)
  );

endmodule
