// Unit testbench of the CRC check enable and CRC_ERROR_COUNT around packets in flight
module rpe_eco1_edges_tb;
  import rpe_pkg::*;

  localparam int SLOTS = 3;

  // link counters by address minus 2
  localparam int ACCEPT_COUNT      = 0;
  localparam int CRC_ERROR_COUNT   = 1;
  localparam int FRAME_ERROR_COUNT = 2;
  localparam int SEQ_AHEAD_COUNT   = 3;
  localparam int REPLAY_COUNT      = 4;
  localparam int NAK_COUNT         = 6;
  localparam int COUNTERS          = 7;

  localparam int HORIZON = 64;

  typedef struct packed {
    logic        valid;
    logic        mismatch;
    logic        frame_err;
    logic        crc_with_frame;
    logic [11:0] seq;
  } packet_t;

  typedef struct packed {
    int          deadline;
    logic        nak;
    logic [11:0] seq;
  } message_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  bit   running = 1'b1;

  initial begin
    while (running) begin
      #500;
      clk = ~clk;
    end
  end

  // sequence checker
  verdict_t [SLOTS-1:0] verdict;
  logic [SLOTS-1:0]     ev_accept;
  logic [SLOTS-1:0]     ev_crc_err;
  logic [SLOTS-1:0]     ev_frame_err;
  logic [SLOTS-1:0]     ev_seq_ahead;
  logic [SLOTS-1:0]     ev_dup;
  logic [SLOTS-1:0]     ev_drop;
  logic                 ev_nak;
  logic                 nak_pending;
  logic [11:0]          expected_seq;
  logic                 tx_ack_valid;
  logic                 tx_ack_nak;
  logic [11:0]          tx_ack_seq;
  logic [3:0][1:0]      hdr_taken;
  logic [2:0][1:0]      dat_taken;
  logic [SLOTS-1:0]     judge_valid;
  logic [SLOTS-1:0]     judge_keep;
  logic [SLOTS-1:0][3:0] judge_idx;
  logic                 crc_check_en;

  rpe_seqchk #(
    .SLOTS (SLOTS)
  ) u_seqchk (
    .clk          (clk),
    .rst          (rst),
    .crc_check_en (crc_check_en),
    .mem_rst      (1'b0),
    .fab_rst      (1'b0),
    .verdict      (verdict),
    .staged       ('1),
    .staged_entry ('1),
    .staged_idx   ('0),
    .hdr_room     ('1),
    .dat_room     ('1),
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

  // register block, all three domains on one clock
  logic [2:0]       req_toggle = '0;
  logic [2:0]       req_write = '0;
  logic [3:0]       req_index = '0;
  logic [31:0]      req_wdata = '0;
  logic [2:0]       ack_toggle;
  logic [2:0]       resp_error;
  logic [2:0][31:0] resp_data;
  logic [2:0]       mem_chan_en;
  logic             fab_en;

  rpe_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk_lnk          (clk),
    .clk_mem          (clk),
    .clk_fab          (clk),
    .lnk_rst          (rst),
    .mem_rst          (1'b0),
    .fab_rst          (1'b0),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_index        (req_index),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .resp_error       (resp_error),
    .resp_data        (resp_data),
    .ev_accept        (ev_accept),
    .ev_crc_err       (ev_crc_err),
    .ev_frame_err     (ev_frame_err),
    .ev_seq_ahead     (ev_seq_ahead),
    .ev_dup           (ev_dup),
    .ev_drop          (ev_drop),
    .ev_nak           (ev_nak),
    .lnk_expected_seq (expected_seq),
    .lnk_nak_pending  (nak_pending),
    .lnk_crc_check_en (crc_check_en),
    .ev_dram_sent     ('0),
    .mem_chan_en      (mem_chan_en),
    .ev_fab_sent      (1'b0),
    .fab_en           (fab_en)
  );

  // Stand-in for the verdict register of rpe_crc. From release 1.1 it loads the
  // mismatch without the enable. The frozen build gates it with bit 0 as the
  // register holds it at the loading edge, as release 1.0.1 did.
  packet_t [SLOTS-1:0] beat = '0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      logic crc_err;
      crc_err = beat[k].mismatch && (!beat[k].frame_err || beat[k].crc_with_frame);
`ifdef RPE_FROZEN_VERDICT
      crc_err = crc_err && crc_check_en;
`endif
      verdict[k].valid     <= beat[k].valid;
      verdict[k].crc_err   <= beat[k].valid && crc_err;
      verdict[k].frame_err <= beat[k].valid && beat[k].frame_err;
      verdict[k].seq       <= beat[k].seq;
      verdict[k].vc        <= 2'd0;
      verdict[k].len       <= 4'd1;
    end
  end

  // reference model state
  int          edge_index = 0;
  int          errors = 0;
  bit          model_on = 1'b0;
  int          ring_latency = 3;
  logic        expect_enable = 1'b1;
  logic        enable_before = 1'b1;
  logic [31:0] expect_count [COUNTERS];
  int          expect_add [HORIZON][COUNTERS];
  logic [SLOTS-1:0] expect_ev_accept [HORIZON];
  logic [SLOTS-1:0] expect_ev_crc [HORIZON];
  logic [SLOTS-1:0] expect_ev_frame [HORIZON];
  logic [11:0] expect_seq_number = '0;
  logic        expect_nak_pending = 1'b0;
  message_t    messages [$];

  int          load_edge = -1;
  int          load_index;
  logic [31:0] load_data;

  int                  beat_edge = -1;
  packet_t [SLOTS-1:0] beat_model;

  // observations
  logic [31:0] seen_count [HORIZON][COUNTERS];
  int          nak_messages = 0;
  int          ack_messages = 0;

  string counter_name [COUNTERS] = '{"ACCEPT_COUNT", "CRC_ERROR_COUNT", "FRAME_ERROR_COUNT",
                                      "SEQ_AHEAD_COUNT", "REPLAY_COUNT", "DROP_COUNT", "NAK_COUNT"};

  task automatic check(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      $error("edge %0d: %s is 0x%0h, expected 0x%0h", edge_index, what, seen, expected);
    end
  endtask

  // Judge a beat by the rule, with bit 0 as the register holds it from this edge
  // and as it held it in the cycle before.
  task automatic judge_beat(int now);
    logic [SLOTS-1:0] accept_mask;
    logic [SLOTS-1:0] crc_mask;
    logic [SLOTS-1:0] frame_mask;
    logic             send_nak;
    logic             send_ack;

    accept_mask = '0;
    crc_mask    = '0;
    frame_mask  = '0;
    send_nak    = 1'b0;
    send_ack    = 1'b0;

    for (int k = 0; k < SLOTS; k++) begin
      packet_t     packet;
      logic        bad;
      logic [11:0] behind;
      packet = beat_model[k];
      if (packet.valid) begin
        if (packet.frame_err) begin
          frame_mask[k] = 1'b1;
          bad = 1'b1;
        end else begin
          crc_mask[k] = packet.mismatch && (enable_before == expect_enable);
          bad = packet.mismatch && enable_before && expect_enable;
        end
        behind = expect_seq_number - packet.seq;
        if (bad) begin
          send_nak = send_nak || !expect_nak_pending;
          expect_nak_pending = 1'b1;
        end else if (packet.seq == expect_seq_number) begin
          accept_mask[k] = 1'b1;
          expect_seq_number = expect_seq_number + 12'd1;
          expect_nak_pending = 1'b0;
          send_ack = 1'b1;
        end else if (behind <= 12'd2048) begin
          expect_add[(now + 3) % HORIZON][REPLAY_COUNT]++;
          send_ack = 1'b1;
        end else begin
          expect_add[(now + 3) % HORIZON][SEQ_AHEAD_COUNT]++;
          send_nak = send_nak || !expect_nak_pending;
          expect_nak_pending = 1'b1;
        end
      end
    end

    // events at n+5, counters at n+7, NAK_COUNT at n+8
    expect_ev_accept[(now + 1) % HORIZON] = accept_mask;
    expect_ev_crc[(now + 1) % HORIZON]    = crc_mask;
    expect_ev_frame[(now + 1) % HORIZON]  = frame_mask;
    expect_add[(now + 3) % HORIZON][ACCEPT_COUNT]      += $countones(accept_mask);
    expect_add[(now + 3) % HORIZON][CRC_ERROR_COUNT]   += $countones(crc_mask);
    expect_add[(now + 3) % HORIZON][FRAME_ERROR_COUNT] += $countones(frame_mask);
    if (send_nak) begin
      expect_add[(now + 4) % HORIZON][NAK_COUNT]++;
      messages.push_back('{deadline: now + 6, nak: 1'b1, seq: expect_seq_number});
    end else if (send_ack) begin
      messages.push_back('{deadline: now + 6, nak: 1'b0, seq: expect_seq_number - 12'd1});
    end
  endtask

  // Compare the design with the model at the current edge.
  task automatic model_edge();
    int slot;
    slot = edge_index % HORIZON;

    for (int c = 0; c < COUNTERS; c++) begin
      seen_count[slot][c] = u_regs.lnk_count[c];
    end
    if (!model_on) begin
      return;
    end

    // a ring write loaded at this edge replaces the count of this edge
    enable_before = expect_enable;
    if (edge_index == load_edge && load_index == 0) begin
      expect_enable = load_data[0];
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (edge_index == load_edge && load_index == c + 2) begin
        expect_count[c] = load_data;
      end else begin
        expect_count[c] = expect_count[c] + 32'(expect_add[slot][c]);
      end
      expect_add[slot][c] = 0;
    end
    if (edge_index == load_edge) begin
      load_edge = -1;
    end

    check("LNK_CTRL bit 0", 32'(crc_check_en), 32'(expect_enable));
    for (int c = 0; c < COUNTERS; c++) begin
      check(counter_name[c], u_regs.lnk_count[c], expect_count[c]);
    end
    check("ev_accept", 32'(ev_accept), 32'(expect_ev_accept[slot]));
    check("ev_crc_err", 32'(ev_crc_err), 32'(expect_ev_crc[slot]));
    check("ev_frame_err", 32'(ev_frame_err), 32'(expect_ev_frame[slot]));
    expect_ev_accept[slot] = '0;
    expect_ev_crc[slot]    = '0;
    expect_ev_frame[slot]  = '0;

    // ack or nak of a beat by n+10
    if (tx_ack_valid) begin
      if (tx_ack_nak) begin
        nak_messages++;
      end else begin
        ack_messages++;
      end
      if (messages.size() == 0) begin
        errors++;
        $error("edge %0d: unexpected %s %0d", edge_index, tx_ack_nak ? "nak" : "ack", tx_ack_seq);
      end else begin
        message_t message;
        message = messages.pop_front();
        check("tx_ack_nak", 32'(tx_ack_nak), 32'(message.nak));
        check("tx_ack_seq", 32'(tx_ack_seq), 32'(message.seq));
      end
    end
    if (messages.size() > 0 && messages[0].deadline < edge_index) begin
      errors++;
      $error("edge %0d: no message for the beat due by edge %0d", edge_index, messages[0].deadline);
      void'(messages.pop_front());
    end

    if (edge_index == beat_edge) begin
      judge_beat(edge_index);
    end
  endtask

  task automatic step();
    @(posedge clk);
    edge_index++;
    #1;
    model_edge();
  endtask

  task automatic ring_write(int index, logic [31:0] data);
    if (ack_toggle[0] !== req_toggle[0]) begin
      errors++;
      $error("edge %0d: ring request still pending", edge_index);
    end
    req_write[0]   = 1'b1;
    req_index      = 4'(index);
    req_wdata      = data;
    req_toggle[0]  = ~req_toggle[0];
    load_edge      = edge_index + ring_latency;
    load_index     = index;
    load_data      = data;
  endtask

  task automatic ring_read(int index, output logic [31:0] data);
    req_write[0]  = 1'b0;
    req_index     = 4'(index);
    req_toggle[0] = ~req_toggle[0];
    for (int wait_count = 0; wait_count < 20 && ack_toggle[0] !== req_toggle[0]; wait_count++) begin
      step();
    end
    if (ack_toggle[0] !== req_toggle[0]) begin
      errors++;
      $error("edge %0d: ring read of 0x%0h not answered", edge_index, index);
    end
    data = resp_data[0];
  endtask

  // Run until edge stop, with an optional ring write issued after edge
  // write_issue and a beat whose verdict loads at edge beat_load.
  task automatic run(int write_issue, int write_index, logic [31:0] write_data,
                     int beat_load, packet_t [SLOTS-1:0] packets, int stop);
    while (edge_index < stop) begin
      if (edge_index == write_issue) begin
        ring_write(write_index, write_data);
      end
      if (edge_index == beat_load - 1) begin
        beat       = packets;
        beat_model = packets;
        beat_edge  = beat_load;
      end
      if (edge_index == beat_load) begin
        beat = '0;
      end
      step();
    end
  endtask

  function automatic packet_t make_packet(logic [11:0] seq, logic mismatch, logic frame_err);
    packet_t packet;
    packet.valid          = 1'b1;
    packet.mismatch       = mismatch;
    packet.frame_err      = frame_err;
    packet.crc_with_frame = 1'b0;
    packet.seq            = seq;
    return packet;
  endfunction

  task automatic idle(int edges);
    run(-1, 0, '0, -1, '0, edge_index + edges);
  endtask

  task automatic set_enable(logic value);
    if (expect_enable !== value) begin
      run(edge_index, 0, 32'(value), -1, '0, edge_index + ring_latency + 3);
    end
  endtask

  // A good packet clears the nak-pending flag between cases.
  task automatic clear_nak();
    packet_t [SLOTS-1:0] packets;
    if (expect_nak_pending) begin
      packets    = '0;
      packets[0] = make_packet(expect_seq_number, 1'b0, 1'b0);
      run(-1, 0, '0, edge_index + 1, packets, edge_index + 10);
    end
  endtask

  // Take the counters, E and the nak-pending flag from the design when nothing
  // is in flight, so that a failed case does not fail every later one.
  task automatic resync();
    for (int s = 0; s < HORIZON; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (expect_add[s][c] != 0) begin
          errors++;
          $error("edge %0d: resync with events in flight", edge_index);
        end
      end
    end
    for (int c = 0; c < COUNTERS; c++) begin
      expect_count[c] = u_regs.lnk_count[c];
    end
    if (messages.size() != 0) begin
      errors++;
      $error("edge %0d: %0d messages never sent", edge_index, messages.size());
      messages.delete();
    end
    expect_seq_number  = expected_seq;
    expect_nak_pending = nak_pending;
  endtask

  task automatic prepare(logic enable);
    resync();
    set_enable(enable);
    clear_nak();
    idle(2);
    resync();
  endtask

  function automatic string verdict_text(logic pass);
    return pass ? "PASS" : "FAIL";
  endfunction

  function automatic string plural(int number);
    if (number > 1) begin
      return "s";
    end
    return "";
  endfunction

  function automatic string offset_text(int offset);
    if (offset < 0) begin
      return $sformatf("-%0d", -offset);
    end
    return $sformatf("+%0d", offset);
  endfunction

  // 1 and 2: a LNK_CTRL write whose new value arrives at edge M
  task automatic enable_write_case(int number, logic from_value, int offset, int mismatches);
    packet_t [SLOTS-1:0] packets;
    int          start;
    int          verdict_edge;
    int          arrive_edge;
    int          errors_before;
    int          naks_before;
    logic [31:0] accept_before;
    logic [31:0] crc_before;
    logic        bad;
    logic        counted;
    int          accept_seen;
    int          crc_seen;
    int          nak_seen;

    prepare(from_value);

    errors_before = errors;
    naks_before   = nak_messages;
    accept_before = u_regs.lnk_count[ACCEPT_COUNT];
    crc_before    = u_regs.lnk_count[CRC_ERROR_COUNT];
    start         = edge_index;
    verdict_edge  = start + ring_latency + 3;
    arrive_edge   = verdict_edge - offset;
    packets       = '0;
    for (int k = 0; k < mismatches; k++) begin
      packets[k] = make_packet(expect_seq_number + 12'(k), 1'b1, 1'b0);
    end
    run(arrive_edge - ring_latency, 0, 32'(!from_value), verdict_edge, packets, verdict_edge + 8);

    if (crc_check_en !== !from_value) begin
      errors++;
      $error("LNK_CTRL did not take the write");
    end
    accept_seen = int'(u_regs.lnk_count[ACCEPT_COUNT] - accept_before);
    crc_seen    = int'(u_regs.lnk_count[CRC_ERROR_COUNT] - crc_before);
    nak_seen    = nak_messages - naks_before;

    // The checker sees the new value from edge M on and its copy of the enable
    // from M+1 on. A verdict loaded at M sees both values, so its packets are
    // accepted and not counted.
    bad     = (offset > 0) ? !from_value : ((offset < 0) ? from_value : 1'b0);
    counted = (offset != 0);
    check("accepted", 32'(accept_seen), bad ? 32'd0 : 32'(mismatches));
    check("nak'd", 32'(nak_seen), 32'(bad));
    check("CRC_ERROR_COUNT step", 32'(crc_seen), counted ? 32'(mismatches) : 32'd0);

    clear_nak();
    idle(2);
    $display("case %0d  LNK_CTRL %0d->%0d arrives at M, verdict at M%s, mismatches in %0d slot%s: accept %0d nak %0d CRC_ERROR_COUNT +%0d (expected accept %0d nak %0d +%0d)  %s",
             number, from_value, !from_value, offset_text(offset), mismatches, plural(mismatches), accept_seen,
             nak_seen, crc_seen, bad ? 0 : mismatches, bad, counted ? mismatches : 0,
             verdict_text(errors == errors_before));
  endtask

  // 3: a CRC_ERROR_COUNT write loaded at edge n+offset
  task automatic count_write_case(logic enable, int mismatches, int offset);
    packet_t [SLOTS-1:0] packets;
    int          start;
    int          verdict_edge;
    int          beat_end;
    int          load_at;
    int          errors_before;
    logic [31:0] written;
    logic [31:0] count_before;
    logic [31:0] at_count_edge;
    logic [31:0] final_count;
    logic [31:0] expect_at_count_edge;
    logic [31:0] expect_final;

    prepare(enable);

    errors_before = errors;
    count_before  = u_regs.lnk_count[CRC_ERROR_COUNT];
    written       = 32'h1000 + 32'(16 * offset + mismatches) + (enable ? 32'h100 : 32'h0);
    start         = edge_index;
    verdict_edge  = start + ring_latency + 2;
    beat_end      = verdict_edge - 4;
    load_at       = beat_end + offset;
    packets       = '0;
    for (int k = 0; k < mismatches; k++) begin
      packets[k] = make_packet(expect_seq_number + 12'(k), 1'b1, 1'b0);
    end
    run(load_at - ring_latency, 2 + CRC_ERROR_COUNT, written, verdict_edge, packets, beat_end + 12);

    at_count_edge = seen_count[(beat_end + 7) % HORIZON][CRC_ERROR_COUNT];
    final_count   = u_regs.lnk_count[CRC_ERROR_COUNT];
    if (offset < 7) begin
      expect_at_count_edge = written + 32'(mismatches);
      expect_final         = written + 32'(mismatches);
    end else if (offset == 7) begin
      expect_at_count_edge = written;
      expect_final         = written;
    end else begin
      expect_at_count_edge = count_before + 32'(mismatches);
      expect_final         = written;
    end
    check("CRC_ERROR_COUNT at n+7", at_count_edge, expect_at_count_edge);
    check("CRC_ERROR_COUNT after", final_count, expect_final);

    clear_nak();
    idle(2);
    $display("case 3  bit 0 = %0d, mismatches in %0d slot%s, write 0x%0h loaded at n+%0d: CRC_ERROR_COUNT at n+7 0x%0h, after 0x%0h (expected 0x%0h, 0x%0h)  %s",
             enable, mismatches, plural(mismatches), written, offset, at_count_edge, final_count,
             expect_at_count_edge, expect_final, verdict_text(errors == errors_before));
  endtask

  // first edge after beat_end at which a counter differs from its value at n+4
  function automatic int change_edge(int beat_end, int counter);
    logic [31:0] reference;
    reference = seen_count[(beat_end + 4) % HORIZON][counter];
    for (int offset = 5; offset <= 11; offset++) begin
      if (seen_count[(beat_end + offset) % HORIZON][counter] !== reference) begin
        return offset;
      end
    end
    return -1;
  endfunction

  // 4: which edge each counter moves at
  task automatic count_edge_case();
    packet_t [SLOTS-1:0] packets;
    int verdict_edge;
    int beat_end;
    int errors_before;
    int accept_edge;
    int crc_edge;
    int frame_edge;
    int nak_edge;

    prepare(1'b1);

    errors_before = errors;
    verdict_edge  = edge_index + 2;
    beat_end      = verdict_edge - 4;
    packets[0]    = make_packet(expect_seq_number, 1'b0, 1'b0);
    packets[1]    = make_packet(expect_seq_number + 12'd1, 1'b1, 1'b1);
    packets[2]    = make_packet(expect_seq_number + 12'd1, 1'b1, 1'b0);
    run(-1, 0, '0, verdict_edge, packets, beat_end + 12);

    accept_edge = change_edge(beat_end, ACCEPT_COUNT);
    crc_edge    = change_edge(beat_end, CRC_ERROR_COUNT);
    frame_edge  = change_edge(beat_end, FRAME_ERROR_COUNT);
    nak_edge    = change_edge(beat_end, NAK_COUNT);
    check("ACCEPT_COUNT edge", 32'(accept_edge), 32'd7);
    check("CRC_ERROR_COUNT edge", 32'(crc_edge), 32'd7);
    check("FRAME_ERROR_COUNT edge", 32'(frame_edge), 32'd7);
    check("NAK_COUNT edge", 32'(nak_edge), 32'd8);

    clear_nak();
    idle(2);
    $display("case 4  good, framing error, mismatch in one beat: ACCEPT_COUNT n+%0d CRC_ERROR_COUNT n+%0d FRAME_ERROR_COUNT n+%0d NAK_COUNT n+%0d (expected n+7, n+7, n+7, n+8)  %s",
             accept_edge, crc_edge, frame_edge, nak_edge, verdict_text(errors == errors_before));
  endtask

  // 5: a framing error with a mismatch in slot `slot`, good packets ahead of it
  task automatic frame_case(logic enable, logic crc_with_frame, int slot);
    packet_t [SLOTS-1:0] packets;
    int          verdict_edge;
    int          errors_before;
    logic [31:0] frame_before;
    logic [31:0] crc_before;
    logic [31:0] accept_before;
    int          naks_before;
    int          frame_seen;
    int          crc_seen;
    int          accept_seen;
    int          nak_seen;

    prepare(enable);

    errors_before = errors;
    frame_before  = u_regs.lnk_count[FRAME_ERROR_COUNT];
    crc_before    = u_regs.lnk_count[CRC_ERROR_COUNT];
    accept_before = u_regs.lnk_count[ACCEPT_COUNT];
    naks_before   = nak_messages;
    verdict_edge  = edge_index + 2;
    packets       = '0;
    for (int k = 0; k < slot; k++) begin
      packets[k] = make_packet(expect_seq_number + 12'(k), 1'b0, 1'b0);
    end
    packets[slot] = make_packet(expect_seq_number + 12'(slot), 1'b1, 1'b1);
    packets[slot].crc_with_frame = crc_with_frame;
    run(-1, 0, '0, verdict_edge, packets, verdict_edge + 8);

    frame_seen  = int'(u_regs.lnk_count[FRAME_ERROR_COUNT] - frame_before);
    crc_seen    = int'(u_regs.lnk_count[CRC_ERROR_COUNT] - crc_before);
    accept_seen = int'(u_regs.lnk_count[ACCEPT_COUNT] - accept_before);
    nak_seen    = nak_messages - naks_before;
    check("FRAME_ERROR_COUNT step", 32'(frame_seen), 32'd1);
    check("CRC_ERROR_COUNT step", 32'(crc_seen), 32'd0);
    check("ACCEPT_COUNT step", 32'(accept_seen), 32'(slot));
    check("naks", 32'(nak_seen), 32'd1);

    clear_nak();
    idle(2);
    $display("case 5  bit 0 = %0d, framing error and mismatch in slot %0d (CRC flag %0s): FRAME_ERROR_COUNT +%0d CRC_ERROR_COUNT +%0d ACCEPT_COUNT +%0d nak %0d (expected +1 +0 +%0d 1)  %s",
             enable, slot, crc_with_frame ? "set" : "cleared", frame_seen, crc_seen, accept_seen, nak_seen,
             slot, verdict_text(errors == errors_before));
  endtask

  initial begin
    int issue_edge;
    int errors_before;

    for (int c = 0; c < COUNTERS; c++) begin
      expect_count[c] = '0;
    end
    for (int s = 0; s < HORIZON; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        expect_add[s][c] = 0;
      end
      expect_ev_accept[s] = '0;
      expect_ev_crc[s]    = '0;
      expect_ev_frame[s]  = '0;
    end

`ifdef RPE_FROZEN_VERDICT
    $display("verdict stand-in gated by LNK_CTRL bit 0 at its loading edge (release 1.0.1)");
`else
    $display("verdict stand-in loaded without the enable (release 1.1)");
`endif

    // reset
    repeat (4) begin
      step();
    end
    rst = 1'b0;
    step();
    model_on = 1'b1;
    idle(2);

    // Measure the ring latency once from LNK_CTRL. Every later write is then
    // checked edge by edge against this figure.
    errors_before = errors;
    model_on      = 1'b0;
    issue_edge    = edge_index;
    ring_write(0, 32'h0);
    load_edge     = -1;
    while (crc_check_en !== 1'b0 && edge_index < issue_edge + 12) begin
      step();
    end
    if (crc_check_en !== 1'b0) begin
      errors++;
      $error("LNK_CTRL write not seen within 12 edges");
    end else begin
      ring_latency = edge_index - issue_edge;
    end
    if (ring_latency < 3) begin
      errors++;
      $error("ring latency %0d is too short to place the verdict two edges ahead of the write", ring_latency);
      ring_latency = 3;
    end
    expect_enable = 1'b0;
    idle(4);
    model_on = 1'b1;
    idle(2);
    $display("setup   LNK_CTRL write takes %0d edges from request to new value  %s",
             ring_latency, verdict_text(errors == errors_before));

    for (int offset = -2; offset <= 2; offset++) begin
      enable_write_case(1, 1'b0, offset, 1);
    end
    enable_write_case(1, 1'b0, 0, 3);
    for (int offset = -2; offset <= 2; offset++) begin
      enable_write_case(2, 1'b1, offset, 1);
    end
    enable_write_case(2, 1'b1, 0, 3);

    for (int enable = 1; enable >= 0; enable--) begin
      for (int mismatches = 1; mismatches <= 3; mismatches += 2) begin
        for (int offset = 5; offset <= 9; offset++) begin
          count_write_case(1'(enable), mismatches, offset);
        end
      end
    end

    count_edge_case();

    for (int enable = 1; enable >= 0; enable--) begin
      for (int crc_with_frame = 0; crc_with_frame <= 1; crc_with_frame++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          frame_case(1'(enable), 1'(crc_with_frame), slot);
        end
      end
    end

    // readback through the ring port
    idle(4);
    resync();
    errors_before = errors;
    for (int c = 0; c < COUNTERS; c++) begin
      logic [31:0] value;
      ring_read(c + 2, value);
      check({counter_name[c], " read"}, value, expect_count[c]);
    end
    check("LNK_STATUS expected sequence", 32'(expected_seq), 32'(expect_seq_number));
    check("LNK_STATUS nak pending", 32'(nak_pending), 32'(expect_nak_pending));
    if (messages.size() != 0) begin
      errors++;
      $error("%0d messages never sent", messages.size());
    end
    $display("final   counters read over the ring, E = %0d  %s", expect_seq_number,
             verdict_text(errors == errors_before));

    $display("%0d mismatches", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    running = 1'b0;
  end

endmodule
