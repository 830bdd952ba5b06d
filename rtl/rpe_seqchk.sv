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
  input  logic [SLOTS-1:0][3:0] staged_idx,

  input  logic [3:0][SLOTS-1:0] hdr_room,
  input  logic [2:0][SLOTS-1:0] dat_room,
  output logic [3:0][1:0]       hdr_taken,
  output logic [2:0][1:0]       dat_taken,

  output logic [SLOTS-1:0]      judge_valid,
  output logic [SLOTS-1:0]      judge_keep,
  output logic [SLOTS-1:0][3:0] judge_idx,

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

  // expected sequence number and its successors
  logic [SLOTS:0][11:0] expect_seq;
  logic [11:0]          expect_prev;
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

  // Judgment in stream order. The accepts so far, in all and per channel, are
  // kept one-hot, so each later slot selects its comparison and room flag.
  logic [SLOTS-1:0] accept;
  logic [SLOTS-1:0] is_bad;
  logic [SLOTS-1:0] is_match;
  logic [SLOTS-1:0] is_replay;
  logic [SLOTS:0]   taken;

  always_comb begin
    logic [SLOTS-1:0]      offset;
    logic [3:0][SLOTS-1:0] hdr_offset;
    logic [2:0][SLOTS-1:0] dat_offset;
    offset     = SLOTS'(1);
    hdr_offset = {4{SLOTS'(1)}};
    dat_offset = {3{SLOTS'(1)}};
    for (int k = 0; k < SLOTS; k++) begin
      logic [1:0] vc;
      logic       has_line;
      logic       domain_ok;
      logic       room_ok;
      vc        = verdict[k].vc;
      has_line  = (vc != 2'd3) && (verdict[k].len != 4'd0);
      domain_ok = (vc == 2'd3) ? !fab_rst : !mem_rst;
      room_ok   = |(hdr_room[vc] & hdr_offset[vc]);
      for (int c = 0; c < 3; c++) begin
        if (has_line && (vc == 2'(c))) begin
          room_ok = room_ok && (|(dat_room[c] & dat_offset[c]));
        end
      end
      is_bad[k]    = verdict[k].frame_err || (verdict[k].crc_err && crc_check_en);
      is_match[k]  = |(seq_match[k] & offset);
      is_replay[k] = |(seq_behind[k] & offset);
      accept[k]    = verdict[k].valid && !is_bad[k] && is_match[k] && staged[k]
                     && domain_ok && room_ok;
      if (accept[k]) begin
        offset         = offset << 1;
        hdr_offset[vc] = hdr_offset[vc] << 1;
        for (int c = 0; c < 3; c++) begin
          if (has_line && (vc == 2'(c))) begin
            dat_offset[c] = dat_offset[c] << 1;
          end
        end
      end
    end
  end

  // accepts per queue, to the token counts
  always_comb begin
    hdr_taken = '0;
    dat_taken = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (accept[k] && (verdict[k].vc == 2'(c))) begin
          hdr_taken[c] = hdr_taken[c] + 2'd1;
          if ((c < 3) && (verdict[k].len != 4'd0)) begin
            dat_taken[c % 3] = dat_taken[c % 3] + 2'd1;
          end
        end
      end
    end
  end

  // expected sequence update, a select by the accept count
  always_comb begin
    taken = '0;
    for (int n = 0; n <= SLOTS; n++) begin
      taken[n] = ($countones(accept) == n);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j <= SLOTS; j++) begin
        expect_seq[j] <= 12'(j);
      end
      expect_prev <= 12'hfff;
    end else begin
      for (int j = 0; j <= SLOTS; j++) begin
        for (int n = 0; n <= SLOTS; n++) begin
          if (taken[n]) begin
            expect_seq[j] <= expect_next[j + n];
          end
        end
      end
      for (int n = 1; n <= SLOTS; n++) begin
        if (taken[n]) begin
          expect_prev <= expect_next[n - 1];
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
                           && crc_check_en;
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

  // successor registers
  for (genvar j = 1; j <= SLOTS; j++) begin : g_successor
    assert property (@(posedge clk) disable iff (rst) expect_seq[j] == expect_seq[0] + 12'(j));
  end
  assert property (@(posedge clk) disable iff (rst) expect_prev == expect_seq[0] - 12'd1);

endmodule
