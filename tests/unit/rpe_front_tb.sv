// Unit testbench of the front end: scanner and CRC against a segment-serial model
module rpe_front_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rpe_pkg::*;

  parameter int SLOTS = 3;
  parameter int BEATS = 40000;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  ctl;
  } seg_t;

  typedef struct {
    bit          first;
    bit          last;
    bit          err;
    bit          crc_bad;
    int          count;
    int          start_at;
    logic [63:0] seg [4];
    logic [11:0] seq;
    logic [1:0]  vc;
    logic [3:0]  len;
  } record_t;

  typedef struct {
    bit      lost_slot;
    bit      lost_verdict;
    int      records;
    record_t record [SLOTS];
  } expect_t;

  // Clock and DUT

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #500 clk = ~clk;

  logic [255:0] phy_data;
  logic [31:0]  phy_ctl;
  logic         phy_valid;
  logic         crc_check_en;

  logic [255:0]          beat_data;
  logic [31:0]           beat_ctl;
  logic [3:0]            seg_start;
  slot_t    [SLOTS-1:0]  slot;
  logic [SLOTS-1:0][3:0] slot_end;
  logic [SLOTS-1:0]      slot_frame_err;
  verdict_t [SLOTS-1:0]  verdict;

  rpe_scanner #(.SLOTS(SLOTS)) u_scanner (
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

  rpe_crc #(.SLOTS(SLOTS)) u_crc (
    .clk            (clk),
    .rst            (rst),
    .crc_check_en   (crc_check_en),
    .beat_data      (beat_data),
    .beat_ctl       (beat_ctl),
    .seg_start      (seg_start),
    .slot           (slot),
    .slot_end       (slot_end),
    .slot_frame_err (slot_frame_err),
    .verdict        (verdict)
  );

  // Bit-serial CRC-32

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C11DB7;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] byte_of(logic [63:0] data, int b);
    return data[8*b +: 8];
  endfunction

  // Stream generator

  seg_t stream [$];
  int   phase;
  int   seq_next;

  function automatic seg_t idle_segment();
    seg_t idle;
    idle.data = {$urandom, $urandom};
    idle.ctl  = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'h00;
    if (idle.ctl[0] && idle.data[7:0] == SYM_START) begin
      idle.data[7:0] = 8'h00;
    end
    return idle;
  endfunction

  function automatic void push_packet(int len, int vc, int fault);
    seg_t        segs [$];
    seg_t        seg;
    logic [31:0] crc;
    logic [63:0] header;
    logic [63:0] trailer;
    header = {$urandom, $urandom};
    header[7:0]   = SYM_START;
    header[15:8]  = seq_next[7:0];
    header[19:16] = seq_next[11:8];
    header[21:20] = vc[1:0];
    header[27:24] = len[3:0];
    seq_next = (seq_next + 1) % 4096;
    segs.push_back('{data: header, ctl: 8'h01});
    for (int i = 0; i < len; i++) begin
      segs.push_back('{data: {$urandom, $urandom}, ctl: 8'h00});
    end
    trailer = {$urandom, $urandom};
    trailer[63:56] = SYM_END;
    segs.push_back('{data: trailer, ctl: 8'h80});

    // CRC over every byte, with START, CRC and END bytes as zero
    crc = 32'hFFFF_FFFF;
    foreach (segs[i]) begin
      for (int b = 0; b < 8; b++) begin
        logic [7:0] value;
        value = byte_of(segs[i].data, b);
        if (i == 0 && b == 0) value = 8'h00;
        if (i == segs.size() - 1 && b >= 3) value = 8'h00;
        crc = crc_byte(crc, value);
      end
    end
    crc = ~crc;
    segs[segs.size()-1].data[55:24] = crc;

    // faults
    case (fault)
      1: begin
        int i;
        i = $urandom_range(0, segs.size() - 1);
        segs[i].data[$urandom_range(0, 63)] ^= 1'b1;
      end
      2: begin
        int i;
        i = $urandom_range(0, segs.size() - 1);
        segs[i].ctl[$urandom_range(0, 7)] ^= 1'b1;
      end
      3: segs.delete(segs.size() - 1);
      4: if (segs.size() > 2) segs.delete($urandom_range(1, segs.size() - 2));
      5: segs.insert($urandom_range(1, segs.size() - 1), '{data: {$urandom, $urandom}, ctl: 8'h00});
      6: segs[0].data[27:24] = 4'($urandom_range(9, 15));
      7: segs[segs.size()-1].ctl[7] = 1'b0;
      8: segs = segs[0:$urandom_range(0, segs.size() - 2)];
      default: ;
    endcase
    foreach (segs[i]) begin
      stream.push_back(segs[i]);
    end
  endfunction

  // One packet or a few idle segments, by phase
  function automatic void refill();
    int len;
    int vc;
    int fault;
    int gap;
    vc = $urandom_range(0, phase == 2 ? 2 : 3);
    case (phase)
      0: len = $urandom_range(0, 8);
      1: len = 0;
      2: len = $urandom_range(2, 8);
      default: len = $urandom_range(0, 8);
    endcase
    if (vc == 3) begin
      len = len % 2;
    end
    fault = 0;
    if (phase == 3 && $urandom_range(0, 2) == 0) begin
      fault = $urandom_range(1, 8);
    end
    if (phase == 4) begin
      fault = $urandom_range(0, 8);
    end
    gap = 0;
    if (phase != 1 && $urandom_range(0, 3) == 0) begin
      gap = $urandom_range(1, 3);
    end
    if (phase == 4 && $urandom_range(0, 3) == 0) begin
      // bursts of bare STARTs
      repeat ($urandom_range(1, 5)) stream.push_back('{data: {$urandom, $urandom} & ~64'hFF | 64'(SYM_START), ctl: 8'h01});
    end
    repeat (gap) stream.push_back(idle_segment());
    push_packet(len, vc, fault);
  endfunction

  // Coverage

  int count_checks;
  int count_fail;
  int count_good;
  int count_crc_err;
  int count_crc_masked;
  int count_frame_err;
  int count_doomed;
  int count_spanning;
  int count_idle_inside;
  int good_by_shape [9][4];

  // Reference model

  bit          model_open;
  bit          model_doomed;
  int          model_need;
  logic [31:0] model_crc;
  logic [11:0] model_seq;
  logic [1:0]  model_vc;
  logic [3:0]  model_len;

  function automatic bit is_start(seg_t s);
    return s.ctl[0] && s.data[7:0] == SYM_START;
  endfunction

  function automatic bit is_end_ok(seg_t s);
    return s.ctl == 8'h80 && s.data[63:56] == SYM_END;
  endfunction

  function automatic void model_reset();
    model_open   = 0;
    model_doomed = 0;
  endfunction

  function automatic void model_beat(seg_t segs [4], output expect_t expected);
    record_t found [$];
    record_t fresh;
    expected = '{default: '0};
    fresh = '{default: '0};
    if (model_doomed) begin
      record_t added;
      added = fresh;
      added.first = 1;
      added.last  = 1;
      added.err   = 1;
      found.push_back(added);
      model_doomed = 0;
    end else if (model_open) begin
      record_t added;
      added = fresh;
      added.seq = model_seq;
      added.vc  = model_vc;
      added.len = model_len;
      found.push_back(added);
    end
    for (int s = 0; s < 4; s++) begin
      bit taken;
      taken = 0;
      if (model_open) begin
        int open_index;
        open_index = found.size() - 1;
        if (model_need == 1) begin
          if (is_end_ok(segs[s])) begin
            logic [31:0] crc;
            crc = model_crc;
            for (int b = 0; b < 8; b++) begin
              crc = crc_byte(crc, b < 3 ? byte_of(segs[s].data, b) : 8'h00);
            end
            found[open_index].seg[found[open_index].count] = segs[s].data;
            found[open_index].count++;
            found[open_index].crc_bad = ~crc != segs[s].data[55:24];
            taken = 1;
          end else begin
            found[open_index].err = 1;
          end
          found[open_index].last = 1;
          model_open = 0;
        end else if (segs[s].ctl == 8'h00) begin
          for (int b = 0; b < 8; b++) begin
            model_crc = crc_byte(model_crc, byte_of(segs[s].data, b));
          end
          found[open_index].seg[found[open_index].count] = segs[s].data;
          found[open_index].count++;
          model_need--;
          taken = 1;
        end else begin
          found[open_index].err  = 1;
          found[open_index].last = 1;
          model_open = 0;
        end
      end
      if (!taken && is_start(segs[s])) begin
        record_t added;
        logic [3:0] len;
        logic [1:0] vc;
        added = fresh;
        added.first = 1;
        added.start_at = s;
        len = segs[s].data[27:24];
        vc  = segs[s].data[21:20];
        if (segs[s].ctl[7:1] != 0 || len > 8 || (vc == 3 && len > 1)) begin
          added.err  = 1;
          added.last = 1;
        end else begin
          added.seg[0] = segs[s].data;
          added.count  = 1;
          added.seq    = {segs[s].data[19:16], segs[s].data[15:8]};
          added.vc     = vc;
          added.len    = len;
          model_seq = added.seq;
          model_vc  = vc;
          model_len = len;
          model_open = 1;
          model_need = len + 1;
          model_crc  = crc_byte(32'hFFFF_FFFF, 8'h00);
          for (int b = 1; b < 8; b++) begin
            model_crc = crc_byte(model_crc, byte_of(segs[s].data, b));
          end
        end
        found.push_back(added);
      end
    end

    // a record past the last slot dooms its packet and the rest of the beat
    if (found.size() > SLOTS) begin
      model_open   = 0;
      model_doomed = 1;
      count_doomed++;
    end
    expected.records = found.size() > SLOTS ? SLOTS : found.size();
    for (int k = 0; k < expected.records; k++) begin
      expected.record[k] = found[k];
    end
  endfunction

  // Checks

  function automatic void fail(string what);
    count_fail++;
    if (count_fail <= 20) begin
      $error("%s", what);
    end
  endfunction

  function automatic void check_slots(int beat, expect_t expected);
    for (int k = 0; k < SLOTS; k++) begin
      bit want;
      want = !expected.lost_slot && k < expected.records;
      count_checks++;
      if (slot[k].valid !== want) begin
        fail($sformatf("beat %0d slot %0d: valid %b, expected %b", beat, k, slot[k].valid, want));
        continue;
      end
      if (!want) continue;
      if (slot[k].first !== expected.record[k].first || slot[k].last !== expected.record[k].last
          || slot[k].count !== 3'(expected.record[k].count)) begin
        fail($sformatf("beat %0d slot %0d: first %b last %b count %0d, expected %b %b %0d", beat, k,
                       slot[k].first, slot[k].last, slot[k].count,
                       expected.record[k].first, expected.record[k].last, expected.record[k].count));
        continue;
      end
      for (int i = 0; i < expected.record[k].count; i++) begin
        if (slot[k].seg[i] !== expected.record[k].seg[i]) begin
          fail($sformatf("beat %0d slot %0d: seg[%0d] %h, expected %h", beat, k, i,
                         slot[k].seg[i], expected.record[k].seg[i]));
        end
      end
    end
  endfunction

  function automatic void check_verdicts(int beat, expect_t expected, bit check_en);
    for (int k = 0; k < SLOTS; k++) begin
      bit want;
      bit want_crc;
      want = !expected.lost_verdict && k < expected.records && expected.record[k].last;
      count_checks++;
      if (verdict[k].valid !== want) begin
        fail($sformatf("beat %0d verdict %0d: valid %b, expected %b", beat, k, verdict[k].valid, want));
        continue;
      end
      if (!want) begin
        if (verdict[k].crc_err !== 1'b0 || verdict[k].frame_err !== 1'b0) begin
          fail($sformatf("beat %0d verdict %0d: error flags without valid", beat, k));
        end
        continue;
      end
      want_crc = !expected.record[k].err && expected.record[k].crc_bad && check_en;
      if (verdict[k].frame_err !== expected.record[k].err || verdict[k].crc_err !== want_crc) begin
        fail($sformatf("beat %0d verdict %0d: crc_err %b frame_err %b, expected %b %b", beat, k,
                       verdict[k].crc_err, verdict[k].frame_err, want_crc, expected.record[k].err));
        continue;
      end
      if (!expected.record[k].err && (verdict[k].seq !== expected.record[k].seq || verdict[k].vc !== expected.record[k].vc
                              || verdict[k].len !== expected.record[k].len)) begin
        fail($sformatf("beat %0d verdict %0d: seq %h vc %0d len %0d, expected %h %0d %0d", beat, k,
                       verdict[k].seq, verdict[k].vc, verdict[k].len,
                       expected.record[k].seq, expected.record[k].vc, expected.record[k].len));
        continue;
      end
      if (expected.record[k].err) count_frame_err++;
      else if (expected.record[k].crc_bad && check_en) count_crc_err++;
      else if (expected.record[k].crc_bad) count_crc_masked++;
      else count_good++;
    end
  endfunction

  // Main loop
  // Beat t is driven at negedge t; its slots show at negedge t+3 and its
  // verdicts at negedge t+5. A reset high at posedges R to R+L-1 loses the
  // slots of beats R-2 to R+L-1 and the verdicts of beats R-4 to R+L-1.

  expect_t expected_by_beat [];
  bit      check_en_by_beat [];
  int      reset_at [$];
  int      reset_len [$];
  bit      legal_phase [];

  // where each good packet's header sat, for the shape coverage
  int      open_start_pos;
  int      open_since;
  bit      open_saw_idle;

  initial begin
    seg_t segs [4];
    int   phase_since;

    expected_by_beat      = new[BEATS + 8];
    check_en_by_beat = new[BEATS + 8];
    legal_phase      = new[BEATS + 8];
    seq_next = 0;
    phase = 0;
    phase_since = 0;
    model_reset();
    phy_valid = 1'b0;
    phy_data  = '0;
    phy_ctl   = '0;
    crc_check_en = 1'b1;

    for (int i = 1; i <= 6; i++) begin
      reset_at.push_back(i * BEATS / 7 + $urandom_range(0, 50));
      reset_len.push_back($urandom_range(1, 4));
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int t = 0; t < BEATS + 8; t++) begin
      bit lost;
      @(negedge clk);

      // outputs of earlier beats
      if (t >= 3) check_slots(t - 3, expected_by_beat[t-3]);
      if (t >= 5) check_verdicts(t - 5, expected_by_beat[t-5], check_en_by_beat[t-1]);

      // phase plan: legal, minimum size, long only, faults, abuse
      if ((t * 10 / BEATS) % 5 != phase) phase_since = t;
      phase = (t * 10 / BEATS) % 5;
      legal_phase[t] = phase <= 2 && (SLOTS >= 3 || phase == 2) && t - phase_since >= 20 && t < BEATS;

      // resets
      rst = 1'b0;
      for (int i = 0; i < reset_at.size(); i++) begin
        if (t >= reset_at[i] && t < reset_at[i] + reset_len[i]) rst = 1'b1;
      end
      lost = 0;
      for (int i = 0; i < reset_at.size(); i++) begin
        if (t >= reset_at[i] - 2 && t < reset_at[i] + reset_len[i]) lost = 1;
        if (t == reset_at[i] - 2) model_reset();
      end

      crc_check_en = (phase == 3 && t % 500 < 100) ? 1'b0 : 1'b1;
      check_en_by_beat[t] = crc_check_en;

      if (t >= BEATS || $urandom_range(0, 9) == 0) begin
        phy_valid = 1'b0;
        phy_data  = {8{$urandom}};
        phy_ctl   = $urandom;
        expected_by_beat[t] = '{default: '0};
        expected_by_beat[t].lost_slot = lost;
        expected_by_beat[t].lost_verdict = lost;
        if (model_open) open_saw_idle = 1;
      end else begin
        while (stream.size() < 4) refill();
        for (int s = 0; s < 4; s++) begin
          segs[s] = stream.pop_front();
          phy_data[64*s +: 64] = segs[s].data;
          phy_ctl[8*s +: 8]    = segs[s].ctl;
        end
        phy_valid = 1'b1;
        expected_by_beat[t] = '{default: '0};
        if (lost) begin
          expected_by_beat[t].lost_slot = 1;
          expected_by_beat[t].lost_verdict = 1;
        end else begin
          model_beat(segs, expected_by_beat[t]);
          // shape coverage of good packets
          for (int k = 0; k < expected_by_beat[t].records; k++) begin
            record_t record;
            record = expected_by_beat[t].record[k];
            if (record.first && record.count > 0) begin
              open_start_pos = record.start_at;
              open_since = t;
              open_saw_idle = 0;
            end
            if (record.last && !record.err && !record.crc_bad && record.count > 0) begin
              good_by_shape[record.len][open_start_pos]++;
              if (open_since != t) count_spanning++;
              if (open_saw_idle) count_idle_inside++;
            end
          end
          if (legal_phase[t]) begin
            for (int k = 0; k < expected_by_beat[t].records; k++) begin
              if (expected_by_beat[t].record[k].err || expected_by_beat[t].record[k].crc_bad) begin
                fail($sformatf("beat %0d: the model finds an error in a legal stream", t));
              end
            end
          end
        end
        for (int i = 0; i < reset_at.size(); i++) begin
          if (t >= reset_at[i] - 4 && t < reset_at[i] - 2) expected_by_beat[t].lost_verdict = 1;
        end
      end
    end

    // coverage
    for (int len = 0; len <= 8; len++) begin
      for (int pos = 0; pos < 4; pos++) begin
        count_checks++;
        if (good_by_shape[len][pos] == 0) begin
          fail($sformatf("no good packet with len %0d starting at segment %0d", len, pos));
        end
      end
    end
    count_checks += 4;
    if (count_crc_err == 0) fail("no CRC error seen");
    if (count_crc_masked == 0) fail("no masked CRC error seen");
    if (count_frame_err == 0) fail("no framing error seen");
    if (count_idle_inside == 0) fail("no packet with an idle beat inside");

    $display("front end, %0d slots: %0d good, %0d CRC errors, %0d masked, %0d framing errors, %0d doomed, %0d spanning, %0d with idle beats",
             SLOTS, count_good, count_crc_err, count_crc_masked, count_frame_err, count_doomed,
             count_spanning, count_idle_inside);
    $display("%0d passed, %0d failed", count_checks - count_fail, count_fail);
    if (count_fail != 0) $error("front end bench failed");
    $finish;
  end

endmodule
