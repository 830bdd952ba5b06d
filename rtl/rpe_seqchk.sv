// Sequence checker. The packets that end in a beat are judged in stream order in
// one cycle, and one cumulative ack or nak leaves a cycle later. We keep E to
// E + SLOTS in registers, so every slot compares its sequence number against a
// register and the expected-sequence update is only a select by the accept count.
module rpe_seqchk
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  crc_check_en,
  input  logic                  mem_rst,
  input  logic                  fab_rst,

  input  verdict_t [SLOTS-1:0]  verdict,
  input  logic [SLOTS-1:0]      staged,
  input  logic [SLOTS-1:0]      staged_entry,
  input  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] staged_idx,

  input  logic [3:0][2*SLOTS-1:0] hdr_room,
  input  logic [2:0][2*SLOTS-1:0] dat_room,
  output logic [3:0][1:0]       hdr_taken,
  output logic [2:0][1:0]       dat_taken,

  output logic [SLOTS-1:0]      judge_valid,
  output logic [SLOTS-1:0]      judge_keep,
  output logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] judge_idx,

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
  output logic                  nak_pending
);

  // Expected sequence number and its successors. Up to SLOTS accepts a beat
  // move E by up to SLOTS, so the next set is taken from E to E + 2 * SLOTS.
  logic [SLOTS:0][11:0]   expect_seq;
  logic [11:0]            expect_prev;
  logic [2*SLOTS:0][11:0] expect_next;

  always_comb begin
    for (int j = 0; j <= 2 * SLOTS; j++) begin
      if (j <= SLOTS) begin
        expect_next[j] = expect_seq[j];
      end else begin
        expect_next[j] = expect_seq[SLOTS] + 12'(j - SLOTS);
      end
    end
  end

  // comparisons against registers
  logic [SLOTS-1:0][SLOTS-1:0] seq_match;
  logic [SLOTS-1:0][SLOTS-1:0] seq_behind;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [11:0] distance;
      distance = verdict[k].seq - expect_seq[0];
      for (int j = 0; j < SLOTS; j++) begin
        seq_match[k][j]  = (j <= k) && (verdict[k].seq == expect_seq[j]);
        // sign of (seq - E - j), from seq - E and a small correction
        seq_behind[k][j] = distance[11] ^ (distance[10:0] < 11'(j));
      end
    end
  end

  // Queue room for the m-th accept of a channel in this beat. The counts take
  // the accepts of the last beat a cycle late, so those are skipped here.
  logic [3:0][7:0]       hdr_room_wide;
  logic [2:0][7:0]       dat_room_wide;
  logic [3:0][SLOTS-1:0] hdr_fit;
  logic [2:0][SLOTS-1:0] dat_fit;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hdr_room_wide[c] = 8'(hdr_room[c]);
    end
    for (int c = 0; c < 3; c++) begin
      dat_room_wide[c] = 8'(dat_room[c]);
    end
    for (int m = 0; m < SLOTS; m++) begin
      for (int c = 0; c < 4; c++) begin
        hdr_fit[c][m] = hdr_room_wide[c][3'(hdr_taken[c]) + 3'(m)];
      end
      for (int c = 0; c < 3; c++) begin
        dat_fit[c][m] = dat_room_wide[c][3'(dat_taken[c]) + 3'(m)];
      end
    end
  end

  // Judgment in stream order. For every pattern of accepts among the slots
  // ahead, each slot's outcome is prepared from registers alone, so the chain
  // through the slots is only a select per slot.
  logic [SLOTS-1:0]                 is_bad;
  logic [SLOTS-1:0][2**SLOTS-1:0]   outcome;

  // Check enable of the verdict's cycle. The CRC unit's verdict register is
  // loaded in cycle 4 and this checker judges it in cycle 5, so a write of
  // LNK_CTRL bit 0 can land between the two. crc_check_en_late holds the
  // enable of cycle 4: a CRC mismatch rejects a packet only when the enable is
  // 1 in both cycles, and is counted only when the two agree (interface
  // specification, CRC check and its count). The copy needs no reset: it loads
  // the enable at every edge, reset included, so from the second edge of a
  // link reset it holds the enable's reset value of 1.
  logic crc_check_en_late;

  always_ff @(posedge clk) begin
    crc_check_en_late <= crc_check_en;
  end

  always_comb begin
    outcome = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [1:0] vc;
      logic       has_line;
      logic       domain_ok;
      vc        = verdict[k].vc;
      has_line  = (vc != 2'd3) && (verdict[k].len != 4'd0);
      domain_ok = (vc == 2'd3) ? !fab_rst : !mem_rst;
      is_bad[k] = verdict[k].frame_err || (verdict[k].crc_err && crc_check_en && crc_check_en_late);
      for (int p = 0; p < 2 ** k; p++) begin
        int  ahead;
        int  hdr_ahead;
        int  dat_ahead;
        logic room_ok;
        ahead     = 0;
        hdr_ahead = 0;
        dat_ahead = 0;
        for (int i = 0; i < k; i++) begin
          if (p[i]) begin
            ahead++;
            if (verdict[i].vc == vc) begin
              hdr_ahead++;
              if ((verdict[i].len != 4'd0) && has_line) begin
                dat_ahead++;
              end
            end
          end
        end
        room_ok = hdr_fit[vc][hdr_ahead];
        for (int c = 0; c < 3; c++) begin
          if (has_line && (vc == 2'(c))) begin
            room_ok = room_ok && dat_fit[c][dat_ahead];
          end
        end
        outcome[k][p] = verdict[k].valid && !is_bad[k] && staged[k] && domain_ok && room_ok
                        && seq_match[k][ahead];
      end
    end
  end

  logic [SLOTS-1:0] accept;
  logic [SLOTS-1:0] is_match;
  logic [SLOTS-1:0] is_replay;

  always_comb begin
    accept = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [SLOTS-1:0] ahead;
      ahead     = SLOTS'(accept & ((SLOTS'(1) << k) - 1'b1));
      accept[k] = outcome[k][ahead];
    end
    // the comparisons at each slot's own offset, selected like the outcome
    for (int k = 0; k < SLOTS; k++) begin
      logic [SLOTS-1:0]     ahead;
      logic [2**SLOTS-1:0]  match_at;
      logic [2**SLOTS-1:0]  behind_at;
      for (int p = 0; p < 2 ** SLOTS; p++) begin
        match_at[p]  = seq_match[k][$countones(p & ((1 << k) - 1))];
        behind_at[p] = seq_behind[k][$countones(p & ((1 << k) - 1))];
      end
      ahead        = SLOTS'(accept & ((SLOTS'(1) << k) - 1'b1));
      is_match[k]  = match_at[ahead];
      is_replay[k] = behind_at[ahead];
    end
  end

  // The expected-sequence update selects on the last slot's accept alone, from
  // two candidates chosen by the accepts ahead of it.
  logic [SLOTS:0][11:0] expect_stay;
  logic [SLOTS:0][11:0] expect_step;
  logic [11:0]          prev_stay;
  logic [11:0]          prev_step;

  always_comb begin
    int early;
    early = 0;
    for (int i = 0; i < SLOTS - 1; i++) begin
      early += int'(accept[i]);
    end
    for (int j = 0; j <= SLOTS; j++) begin
      expect_stay[j] = expect_next[j + early];
      expect_step[j] = expect_next[j + early + 1];
    end
    prev_stay = expect_prev;
    for (int n = 1; n < SLOTS; n++) begin
      if (early == n) begin
        prev_stay = expect_next[n - 1];
      end
    end
    prev_step = expect_next[early];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j <= SLOTS; j++) begin
        expect_seq[j] <= 12'(j);
      end
      expect_prev <= 12'hfff;
    end else begin
      expect_seq  <= accept[SLOTS-1] ? expect_step : expect_stay;
      expect_prev <= accept[SLOTS-1] ? prev_step : prev_stay;
    end
  end

  // accepts per queue, to the token counts a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_taken <= '0;
      dat_taken <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [1:0] hdr_count;
        logic [1:0] dat_count;
        hdr_count = '0;
        dat_count = '0;
        for (int k = 0; k < SLOTS; k++) begin
          if (accept[k] && (verdict[k].vc == 2'(c))) begin
            hdr_count = hdr_count + 2'd1;
            if (verdict[k].len != 4'd0) begin
              dat_count = dat_count + 2'd1;
            end
          end
        end
        hdr_taken[c] <= hdr_count;
        if (c < 3) begin
          dat_taken[c % 3] <= dat_count;
        end
      end
    end
  end

  // events and decisions, cycle 5
  logic [SLOTS-1:0] naks;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_accept    <= '0;
      ev_crc_err   <= '0;
      ev_frame_err <= '0;
      ev_seq_ahead <= '0;
      ev_dup       <= '0;
      ev_drop      <= '0;
      naks         <= '0;
      judge_valid  <= '0;
      judge_keep   <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        logic plain;
        plain = verdict[k].valid && !is_bad[k];
        ev_accept[k]    <= accept[k];
        ev_frame_err[k] <= verdict[k].valid && verdict[k].frame_err;
        ev_crc_err[k]   <= verdict[k].valid && !verdict[k].frame_err && verdict[k].crc_err
                           && (crc_check_en == crc_check_en_late);
        ev_drop[k]      <= plain && is_match[k] && !accept[k];
        ev_dup[k]       <= plain && !is_match[k] && is_replay[k];
        ev_seq_ahead[k] <= plain && !is_match[k] && !is_replay[k];
        naks[k]         <= verdict[k].valid && !accept[k] && (is_bad[k] || !is_replay[k]);
        judge_valid[k]  <= verdict[k].valid && staged_entry[k];
        judge_keep[k]   <= accept[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    judge_idx <= staged_idx;
  end

  // ack or nak for the beat, cycle 6
  logic send_nak;
  logic nak_next;

  always_comb begin
    nak_next = nak_pending;
    send_nak = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (ev_accept[k]) begin
        nak_next = 1'b0;
      end else if (naks[k]) begin
        if (!nak_next) begin
          send_nak = 1'b1;
        end
        nak_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_ack_valid <= 1'b0;
      tx_ack_nak   <= 1'b0;
      tx_ack_seq   <= '0;
      ev_nak       <= 1'b0;
      nak_pending  <= 1'b0;
    end else begin
      tx_ack_valid <= send_nak || (|ev_accept) || (|ev_dup);
      tx_ack_nak   <= send_nak;
      tx_ack_seq   <= send_nak ? expect_seq[0] : expect_prev;
      ev_nak       <= send_nak;
      nak_pending  <= nak_next;
    end
  end

  assign expected_seq = expect_seq[0];

  // Successor registers. The registers start anywhere, so each check holds
  // from a reset or from a cycle where it held.
  for (genvar j = 1; j <= SLOTS; j++) begin : g_successor
    assert property (@(posedge clk)
      (rst || (expect_seq[j] == expect_seq[0] + 12'(j))) |=> (expect_seq[j] == expect_seq[0] + 12'(j)));
  end
  assert property (@(posedge clk)
    (rst || (expect_prev == expect_seq[0] - 12'd1)) |=> (expect_prev == expect_seq[0] - 12'd1));

endmodule
