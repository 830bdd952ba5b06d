`timescale 1ns / 1ps

// Unit testbench of the link back end: sequence checker, staging, packer, tokens
module rpe_link_tb;
  import rpe_pkg::*;

  localparam int SLOTS    = 3;
  localparam int PACKETS  = 65536;
  localparam int HDR_CAP [4] = '{64, 64, 64, 32};
  localparam int DAT_CAP [3] = '{43, 43, 42};

  // clock and phases
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // Phase count 0 is the first clk_lnk cycle of a clk_fab cycle; clk_mem edges
  // fall at the ends of counts 1 and 3, clk_fab edges at the end of count 3.
  logic [1:0] phase_count = 2'd0;
  logic       mem_phase;
  logic       fab_phase;
  logic       mem_edge;
  logic       fab_edge;

  assign mem_phase = !phase_count[0];
  assign fab_phase = !phase_count[1];
  assign mem_edge  = phase_count[0];
  assign fab_edge  = (phase_count == 2'd3);

  always @(posedge clk) begin
    phase_count <= phase_count + 2'd1;
  end

  // resets
  logic lnk_rst = 1'b1;
  logic mem_rst = 1'b1;
  logic fab_rst = 1'b1;

  // front end
  slot_t    [SLOTS-1:0] slot;
  verdict_t [SLOTS-1:0] verdict;

  // queue unit side
  logic [2:0]      hq_free;
  logic [2:0]      dq_free;
  logic            hq3_free;
  logic [2:0][6:0] hq_used;
  logic [2:0][5:0] dq_used;
  logic [5:0]      hq3_used;

  // design under test, wired as in the top level
  logic [3:0]   hq_wen;
  logic [63:0]  hq_wdata;
  logic         hq3_word;
  logic         hq3_last;
  logic [2:0]   dq_wen;
  logic [511:0] dq_wdata;
  logic         tx_ack_valid;
  logic         tx_ack_nak;
  logic [11:0]  tx_ack_seq;
  logic [3:0]   tx_tok_hdr;
  logic [2:0]   tx_tok_dat;
  logic [SLOTS-1:0] ev_accept;
  logic [SLOTS-1:0] ev_crc_err;
  logic [SLOTS-1:0] ev_frame_err;
  logic [SLOTS-1:0] ev_seq_ahead;
  logic [SLOTS-1:0] ev_dup;
  logic [SLOTS-1:0] ev_drop;
  logic             ev_nak;
  logic [11:0]      lnk_expected_seq;
  logic             lnk_nak_pending;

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

  rpe_seqchk #(.SLOTS(SLOTS)) u_seqchk (
    .clk(clk), .rst(lnk_rst), .crc_check_en(1'b1), .mem_rst(mem_rst), .fab_rst(fab_rst),
    .verdict(verdict), .staged(stage_staged), .staged_entry(stage_entry), .staged_idx(stage_idx),
    .hdr_room(hdr_room), .dat_room(dat_room), .hdr_taken(hdr_taken), .dat_taken(dat_taken),
    .judge_valid(judge_valid), .judge_keep(judge_keep), .judge_idx(judge_idx),
    .tx_ack_valid(tx_ack_valid), .tx_ack_nak(tx_ack_nak), .tx_ack_seq(tx_ack_seq),
    .ev_accept(ev_accept), .ev_crc_err(ev_crc_err), .ev_frame_err(ev_frame_err),
    .ev_seq_ahead(ev_seq_ahead), .ev_dup(ev_dup), .ev_drop(ev_drop), .ev_nak(ev_nak),
    .expected_seq(lnk_expected_seq), .nak_pending(lnk_nak_pending)
  );

  rpe_stage #(.SLOTS(SLOTS)) u_stage (
    .clk(clk), .quiesce(lnk_quiesce), .mem_rst(mem_rst), .fab_rst(fab_rst),
    .slot(slot), .staged(stage_staged), .staged_entry(stage_entry), .staged_idx(stage_idx),
    .judge_valid(judge_valid), .judge_keep(judge_keep), .judge_idx(judge_idx),
    .expected_seq(lnk_expected_seq), .expected_drop(|ev_drop),
    .entry_word(entry_word), .entry_span(entry_span), .entry_ended(entry_ended), .entry_judged(entry_judged),
    .entry_keep(entry_keep), .ring(stage_ring), .entry_release(entry_release), .entry_release_idx(entry_release_idx),
    .segment_release(segment_release)
  );

  rpe_packer #(.SLOTS(SLOTS)) u_packer (
    .clk(clk), .lnk_rst(lnk_rst), .mem_phase(mem_phase), .mem_rst(mem_rst), .fab_rst(fab_rst),
    .quiesce(lnk_quiesce), .entry_word(entry_word), .entry_span(entry_span), .entry_ended(entry_ended), .entry_judged(entry_judged),
    .entry_keep(entry_keep), .ring(stage_ring), .judge_valid(judge_valid),
    .judge_keep(judge_keep), .judge_idx(judge_idx), .entry_release(entry_release),
    .entry_release_idx(entry_release_idx), .segment_release(segment_release),
    .hq_wen(hq_wen), .hq_wdata(hq_wdata), .hq3_word(hq3_word), .hq3_last(hq3_last),
    .dq_wen(dq_wen), .dq_wdata(dq_wdata)
  );

  rpe_tokens #(.SLOTS(SLOTS)) u_tokens (
    .clk(clk), .quiesce(lnk_quiesce), .mem_phase(mem_phase), .fab_phase(fab_phase),
    .mem_rst(mem_rst), .fab_rst(fab_rst), .hdr_taken(hdr_taken), .dat_taken(dat_taken),
    .hdr_room(hdr_room), .dat_room(dat_room), .hq_free(hq_free), .dq_free(dq_free),
    .hq3_free(hq3_free), .hq_used(hq_used), .dq_used(dq_used), .hq3_used(hq3_used),
    .tx_tok_hdr(tx_tok_hdr), .tx_tok_dat(tx_tok_dat)
  );

  // ------------------------------------------------------------------
  // packets

  logic [63:0] pkt_seg [PACKETS][10];
  logic [1:0]  pkt_vc [PACKETS];
  int          pkt_len [PACKETS];
  bit          pkt_spent [PACKETS];
  bit          pkt_accepted [PACKETS];
  bit          pkt_delivered [PACKETS];
  bit          pkt_lost_ok [PACKETS];
  bit          pkt_written [PACKETS];
  int          pkt_count;
  int          epoch_base;

  function automatic void make_packet(int number, logic [1:0] vc, int len);
    logic [11:0] seq;
    seq = 12'(number - epoch_base);
    pkt_vc[number]  = vc;
    pkt_len[number] = len;
    pkt_seg[number][0] = {$urandom(), 4'($urandom()), 4'(len), 2'($urandom()), vc, seq[11:8],
                          seq[7:0], 8'hFB};
    for (int i = 0; i < len; i++) begin
      pkt_seg[number][1 + i] = {$urandom(), $urandom()};
    end
    pkt_seg[number][len + 1] = {8'hFD, $urandom(), 16'($urandom()), 8'($urandom())};
    pkt_spent[number]     = 0;
    pkt_accepted[number]  = 0;
    pkt_delivered[number] = 0;
    pkt_lost_ok[number]   = 0;
    pkt_written[number]   = 0;
  endfunction

  function automatic logic [63:0] header_word(int number);
    return {pkt_seg[number][0][63:8], pkt_seg[number][pkt_len[number] + 1][7:0]};
  endfunction

  function automatic logic [511:0] line_of(int number);
    logic [511:0] line;
    line = '0;
    for (int i = 0; i < pkt_len[number]; i++) begin
      line[64 * i +: 64] = pkt_seg[number][1 + i];
    end
    return line;
  endfunction

  // ------------------------------------------------------------------
  // transmitter with go-back-N replay and tokens

  typedef struct {
    logic [63:0] data;
    int          number;
    int          kind;     // 0 header, 1 payload, 2 trailer, 3 idle
    bit          crc_bad;
    bit          cut;      // packet truncated after this segment
  } wire_seg_t;

  wire_seg_t tx_fifo [$];

  int  tx_next;            // next packet number to send
  int  tx_last;            // packets 0 .. tx_last-1 belong to the test
  int  tok_hdr [4];
  int  tok_dat [3];
  int  crc_rate;           // per mille, first transmissions only
  int  cut_rate;
  int  replay_rate;
  int  idle_rate;
  int  gap_rate;           // beats with no data

  function automatic bit can_send(int number);
    logic [1:0] vc;
    vc = pkt_vc[number];
    if (pkt_spent[number]) begin
      return 1;
    end
    if (tok_hdr[vc] == 0) begin
      return 0;
    end
    if ((vc != 2'd3) && (pkt_len[number] != 0) && (tok_dat[vc] == 0)) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic void queue_packet(int number, bit allow_errors);
    logic [1:0] vc;
    int         cut_at;
    bit         crc_bad;
    vc = pkt_vc[number];
    if (!pkt_spent[number]) begin
      pkt_spent[number] = 1;
      tok_hdr[vc]--;
      if ((vc != 2'd3) && (pkt_len[number] != 0)) begin
        tok_dat[vc]--;
      end
    end
    cut_at  = -1;
    crc_bad = 0;
    if (allow_errors && (pkt_len[number] > 0) && (($urandom() % 1000) < cut_rate)) begin
      cut_at = 1 + ($urandom() % pkt_len[number]);
    end else if (allow_errors && (($urandom() % 1000) < crc_rate)) begin
      crc_bad = 1;
    end
    for (int i = 0; i < pkt_len[number] + 2; i++) begin
      wire_seg_t s;
      s.data    = pkt_seg[number][i];
      s.number  = number;
      s.kind    = (i == 0) ? 0 : (i == pkt_len[number] + 1) ? 2 : 1;
      s.crc_bad = crc_bad;
      s.cut     = (i == cut_at);
      tx_fifo.push_back(s);
      if (i == cut_at) begin
        break;
      end
    end
    // a truncated packet is closed by the START of its own retransmission
    if (cut_at >= 0) begin
      queue_packet(number, 0);
      return;
    end
    if (($urandom() % 1000) < idle_rate) begin
      wire_seg_t s;
      s.data    = 64'h0707070707070707;
      s.number  = -1;
      s.kind    = 3;
      s.cut     = 0;
      s.crc_bad = 0;
      tx_fifo.push_back(s);
    end
  endfunction

  // fill the wire queue
  function automatic void tx_fill();
    while (tx_fifo.size() < 12) begin
      if ((replay_rate > 0) && (tx_next > epoch_base + 4) && (($urandom() % 1000) < replay_rate)) begin
        int number;
        number = tx_next - 1 - ($urandom() % 4);
        if (pkt_accepted[number]) begin
          queue_packet(number, 0);
          continue;
        end
      end
      if (tx_next < tx_last && can_send(tx_next)) begin
        queue_packet(tx_next, 1);
        tx_next++;
      end else begin
        break;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // front-end model: beats to slots, verdicts two cycles later

  int        open_number;   // packet carried across beats, -1 none
  bit        open_cut;
  bit        open_crc;
  slot_t    [SLOTS-1:0] slot_next;
  verdict_t [SLOTS-1:0] verdict_next;
  verdict_t [SLOTS-1:0] verdict_pipe;
  verdict_t [SLOTS-1:0] verdict_pipe2;
  int        beat_count;
  int        seg_beats;    // beats that carried packet segments

  function automatic verdict_t verdict_of(int number, bit frame, bit crc);
    verdict_t v;
    v.valid     = 1'b1;
    v.frame_err = frame;
    v.crc_err   = crc && !frame;
    v.seq       = {pkt_seg[number][0][19:16], pkt_seg[number][0][15:8]};
    v.vc        = pkt_vc[number];
    v.len       = 4'(pkt_len[number]);
    return v;
  endfunction

  function automatic void build_beat(bit beat_valid);
    int  n;
    bit  in_beat;
    slot_next    = '0;
    verdict_next = '0;
    n       = 0;
    in_beat = 0;
    if (!beat_valid) begin
      return;
    end
    tx_fill();
    for (int s = 0; s < 4; s++) begin
      wire_seg_t w;
      if (tx_fifo.size() == 0) begin
        break;
      end
      w = tx_fifo.pop_front();
      if (w.kind == 3) begin
        if (open_number >= 0) begin
          $error("idle segment inside a packet");
        end
        continue;
      end
      if (w.kind == 0) begin
        if (open_number >= 0) begin
          // a START closes the open packet with a framing error
          if (!in_beat) begin
            slot_next[n].valid = 1'b1;
            slot_next[n].first = 1'b0;
            slot_next[n].count = 3'd0;
            n++;
          end
          slot_next[n - 1].last = 1'b1;
          verdict_next[n - 1]   = verdict_of(open_number, 1, 0);
          open_number = -1;
        end
        slot_next[n].valid  = 1'b1;
        slot_next[n].first  = 1'b1;
        slot_next[n].count  = 3'd0;
        n++;
        in_beat     = 1;
        open_number = w.number;
        open_cut    = 0;
        open_crc    = w.crc_bad;
      end else if (!in_beat) begin
        slot_next[n].valid = 1'b1;
        slot_next[n].first = 1'b0;
        slot_next[n].count = 3'd0;
        n++;
        in_beat = 1;
      end
      slot_next[n - 1].seg[slot_next[n - 1].count] = w.data;
      slot_next[n - 1].count = slot_next[n - 1].count + 3'd1;
      if (w.cut) begin
        open_cut = 1;
      end
      if (w.kind == 2) begin
        slot_next[n - 1].last = 1'b1;
        verdict_next[n - 1]   = verdict_of(open_number, 0, open_crc);
        open_number = -1;
        in_beat     = 0;
      end
    end
    if (n > SLOTS) begin
      $fatal(1, "front-end model made %0d slots", n);
    end
    if (n > 0) begin
      seg_beats++;
    end
  endfunction

  bit beats_on;

  always @(posedge clk) begin
    bit beat_valid;
    beat_valid = beats_on && !lnk_rst && (($urandom() % 1000) >= gap_rate);
    build_beat(beat_valid);
    slot         <= slot_next;
    verdict_pipe  <= verdict_next;
    verdict_pipe2 <= verdict_pipe;
    verdict       <= verdict_pipe2;
    beat_count   <= beat_count + 1;
  end

  // ------------------------------------------------------------------
  // reference checker: judgments at cycle 5, message at cycle 6

  logic [11:0] ref_expect;
  bit          ref_nak;
  verdict_t [SLOTS-1:0] verdict_q;
  bit          msg_valid;
  bit          msg_nak;
  logic [11:0] msg_seq;
  int          errors;
  int          naks_seen;
  int          drops_seen;
  int          accepts_seen;
  bit          drops_allowed;
  int          packet_of_seq [4096];

  always @(posedge clk) begin
    verdict_q <= verdict;
  end

  always @(posedge clk) begin
    if (lnk_rst) begin
      ref_expect = '0;
      ref_nak    = 0;
      msg_valid  = 0;
    end else begin
      bit any_nak;
      bit any_ack;
      bit pending;
      // message for the beat judged last cycle
      if (tx_ack_valid !== msg_valid || (msg_valid && (tx_ack_nak !== msg_nak
          || tx_ack_seq !== msg_seq))) begin
        $error("%0t: message %b %b %03h, expected %b %b %03h", $time, tx_ack_valid,
               tx_ack_nak, tx_ack_seq, msg_valid, msg_nak, msg_seq);
        errors++;
      end
      if (ev_nak !== (msg_valid && msg_nak)) begin
        $error("%0t: ev_nak mismatch", $time);
        errors++;
      end
      if (lnk_nak_pending !== ref_nak) begin
        $error("%0t: nak pending %b, reference %b", $time, lnk_nak_pending, ref_nak);
        errors++;
      end
      any_nak = 0;
      any_ack = 0;
      pending = ref_nak;
      for (int k = 0; k < SLOTS; k++) begin
        verdict_t v;
        logic [5:0] got;
        logic [5:0] want;
        v    = verdict_q[k];
        got  = {ev_accept[k], ev_crc_err[k], ev_frame_err[k], ev_seq_ahead[k], ev_dup[k],
                ev_drop[k]};
        want = '0;
        if (v.valid) begin
          logic [11:0] behind;
          behind = ref_expect - v.seq;
          if (v.frame_err) begin
            want = 6'b001000;
          end else if (v.crc_err) begin
            want = 6'b010000;
          end else if (v.seq == ref_expect) begin
            want = ev_accept[k] ? 6'b100000 : 6'b000001;
          end else if (behind >= 12'd1 && behind <= 12'd2048) begin
            want = 6'b000010;
          end else begin
            want = 6'b000100;
          end
          if (want[5]) begin
            ref_expect = ref_expect + 12'd1;
            pending    = 0;
            any_ack    = 1;
            pkt_accepted[packet_of_seq[v.seq]] = 1;
            accepts_seen++;
          end else if (want[1]) begin
            any_ack = 1;
          end else begin
            if (!pending) begin
              any_nak = 1;
            end
            pending = 1;
          end
          if (want[0]) begin
            drops_seen++;
            if (!drops_allowed) begin
              $error("%0t: packet %03h dropped for room, tokens or reset", $time, v.seq);
              errors++;
            end
          end
        end
        if (got !== want) begin
          $error("%0t: slot %0d events %b, expected %b", $time, k, got, want);
          errors++;
        end
      end
      ref_nak   = pending;
      msg_valid = any_nak || any_ack;
      msg_nak   = any_nak;
      msg_seq   = any_nak ? ref_expect : ref_expect - 12'd1;
      if (any_nak) begin
        naks_seen++;
      end
      if (lnk_expected_seq !== ref_expect) begin
        $error("%0t: expected sequence %03h, reference %03h", $time, lnk_expected_seq, ref_expect);
        errors++;
      end
    end
  end

  // Transmitter reacts to the message at the pins. A nak is sent once per
  // error episode, so a replay timer covers a retransmission that is lost too.
  int tx_acked;
  int tx_quiet;

  always @(posedge clk) begin
    if (!lnk_rst && !tx_ack_valid && tx_acked < tx_next) begin
      tx_quiet++;
      if (tx_quiet > 64) begin
        tx_quiet = 0;
        tx_next  = tx_acked;
      end
    end
    if (!lnk_rst && tx_ack_valid) begin
      int expect_number;
      tx_quiet      = 0;
      expect_number = epoch_base + int'(tx_ack_seq) + (tx_ack_nak ? 0 : 1);
      while (expect_number + 2048 <= tx_next) begin
        expect_number += 4096;
      end
      if (expect_number > tx_acked) begin
        tx_acked = expect_number;
      end
      if (tx_ack_nak) begin
        int rewind;
        rewind = expect_number;
        // keep the rest of the packet on the wire, drop the packets behind it
        begin
          int keep;
          keep = 0;
          while (keep < tx_fifo.size() && tx_fifo[keep].kind != 0) begin
            keep++;
          end
          while (tx_fifo.size() > keep) begin
            void'(tx_fifo.pop_back());
          end
        end
        if (rewind < tx_next) begin
          tx_next = rewind;
        end
      end
    end
  end

  // token returns
  always @(posedge clk) begin
    if (!lnk_rst) begin
      for (int c = 0; c < 4; c++) begin
        if (tx_tok_hdr[c]) begin
          tok_hdr[c]++;
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (tx_tok_dat[c]) begin
          tok_dat[c]++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // queue unit and dispatcher model

  logic [63:0]  q_hdr [4][$];
  logic [511:0] q_line [3][$];
  logic [63:0]  q_rec_word1 [$];
  int           q_lines_due [3];      // headers with payload written
  int           q_lines_written [3];
  logic [63:0]  rec_header;
  bit           rec_open;
  int           mem_ready_rate;      // per mille of clk_mem cycles
  int           fab_ready_rate;
  int           delivered;
  int           last_delivered [4];

  function automatic int number_of(logic [63:0] word);
    logic [11:0] seq;
    seq = {word[19:16], word[15:8]};
    return packet_of_seq[seq];
  endfunction

  function automatic void deliver(int c, logic [63:0] word, logic [511:0] line, bit has_line,
                                  logic [63:0] word1, bit has_word1);
    int number;
    number = number_of(word);
    if (word !== header_word(number)) begin
      $error("%0t: channel %0d header %h, expected %h", $time, c, word, header_word(number));
      errors++;
    end
    if (pkt_vc[number] != 2'(c)) begin
      $error("%0t: packet %0d on channel %0d", $time, number, c);
      errors++;
    end
    if (has_line && line !== line_of(number)) begin
      $error("%0t: channel %0d line of packet %0d differs", $time, c, number);
      errors++;
    end
    if (has_word1 && word1 !== pkt_seg[number][1]) begin
      $error("%0t: management payload of packet %0d differs", $time, number);
      errors++;
    end
    if (!pkt_accepted[number] || pkt_delivered[number]) begin
      $error("%0t: packet %0d delivered twice or never accepted", $time, number);
      errors++;
    end
    if (number <= last_delivered[c]) begin
      $error("%0t: channel %0d out of order (%0d after %0d)", $time, c, number,
             last_delivered[c]);
      errors++;
    end
    last_delivered[c]     = number;
    pkt_delivered[number] = 1;
    delivered++;
  endfunction

  // writes at clk_mem edges
  always @(posedge clk) begin
    if (mem_edge) begin
      for (int c = 0; c < 3; c++) begin
        if (dq_wen[c] && !mem_rst) begin
          q_line[c].push_back(dq_wdata);
          q_lines_written[c]++;
        end
        if (hq_wen[c] && !mem_rst) begin
          q_hdr[c].push_back(hq_wdata);
          pkt_written[number_of(hq_wdata)] = 1;
          if (hq_wdata[27:24] != 4'd0) begin
            q_lines_due[c]++;
            if (q_lines_due[c] > q_lines_written[c]) begin
              $error("%0t: channel %0d header written before its line", $time, c);
              errors++;
            end
          end
        end
      end
      if (hq_wen[3] && !fab_rst) begin
        if (!hq3_word) begin
          rec_header = hq_wdata;
          rec_open   = !hq3_last;
          if (hq3_last) begin
            q_hdr[3].push_back(hq_wdata);
            pkt_written[number_of(hq_wdata)] = 1;
            q_rec_word1.push_back('0);
          end
        end else begin
          if (!rec_open) begin
            $error("%0t: management payload word without header", $time);
            errors++;
          end
          q_hdr[3].push_back(rec_header);
          pkt_written[number_of(rec_header)] = 1;
          q_rec_word1.push_back(hq_wdata);
          rec_open = 0;
        end
      end
      if ($countones(hq_wen) > 1 || $countones(dq_wen) > 1) begin
        $error("%0t: two header or two line writes at one edge", $time);
        errors++;
      end
    end
  end

  // memory channels: one packet per clk_mem cycle, round robin
  int rr;
  always @(posedge clk) begin
    if (mem_edge) begin
      hq_free <= '0;
      dq_free <= '0;
      if (mem_rst) begin
        for (int c = 0; c < 3; c++) begin
          q_hdr[c].delete();
          q_line[c].delete();
          q_lines_due[c]     = 0;
          q_lines_written[c] = 0;
          hq_used[c] <= '0;
          dq_used[c] <= '0;
        end
      end else begin
        int taken;
        taken = -1;
        for (int i = 0; i < 3; i++) begin
          int c;
          c = (rr + i) % 3;
          if (taken < 0 && q_hdr[c].size() > 0 && (($urandom() % 1000) < mem_ready_rate)) begin
            taken = c;
          end
        end
        for (int c = 0; c < 3; c++) begin
          int hdr_change;
          int dat_change;
          hdr_change = 0;
          dat_change = 0;
          if (hq_wen[c]) hdr_change++;
          if (dq_wen[c]) dat_change++;
          if (taken == c) begin
            logic [63:0]  word;
            logic [511:0] line;
            bit           has_line;
            word     = q_hdr[c].pop_front();
            has_line = word[27:24] != 4'd0;
            line     = '0;
            if (has_line) begin
              line = q_line[c].pop_front();
            end
            deliver(c, word, line, has_line, '0, 0);
            hq_free[c] <= 1'b1;
            dq_free[c] <= has_line;
            hdr_change--;
            if (has_line) dat_change--;
            rr = c + 1;
          end
          hq_used[c] <= hq_used[c] + 7'(hdr_change);
          dq_used[c] <= dq_used[c] + 6'(dat_change);
        end
      end
    end
  end

  // management channel: one record per clk_fab cycle at most
  always @(posedge clk) begin
    if (fab_edge) begin
      hq3_free <= 1'b0;
      if (fab_rst) begin
        q_hdr[3].delete();
        q_rec_word1.delete();
        hq3_used <= '0;
        rec_open = 0;
      end else begin
        int change;
        change = (hq_wen[3] && hq3_last) ? 1 : 0;
        if (q_hdr[3].size() > 0 && (($urandom() % 1000) < fab_ready_rate)) begin
          logic [63:0] word;
          logic [63:0] word1;
          word  = q_hdr[3].pop_front();
          word1 = q_rec_word1.pop_front();
          deliver(3, word, '0, 0, word1, word[27:24] != 4'd0);
          hq3_free <= 1'b1;
          change--;
        end
        hq3_used <= hq3_used + 6'(change);
      end
    end else if (mem_edge && !fab_rst && hq_wen[3] && hq3_last) begin
      hq3_used <= hq3_used + 6'd1;
    end
  end

  // ------------------------------------------------------------------
  // test sequences

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_all();
    lnk_rst = 1'b1;
    mem_rst = 1'b1;
    fab_rst = 1'b1;
    hq_free  = '0;
    dq_free  = '0;
    hq3_free = 1'b0;
    hq_used  = '0;
    dq_used  = '0;
    hq3_used = '0;
    for (int c = 0; c < 4; c++) begin
      q_hdr[c].delete();
      tok_hdr[c] = 0;
      last_delivered[c] = -1;
    end
    for (int c = 0; c < 3; c++) begin
      q_line[c].delete();
      q_lines_due[c] = 0;
      q_lines_written[c] = 0;
      tok_dat[c] = 0;
    end
    q_rec_word1.delete();
    tx_fifo.delete();
    open_number = -1;
    wait_cycles(8);
    @(posedge clk);
    while (!mem_edge) @(posedge clk);
    mem_rst <= 1'b0;
    while (!fab_edge) @(posedge clk);
    fab_rst <= 1'b0;
    lnk_rst <= 1'b0;
    wait_cycles(80);
  endtask

  function automatic void check_tokens(string name);
    for (int c = 0; c < 4; c++) begin
      if (tok_hdr[c] != HDR_CAP[c]) begin
        $error("%s: channel %0d holds %0d header tokens, expected %0d", name, c, tok_hdr[c],
               HDR_CAP[c]);
        errors++;
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (tok_dat[c] != DAT_CAP[c]) begin
        $error("%s: channel %0d holds %0d data tokens, expected %0d", name, c, tok_dat[c],
               DAT_CAP[c]);
        errors++;
      end
    end
  endfunction

  // send packets [first, last) and wait until all are delivered
  task automatic run_packets(string name, int first, int last, int limit);
    int start;
    start   = $time;
    tx_last = last;
    wait_cycles(1);
    while (1) begin
      bit done;
      done = (tx_next >= last) && (tx_fifo.size() == 0);
      for (int n = first; n < last; n++) begin
        if (!pkt_delivered[n] && !pkt_lost_ok[n]) begin
          done = 0;
          break;
        end
      end
      if (done) begin
        break;
      end
      if ($time - start > limit) begin
        int missing;
        missing = 0;
        for (int n = first; n < last; n++) begin
          if (!pkt_delivered[n] && !pkt_lost_ok[n]) begin
            missing++;
          end
        end
        $error("%s: %0d packets undelivered after %0d cycles", name, missing, limit);
        errors++;
        break;
      end
      @(posedge clk);
    end
    wait_cycles(150);
    check_tokens(name);
  endtask

  function automatic int new_packet(logic [1:0] vc, int len);
    int number;
    number = pkt_count;
    make_packet(number, vc, len);
    packet_of_seq[(number - epoch_base) % 4096] = number;
    pkt_count++;
    return number;
  endfunction

  // sixteen packets of one size, back to back in one channel
  task automatic burst(int segments, int lead, string name);
    int first;
    int naks_before;
    naks_before = naks_seen;
    first = pkt_count;
    for (int i = 0; i < 16; i++) begin
      void'(new_packet(2'd0, segments - 2));
    end
    // leading idle segments set the packet alignment within the beat
    for (int i = 0; i < lead; i++) begin
      wire_seg_t s;
      s.data = '0;
      s.number = -1;
      s.kind = 3;
      s.cut = 0;
      s.crc_bad = 0;
      tx_fifo.push_back(s);
    end
    run_packets(name, first, pkt_count, 2000);
    if (naks_seen != naks_before) begin
      $error("%s: %0d naks in a burst", name, naks_seen - naks_before);
      errors++;
    end
  endtask


  // peak staging use of a burst, in payload segments
  int min_free;

  always @(posedge clk) begin
    if (!lnk_quiesce && (int'(u_stage.free_segments) < min_free)) begin
      min_free = u_stage.free_segments;
    end
  end

  // sixteen packets of the given sizes in one channel, from empty, at one clk_mem phase
  task automatic mix_burst(int sizes[16], int phase, string name, output int peak);
    int first;
    int naks_before;
    string text;
    naks_before = naks_seen;
    first = pkt_count;
    text = "";
    for (int i = 0; i < 16; i++) begin
      void'(new_packet(2'd0, sizes[i] - 2));
      text = {text, $sformatf(" %0d", 8 * sizes[i])};
    end
    while (phase_count[0] != phase[0]) @(posedge clk);
    min_free = STAGE_SEGMENTS;
    run_packets(name, first, pkt_count, 2000);
    peak = STAGE_SEGMENTS - min_free;
    if (naks_seen != naks_before) begin
      $error("%s: %0d naks, peak %0d segments, bytes%s", name, naks_seen - naks_before, peak, text);
      errors++;
    end
  endtask

  // Worst mixes: k packets of one size then 16 - k of another, and two sizes
  // alternating, every pair of sizes, both clk_mem phases.
  task automatic mix_search();
    int worst;
    int worst_run;
    string worst_name;
    worst = 0;
    for (int a = 2; a <= 10; a++) begin
      for (int b = 2; b <= 10; b++) begin
        for (int k = 0; k <= 16; k++) begin
          for (int phase = 0; phase < 2; phase++) begin
            int sizes[16];
            int peak;
            string name;
            if ((k > 0 && k < 16) || (k == 0 && a == 2)) begin
              for (int i = 0; i < 16; i++) sizes[i] = (i < k) ? a : b;
              name = $sformatf("mix %0d x %0d then %0d x %0d bytes phase %0d", k, 8 * a, 16 - k,
                               8 * b, phase);
              mix_burst(sizes, phase, name, peak);
              if (peak > worst) begin
                worst = peak;
                worst_name = name;
              end
            end
          end
        end
        for (int phase = 0; phase < 2; phase++) begin
          int sizes[16];
          int peak;
          string name;
          for (int i = 0; i < 16; i++) sizes[i] = (i % 2) ? b : a;
          name = $sformatf("mix %0d and %0d bytes alternating phase %0d", 8 * a, 8 * b, phase);
          mix_burst(sizes, phase, name, peak);
          if (peak > worst) begin
            worst = peak;
            worst_name = name;
          end
        end
      end
    end
    // random mixes, each at both clk_mem phases
    for (int n = 0; n < 300; n++) begin
      int sizes[16];
      string text;
      text = "";
      for (int i = 0; i < 16; i++) begin
        sizes[i] = 2 + ($urandom() % 9);
        text = {text, $sformatf(" %0d", 8 * sizes[i])};
      end
      for (int phase = 0; phase < 2; phase++) begin
        int peak;
        string name;
        name = $sformatf("random mix of bytes%s phase %0d", text, phase);
        mix_burst(sizes, phase, name, peak);
        if (peak > worst) begin
          worst = peak;
          worst_name = name;
        end
      end
    end
    $display("FIGURE stage_peak_segments %0d (%s)", worst, worst_name);
  endtask

  // Link reset in mid-traffic. Packets in the queues still drain, packets in
  // staging and the packer are lost, and the transmitter restarts with no tokens
  // and sequence 0. A packet is on the wire in the first cycle after the reset.
  task automatic link_reset(int number, int delay, int length);
    int first;
    int second;
    int lost;
    int staged_segments;
    int owed_lines;
    int held;
    logic [2:0][6:0] used_at_reload;
    logic [2:0][5:0] lines_at_reload;
    first = pkt_count;
    for (int i = 0; i < 150; i++) begin
      void'(new_packet(2'(i % 3), 1 + ($urandom() % 4)));
    end
    tx_last = pkt_count;
    wait_cycles(delay);
    staged_segments = STAGE_SEGMENTS - u_stage.free_segments;
    owed_lines      = $countones(u_packer.owed);
    held            = q_hdr[0].size() + q_hdr[1].size() + q_hdr[2].size();
    lnk_rst <= 1'b1;
    @(posedge clk);
    tx_fifo.delete();
    open_number = -1;
    for (int c = 0; c < 4; c++) tok_hdr[c] = 0;
    for (int c = 0; c < 3; c++) tok_dat[c] = 0;
    tx_next = tx_last;
    wait_cycles(length);

    // a new epoch, its first packet on the wire as the reset ends
    epoch_base = pkt_count;
    second     = pkt_count;
    for (int i = 0; i < 100; i++) begin
      void'(new_packet(2'(i % 3), $urandom() % 9));
    end
    tx_acked = second;
    queue_packet(second, 1'b0);
    tx_next = second + 1;
    tx_last = pkt_count;
    lnk_rst <= 1'b0;
    @(posedge clk);
    #0.1;
    if (slot_next[0].valid !== 1'b1 || slot_next[0].first !== 1'b1) begin
      $error("link reset %0d: no packet in the first cycle after the reset", number);
      errors++;
    end
    while (lnk_quiesce) @(posedge clk);
    if (int'(u_stage.free_segments) != STAGE_SEGMENTS || int'(u_stage.free_packets) != STAGE_PACKETS
        || (|u_packer.owed)) begin
      $error("link reset %0d: staging not empty after the flush", number);
      errors++;
    end
    used_at_reload = hq_used;
    lines_at_reload = dq_used;
    @(posedge clk);
    #0.1;
    begin
      int counts [3][2];
      counts[0] = '{u_tokens.g_mem[0].u_hdr.count, u_tokens.g_mem[0].u_dat.count};
      counts[1] = '{u_tokens.g_mem[1].u_hdr.count, u_tokens.g_mem[1].u_dat.count};
      counts[2] = '{u_tokens.g_mem[2].u_hdr.count, u_tokens.g_mem[2].u_dat.count};
      for (int c = 0; c < 3; c++) begin
        if (counts[c][0] != used_at_reload[c] || counts[c][1] != lines_at_reload[c]) begin
          $error("link reset %0d: channel %0d counts %0d %0d after the reload, queue holds %0d %0d",
                 number, c, counts[c][0], counts[c][1], used_at_reload[c], lines_at_reload[c]);
          errors++;
        end
      end
    end
    lost = 0;
    for (int n = first; n < second; n++) begin
      if (!pkt_written[n]) begin
        pkt_lost_ok[n] = 1;
        lost++;
      end
    end
    $display("link reset %0d: %0d staged segments, %0d lines owed, %0d queued, %0d packets lost",
             number, staged_segments, owed_lines, held, lost);
    run_packets($sformatf("link reset %0d", number), first, pkt_count, 20000);
  endtask

  int seed;
  int cycles_start;
  int beats_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pkt_count      = 0;
    epoch_base     = 0;
    tx_next        = 0;
    tx_acked       = 0;
    tx_quiet       = 0;
    crc_rate       = 0;
    cut_rate       = 0;
    replay_rate    = 0;
    idle_rate      = 0;
    gap_rate       = 0;
    drops_allowed  = 0;
    mem_ready_rate = 1000;
    fab_ready_rate = 1000;
    errors         = 0;
    beats_on       = 1;
    reset_all();
    check_tokens("reset");

    if ($test$plusargs("mixes")) begin
      mix_search();
      $display("%0d packets delivered", delivered);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $error("FAIL: %0d errors", errors);
      end
      $finish;
    end

    // bursts of every size, both clk_mem phases, four alignments
    for (int segments = 2; segments <= 10; segments++) begin
      for (int lead = 0; lead < 8; lead++) begin
        wait_cycles(lead % 2);
        burst(segments, lead % 4, $sformatf("burst %0d bytes lead %0d", 8 * segments, lead));
      end
    end

    // eight 16-byte packets, then eight 80-byte packets
    begin
      int first;
      int naks_before;
      naks_before = naks_seen;
      first = pkt_count;
      for (int i = 0; i < 8; i++) void'(new_packet(2'd1, 0));
      for (int i = 0; i < 8; i++) void'(new_packet(2'd1, 8));
      run_packets("mixed burst", first, pkt_count, 2000);
      if (naks_seen != naks_before) begin
        $error("mixed burst: %0d naks", naks_seen - naks_before);
        errors++;
      end
    end

    // random mixed bursts of 16
    for (int b = 0; b < 20; b++) begin
      int first;
      int naks_before;
      naks_before = naks_seen;
      first = pkt_count;
      for (int i = 0; i < 16; i++) void'(new_packet(2'd2, $urandom() % 9));
      wait_cycles($urandom() % 2);
      run_packets("random burst", first, pkt_count, 2000);
      if (naks_seen != naks_before) begin
        string sizes;
        sizes = "";
        for (int n = first; n < pkt_count; n++) begin
          sizes = {sizes, $sformatf(" %0d", 16 + 8 * pkt_len[n])};
        end
        $error("random burst %0d: %0d naks, bytes%s", b, naks_seen - naks_before, sizes);
        errors++;
      end
    end

    // sustained 64 to 80 bytes on the memory channels, controller always ready
    begin
      int first;
      int naks_before;
      int cycles;
      int beats;
      naks_before = naks_seen;
      first = pkt_count;
      for (int i = 0; i < 600; i++) void'(new_packet(2'($urandom() % 3), 6 + ($urandom() % 3)));
      cycles_start = beat_count;
      beats_start  = seg_beats;
      run_packets("sustained", first, pkt_count, 4000);
      cycles = beat_count - cycles_start - 150;
      beats  = seg_beats - beats_start;
      if (naks_seen != naks_before) begin
        $error("sustained: %0d naks", naks_seen - naks_before);
        errors++;
      end
      $display("sustained: %0d packet beats in %0d cycles", beats, cycles);
    end

    // errors, replays, management traffic and a slow controller
    begin
      int first;
      crc_rate       = 30;
      cut_rate       = 30;
      replay_rate    = 20;
      idle_rate      = 100;
      gap_rate       = 50;
      mem_ready_rate = 300;
      fab_ready_rate = 500;
      drops_allowed  = 1;
      first = pkt_count;
      for (int i = 0; i < 1500; i++) begin
        logic [1:0] vc;
        vc = 2'($urandom() % 4);
        void'(new_packet(vc, (vc == 2'd3) ? ($urandom() % 2) : ($urandom() % 9)));
      end
      run_packets("errors", first, pkt_count, 60000);
      $display("errors: %0d naks, %0d room or token drops", naks_seen, drops_seen);
    end

    // drain-side resets in mid-traffic; their packets may be lost, the tokens may not
    for (int r = 0; r < 6; r++) begin
      int first;
      int lost;
      crc_rate       = 0;
      cut_rate       = 0;
      replay_rate    = 0;
      mem_ready_rate = 700;
      fab_ready_rate = 700;
      first = pkt_count;
      for (int i = 0; i < 200; i++) begin
        logic [1:0] vc;
        vc = 2'($urandom() % 4);
        void'(new_packet(vc, (vc == 2'd3) ? ($urandom() % 2) : ($urandom() % 9)));
      end
      fork
        run_packets((r % 2) ? "fabric reset" : "memory reset", first, pkt_count, 20000);
        begin
          wait_cycles(100 + $urandom() % 200);
          while (!((r % 2) ? fab_edge : mem_edge)) @(posedge clk);
          if (r % 2) fab_rst <= 1'b1; else mem_rst <= 1'b1;
          wait_cycles(4 * (1 + $urandom() % 4));
          while (!((r % 2) ? fab_edge : mem_edge)) @(posedge clk);
          if (r % 2) fab_rst <= 1'b0; else mem_rst <= 1'b0;
          @(posedge clk);
          lost = 0;
          for (int n = first; n < pkt_count; n++) begin
            if (pkt_accepted[n] && !pkt_delivered[n] && ((pkt_vc[n] == 2'd3) == (r % 2 == 1))) begin
              pkt_lost_ok[n] = 1;
              lost++;
            end
          end
          $display("reset %0d: %0d accepted packets flushed", r, lost);
        end
      join
    end

    // link resets in mid-traffic, with a slow controller so that the queues hold entries
    mem_ready_rate = 150;
    fab_ready_rate = 1000;
    gap_rate       = 0;
    idle_rate      = 0;
    drops_allowed  = 1;
    for (int r = 0; r < 8; r++) begin
      link_reset(r, 20 + $urandom() % 60, 4 + $urandom() % 8);
    end

    $display("%0d packets delivered", delivered);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
