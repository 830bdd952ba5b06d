// Self-checking top-level testbench of the receive packet engine
`timescale 1ns/1ps

module rpe_tb;
  import rpe_ref_pkg::*;

  // Ports

  logic         clk_lnk = 1'b0;
  logic         lnk_sync = 1'b0;
  logic         rst_lnk_n = 1'b0;
  logic [255:0] phy_data = '0;
  logic [31:0]  phy_ctl = '0;
  logic         phy_valid = 1'b0;
  wire          tx_ack_valid;
  wire          tx_ack_nak;
  wire  [11:0]  tx_ack_seq;
  wire  [3:0]   tx_tok_hdr;
  wire  [2:0]   tx_tok_dat;
  wire          dram_clk;
  logic         rst_mem_n = 1'b0;
  wire  [2:0]   dram_valid;
  logic [2:0]   dram_ready = '0;
  wire  [63:0]  dram_hdr;
  wire  [511:0] dram_data;
  wire          fab_clk;
  logic         rst_fab_n = 1'b0;
  wire          fab_valid;
  logic         fab_ready = 1'b0;
  wire          fab_last;
  wire  [63:0]  fab_data;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  rpe dut (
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

  // Input drive

  // Every input moves at a falling edge, half a period away from the edge that
  // samples it. Verilator runs a nonblocking assignment in an initial block as a
  // blocking one, so an input set at the sampling edge lands one edge apart in
  // the two simulators.
  logic [255:0] beat_data_next = '0;
  logic [31:0]  beat_ctl_next = '0;
  logic         beat_valid_next = 1'b0;
  logic         sync_next = 1'b0;
  logic [2:0]   dram_ready_next = '0;
  logic         fab_ready_next = 1'b0;

  always @(negedge clk_lnk) begin
    phy_data <= beat_data_next;
    phy_ctl <= beat_ctl_next;
    phy_valid <= beat_valid_next;
    lnk_sync <= sync_next;
    dram_ready <= dram_ready_next;
    fab_ready <= fab_ready_next;
  end

  typedef enum int {PIN_LNK, PIN_MEM, PIN_FAB} reset_pin_t;

  task automatic set_reset(reset_pin_t pin, bit level);
    @(negedge clk_lnk);
    case (pin)
      PIN_LNK: rst_lnk_n = level;
      PIN_MEM: rst_mem_n = level;
      default: rst_fab_n = level;
    endcase
  endtask

  task automatic set_ring_reset(bit level);
    @(negedge clk_ring);
    rst_ring_n = level;
  endtask

  task automatic set_all_resets(bit level);
    @(negedge clk_lnk);
    rst_lnk_n = level;
    rst_mem_n = level;
    rst_fab_n = level;
    set_ring_reset(level);
  endtask

  // Run settings and error reporting

  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  int          errors = 0;
  int          cycle = 0;
  localparam int TEST_CYCLES = 60000;
  int          watchdog_cycles = TEST_CYCLES;
  bit          checks_on = 1'b0;

  rpe_ref_random random_tx;
  rpe_ref_random random_dram;
  rpe_ref_random random_fab;
  rpe_ref_random random_ring;
  rpe_ref_link   link;
  rpe_ref_framer framer;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk_lnk = ~clk_lnk;
  end

  // clk_ring starts at an odd offset so that its edges never meet clk_lnk's
  initial begin
    #1.3;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // Divided clocks seen at the ports

  realtime lnk_rise_time = -1.0;
  realtime mem_rise_time = -1.0;
  realtime fab_rise_time = -1.0;
  realtime mem_fall_time = -1.0;
  realtime fab_fall_time = -1.0;
  int      sync_edge = -1;
  int      sync_request_edge = -1;

  always @(posedge dram_clk) begin
    mem_rise_time = $realtime;
    if (checks_on && $realtime != lnk_rise_time) fail("dram_clk rises away from a clk_lnk rising edge");
  end

  always @(posedge fab_clk) begin
    fab_rise_time = $realtime;
    if (checks_on && $realtime != lnk_rise_time) fail("fab_clk rises away from a clk_lnk rising edge");
  end

  always @(negedge dram_clk) begin
    mem_fall_time = $realtime;
    if (checks_on && $realtime != lnk_rise_time) fail("dram_clk falls away from a clk_lnk rising edge");
  end

  always @(negedge fab_clk) begin
    fab_fall_time = $realtime;
    if (checks_on && $realtime != lnk_rise_time) fail("fab_clk falls away from a clk_lnk rising edge");
  end

  always @(negedge clk_lnk) begin
    if (checks_on && sync_edge >= 0 && cycle >= sync_edge + 2) begin
      bit mem_rose;
      bit fab_rose;
      bit mem_fell;
      bit fab_fell;
      bit mem_expected;
      bit fab_expected;
      mem_rose = (mem_rise_time == lnk_rise_time);
      fab_rose = (fab_rise_time == lnk_rise_time);
      mem_fell = (mem_fall_time == lnk_rise_time);
      fab_fell = (fab_fall_time == lnk_rise_time);
      mem_expected = ((cycle - sync_edge) % 2) == 0;
      fab_expected = ((cycle - sync_edge - 2) % 4) == 0;
      if (fab_rose && !mem_rose) fail("fab_clk rises without dram_clk");

      // both divided clocks have half their period high, so clk_fab also
      // falls only where clk_mem rises
      if (fab_fell && !mem_rose) fail("fab_clk falls without a dram_clk rising edge");
      if (cycle >= sync_edge + 3 && mem_fell != !mem_expected)
        fail($sformatf("dram_clk %s at clk_lnk edge %0d, sync pulse sampled at edge %0d",
                       mem_fell ? "falls" : "does not fall", cycle, sync_edge));
      if (cycle >= sync_edge + 4 && fab_fell != (((cycle - sync_edge) % 4) == 0))
        fail($sformatf("fab_clk %s at clk_lnk edge %0d, sync pulse sampled at edge %0d",
                       fab_fell ? "falls" : "does not fall", cycle, sync_edge));
      if (mem_rose != mem_expected)
        fail($sformatf("dram_clk %s at clk_lnk edge %0d, sync pulse sampled at edge %0d",
                       mem_rose ? "rises" : "does not rise", cycle, sync_edge));
      if (fab_rose != fab_expected)
        fail($sformatf("fab_clk %s at clk_lnk edge %0d, sync pulse sampled at edge %0d",
                       fab_rose ? "rises" : "does not rise", cycle, sync_edge));
    end
  end

  // Transmitter model: go-back-N with a replay timer, spending tokens

  typedef enum int {
    INJ_GAP, INJ_IDLE_FLAGS, INJ_CRC, INJ_FLAG, INJ_START_INSIDE, INJ_NO_END, INJ_LONG,
    INJ_EARLY_END, INJ_LEN, INJ_HDR_FLAG, INJ_START_MID, INJ_AHEAD, INJ_BEHIND, INJ_OVERRUN,
    INJ_PLAIN, INJ_ALIGN, INJ_STRAY, INJ_STRAY_AHEAD
  } inject_kind_t;

  typedef struct {
    inject_kind_t kind;
    int           value;
  } inject_t;

  typedef struct {
    segment_t segment;
    int       source;
    fact_t    entry;
  } wire_segment_t;

  wire_segment_t wire_q[$];
  inject_t       inject_q[$];
  packet_t       tx_buffer[$];
  int            tx_resend = 0;
  logic [11:0]   tx_next_seq = '0;
  int            credit_hdr [4];
  int            credit_dat [3];
  int            tx_timer = 0;
  int            tx_sources = 0;
  int unsigned   tx_packet_id = 0;
  int            tx_new_budget = 0;
  int            tx_weight [4];
  int            tx_len_min = 0;
  int            tx_len_max = 8;
  int            tx_size_plan[$];
  int            tx_idle_percent = 0;
  int            tx_invalid_percent = 0;
  bit            tx_follow = 1'b0;
  bit            overrun_certain = 1'b0;
  bit            lnk_first_access = 1'b0;
  int            replay_timeout = 48;

  // CRC mismatches sent, and where each packet with one ended
  int            crc_injected = 0;
  int            crc_victims[$];
  int            mismatch_beat [int];

  function automatic void inject(inject_kind_t kind, int value);
    inject_t item;
    item.kind = kind;
    item.value = value;
    inject_q.push_back(item);
  endfunction

  function automatic int sum_weights();
    int total;
    total = 0;
    foreach (tx_weight[index]) total += tx_weight[index];
    return total;
  endfunction

  function automatic bit affordable(int channel, int len);
    if (credit_hdr[channel] < 1) return 1'b0;
    if (channel < 3 && len > 0 && credit_dat[channel] < 1) return 1'b0;
    return 1'b1;
  endfunction

  function automatic fact_t paid(int channel, int len);
    if (credit_hdr[channel] < 0) return FACT_MAYBE;
    if (channel < 3 && len > 0 && credit_dat[channel] < 0) return FACT_MAYBE;
    return FACT_YES;
  endfunction

  function automatic void spend(int channel, int len);
    credit_hdr[channel]--;
    if (channel < 3 && len > 0) credit_dat[channel]--;
  endfunction

  function automatic void wire_push(segment_t segment, int source, fact_t entry);
    wire_segment_t item;
    item.segment = segment;
    item.source = source;
    item.entry = entry;
    wire_q.push_back(item);
  endfunction

  function automatic void wire_idle();
    wire_push('{data: 64'h0, ctl: 8'h00}, -1, FACT_YES);
  endfunction

  function automatic void send_segments(segment_t segments[$], fact_t entry);
    tx_sources++;
    foreach (segments[index]) wire_push(segments[index], tx_sources, entry);
  endfunction

  function automatic bit choose_new(output int channel, output int len, input bit ignore_credit);
    channel = 0;
    len = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int total;
      int pick;
      total = sum_weights();
      if (total == 0) return 1'b0;
      pick = random_tx.range(0, total - 1);
      channel = 0;
      while (pick >= tx_weight[channel]) begin
        pick -= tx_weight[channel];
        channel++;
      end
      len = (tx_size_plan.size() > 0) ? tx_size_plan[0] : random_tx.range(tx_len_min, tx_len_max);
      if (channel == 3 && len > 1) len = len % 2;
      if (ignore_credit || affordable(channel, len)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic packet_t make_packet(int channel, int len, logic [11:0] seq);
    packet_t packet;
    packet = '0;
    packet.seq = seq;
    packet.vc = channel[1:0];
    packet.reserved = random_tx.next();
    packet.len = len[3:0];
    packet.cmd = random_tx.next();
    tx_packet_id++;
    packet.addr = tx_packet_id;
    packet.tag = random_tx.next();
    packet.trailer_reserved = random_tx.next();
    for (int index = 0; index < len; index++) packet.payload[64*index +: 64] = random_tx.word64();
    return packet;
  endfunction

  // A new packet: spends its tokens and joins the replay buffer
  function automatic packet_t take_new(int channel, int len);
    packet_t packet;
    packet = make_packet(channel, len, tx_next_seq);
    tx_next_seq = tx_next_seq + 1;
    spend(channel, len);
    tx_buffer.push_back(packet);
    tx_resend = tx_buffer.size();
    if (tx_new_budget > 0) tx_new_budget--;
    if (tx_size_plan.size() > 0) void'(tx_size_plan.pop_front());
    tx_timer = cycle;
    return packet;
  endfunction

  function automatic logic [11:0] next_send_seq();
    return (tx_resend < tx_buffer.size()) ? tx_buffer[tx_resend].seq : tx_next_seq;
  endfunction

  function automatic logic [11:0] base_seq();
    return (tx_buffer.size() > 0) ? tx_buffer[0].seq : tx_next_seq;
  endfunction

  // The next packet in order, replay first; 0 when none may go
  function automatic bit take_next(output packet_t packet, output fact_t entry);
    int channel;
    int len;
    packet = '0;
    entry = FACT_YES;
    if (tx_resend < tx_buffer.size()) begin
      packet = tx_buffer[tx_resend];
      entry = paid(packet.vc, packet.len);
      if (entry != FACT_YES) return 1'b0;
      tx_resend++;
      tx_timer = cycle;
      return 1'b1;
    end
    if (tx_new_budget == 0) return 1'b0;
    if (lnk_first_access) begin
      if (!choose_new(channel, len, 1'b1)) return 1'b0;
      lnk_first_access = 1'b0;
      packet = take_new(channel, len);
      entry = paid(channel, len);
      return 1'b1;
    end
    if (!choose_new(channel, len, 1'b0)) return 1'b0;
    packet = take_new(channel, len);
    entry = paid(channel, len);
    return 1'b1;
  endfunction

  function automatic void corrupt(inject_kind_t kind, ref segment_t segments[$], input packet_t packet);
    int last;
    int target;
    int position;
    last = segments.size() - 1;
    case (kind)
      INJ_CRC: begin
        target = last;
        case (random_tx.range(0, 2))
          0: position = 24 + random_tx.range(0, 31);
          1: begin
            if (packet.len > 0) target = random_tx.range(1, packet.len);
            position = random_tx.range(0, (target == last) ? 23 : 63);
          end
          default: position = random_tx.range(0, 23);
        endcase

        // index first: a random call inside a compound assignment's target may
        // be evaluated twice
        segments[target].data[position] = ~segments[target].data[position];
      end
      INJ_FLAG: begin
        if (packet.len > 0) begin
          target = random_tx.range(1, packet.len);
          position = random_tx.range(0, 7);
          if (position == 0 && segments[target].data[7:0] == SYM_START) segments[target].data[7:0] = 8'h00;
          segments[target].ctl[position] = 1'b1;
        end else begin
          segments[last].ctl[random_tx.range(1, 2)] = 1'b1;
        end
      end
      INJ_START_INSIDE: begin
        target = 1 + random_tx.range(0, packet.len);
        while (segments.size() > target) void'(segments.pop_back());
        tx_follow = 1'b1;
      end
      INJ_NO_END: begin
        if (random_tx.chance(50)) segments[last].ctl[7] = 1'b0;
        else segments[last].data[63:56] = 8'hFE;
      end
      INJ_LONG: segments.insert(last, '{data: random_tx.word64(), ctl: 8'h00});
      INJ_EARLY_END: begin
        if (packet.len > 0) segments.delete(last - 1);
        else segments[last].ctl[7] = 1'b0;
      end
      INJ_LEN: segments[0].data[27:24] = (packet.vc == 2'd3) ? random_tx.range(2, 15) : random_tx.range(9, 15);
      INJ_HDR_FLAG: segments[0].ctl[random_tx.range(1, 7)] = 1'b1;
      INJ_START_MID: begin
        target = (packet.len > 0) ? random_tx.range(1, packet.len) : last;
        position = (target == last) ? random_tx.range(1, 2) : random_tx.range(1, 7);
        segments[target].data[8*position +: 8] = SYM_START;
        segments[target].ctl[position] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic bit apply_inject(inject_t inject);
    packet_t packet;
    segment_t segments[$];
    fact_t entry;
    case (inject.kind)
      INJ_GAP: begin
        repeat (inject.value) wire_idle();
        return 1'b1;
      end
      INJ_IDLE_FLAGS: begin
        segment_t idle;
        idle.data = random_tx.word64();

        // value 1: one flag, on byte 0, which is not a START
        if (inject.value == 1) begin
          idle.ctl = 8'h01;
        end else begin
          idle.ctl = random_tx.next();
          if (idle.ctl == 0) idle.ctl = 8'h80;
          if (random_tx.chance(50)) begin
            idle.data[63:56] = SYM_END;
            idle.ctl[7] = 1'b1;
          end
        end
        if (idle.ctl[0] && idle.data[7:0] == SYM_START) idle.data[7:0] = 8'hBC;
        wire_push(idle, -1, FACT_YES);
        return 1'b1;
      end
      INJ_AHEAD, INJ_BEHIND: begin
        logic [11:0] seq;
        seq = (inject.kind == INJ_AHEAD) ? next_send_seq() + inject.value[11:0] : base_seq() - inject.value[11:0];
        packet = make_packet(random_tx.range(0, 2), 0, seq);
        build_segments(packet, segments);
        send_segments(segments, FACT_YES);
        return 1'b1;
      end
      INJ_ALIGN: begin
        while ((wire_q.size() % 4) != inject.value) wire_idle();
        return 1'b1;
      end
      INJ_STRAY, INJ_STRAY_AHEAD: begin
        // a corrupted packet outside the transmitter's own stream, behind or
        // ahead of it
        logic [11:0] seq;
        seq = (inject.kind == INJ_STRAY) ? base_seq() - 12'd1 : next_send_seq() + 12'd1;
        packet = make_packet(random_tx.range(0, 2), 0, seq);
        build_segments(packet, segments);
        corrupt(inject_kind_t'(inject.value), segments, packet);
        send_segments(segments, FACT_YES);
        if (inject.value == INJ_CRC) crc_injected++;
        return 1'b1;
      end
      INJ_OVERRUN: begin
        int len;
        if (tx_resend < tx_buffer.size()) return 1'b0;
        len = (inject.value == 3) ? 1 : 0;
        packet = take_new(inject.value, len);
        entry = overrun_certain ? FACT_NO : paid(inject.value, len);
        build_segments(packet, segments);
        send_segments(segments, entry);
        return 1'b1;
      end
      default: begin
        if (!take_next(packet, entry)) return 1'b0;
        build_segments(packet, segments);
        corrupt(inject.kind, segments, packet);
        send_segments(segments, entry);
        if (inject.kind == INJ_CRC) begin
          crc_injected++;
          crc_victims.push_back(tx_sources);
        end
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void tx_fill();
    packet_t packet;
    segment_t segments[$];
    fact_t entry;
    if (inject_q.size() > 0) begin
      if (apply_inject(inject_q[0])) begin
        void'(inject_q.pop_front());
        return;
      end
    end
    if (!tx_follow && tx_idle_percent > 0 && random_tx.chance(tx_idle_percent)) begin
      wire_idle();
      return;
    end
    if (take_next(packet, entry)) begin
      tx_follow = 1'b0;
      build_segments(packet, segments);
      send_segments(segments, entry);
      return;
    end
    tx_follow = 1'b0;
    wire_idle();
  endfunction

  function automatic void tx_on_message(bit nak, logic [11:0] seq);
    logic [11:0] last;
    logic [11:0] distance;
    int covered;
    last = nak ? seq - 12'd1 : seq;
    covered = 0;
    if (tx_buffer.size() > 0) begin
      distance = last - tx_buffer[0].seq;
      if (int'(distance) < tx_buffer.size()) covered = int'(distance) + 1;
      else if (distance < 12'd2048) covered = tx_buffer.size();
    end
    repeat (covered) void'(tx_buffer.pop_front());
    tx_resend = (tx_resend > covered) ? tx_resend - covered : 0;
    if (nak) tx_resend = 0;
    if (covered > 0 || nak) tx_timer = cycle;
  endfunction

  function automatic void tx_reset();
    wire_q.delete();
    inject_q.delete();
    tx_buffer.delete();
    tx_resend = 0;
    tx_next_seq = '0;
    tx_follow = 1'b0;
    foreach (credit_hdr[index]) credit_hdr[index] = 0;
    foreach (credit_dat[index]) credit_dat[index] = 0;
  endfunction

  function automatic void set_traffic(int weight0, int weight1, int weight2, int weight3,
                                      int len_min, int len_max, int idle_percent, int invalid_percent);
    tx_weight[0] = weight0;
    tx_weight[1] = weight1;
    tx_weight[2] = weight2;
    tx_weight[3] = weight3;
    tx_len_min = len_min;
    tx_len_max = len_max;
    tx_idle_percent = idle_percent;
    tx_invalid_percent = invalid_percent;
  endfunction

  // Expected deliveries, per channel, in acceptance order

  typedef struct {
    logic [63:0]  header;
    logic [511:0] line;
    int           words;
    bit           may;
    int           time_cycle;
  } expect_t;

  typedef struct {
    logic [63:0]  header;
    logic [511:0] line;
    int           words;
    int           time_cycle;
  } delivery_t;

  expect_t   expect_q [4][$];
  delivery_t delivered_q [4][$];
  bit        flush_open [2];
  bit        accepted_source [int];
  int        accepted_count [4];
  int        delivered_count [4];

  function automatic int domain_of(int channel);
    return (channel == 3) ? 1 : 0;
  endfunction

  function automatic void expect_packet(closed_t item, int time_cycle, bit may);
    expect_t entry;
    int channel;
    channel = item.packet.vc;
    entry.header = header_word(item.packet);
    entry.line = payload_line(item.packet);
    entry.words = (channel == 3) ? 1 + int'(item.packet.len) : 0;
    entry.may = may;
    entry.time_cycle = time_cycle;
    expect_q[channel].push_back(entry);
  endfunction

  function automatic void collect_link();
    while (link.accepted.size() > 0) begin
      closed_t item;
      int time_cycle;
      item = link.accepted.pop_front();
      time_cycle = link.accepted_time.pop_front();
      expect_packet(item, time_cycle, flush_open[domain_of(item.packet.vc)]);
      if (item.source >= 0) accepted_source[item.source] = 1'b1;
      accepted_count[item.packet.vc]++;
    end
    while (link.errors.size() > 0) fail(link.errors.pop_front());
  endfunction

  function automatic bit must_pending();
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < expect_q[channel].size(); index++) if (!expect_q[channel][index].may) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void match_deliveries();
    for (int channel = 0; channel < 4; channel++) begin
      while (delivered_q[channel].size() > 0) begin
        delivery_t delivery;
        bit matched;
        delivery = delivered_q[channel][0];
        matched = 1'b0;
        while (expect_q[channel].size() > 0 && !matched) begin
          expect_t entry;
          entry = expect_q[channel][0];
          if (entry.header == delivery.header && entry.line == delivery.line) begin
            if (channel == 3 && entry.words != delivery.words)
              fail($sformatf("channel 3 record of %0d words, expected %0d", delivery.words, entry.words));
            void'(expect_q[channel].pop_front());
            matched = 1'b1;
          end else if (entry.may) begin
            void'(expect_q[channel].pop_front());
          end else begin
            if (delivery.header == entry.header)
              fail($sformatf("channel %0d line for header %h is %h, expected %h", channel, entry.header,
                             delivery.line, entry.line));
            else
              fail($sformatf("channel %0d delivered header %h, expected header %h (order, loss or duplicate)",
                             channel, delivery.header, entry.header));
            void'(expect_q[channel].pop_front());
            matched = 1'b1;
          end
        end
        if (!matched) begin
          if (cycle - delivery.time_cycle <= 30) break;
          fail($sformatf("channel %0d delivered header %h that was never accepted", channel, delivery.header));
        end
        void'(delivered_q[channel].pop_front());
        delivered_count[channel]++;
      end
    end
  endfunction

  function automatic void deliver(int channel, logic [63:0] header, logic [511:0] line, int words);
    delivery_t delivery;
    delivery.header = header;
    delivery.line = line;
    delivery.words = words;
    delivery.time_cycle = cycle;
    delivered_q[channel].push_back(delivery);
  endfunction

  // Register model

  localparam logic [7:0] LNK_CTRL = 8'h00;
  localparam logic [7:0] LNK_STATUS = 8'h01;
  localparam logic [7:0] ACCEPT_COUNT = 8'h02;
  localparam logic [7:0] CRC_ERROR_COUNT = 8'h03;
  localparam logic [7:0] FRAME_ERROR_COUNT = 8'h04;
  localparam logic [7:0] NAK_COUNT = 8'h08;
  localparam logic [7:0] MEM_CTRL = 8'h40;
  localparam logic [7:0] DRAM_SENT_COUNT0 = 8'h41;
  localparam logic [7:0] FAB_CTRL = 8'h80;
  localparam logic [7:0] FAB_SENT_COUNT = 8'h81;

  logic [31:0] reg_base [256];
  int unsigned reg_snap [256];
  logic [2:0]  mem_ctrl = 3'h7;
  bit          fab_ctrl = 1'b1;
  int          dram_sent [3];
  int          fab_sent = 0;
  int          mem_off_edge [3];
  int          fab_off_edge = -1;
  int          mem_edge = 0;
  int          fab_edge = 0;

  function automatic bit mapped(logic [7:0] address);
    return address <= 8'h08 || (address >= 8'h40 && address <= 8'h43) || address == 8'h80 || address == 8'h81;
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return (address >= 8'h02 && address <= 8'h08) || (address >= 8'h41 && address <= 8'h43) || address == 8'h81;
  endfunction

  function automatic int unsigned event_count(logic [7:0] address);
    case (address)
      8'h02: return link.state.accepted;
      8'h03: return link.state.crc_errors;
      8'h04: return link.state.frame_errors;
      8'h05: return link.state.ahead;
      8'h06: return link.state.replays;
      8'h07: return link.state.drops;
      8'h08: return link.state.naks;
      8'h41, 8'h42, 8'h43: return dram_sent[address - 8'h41];
      8'h81: return fab_sent;
      default: return 0;
    endcase
  endfunction

  // A counter resets with its domain, and the model's event count behind it
  // restarts from zero at the same time.
  function automatic void counter_restart(logic [7:0] address);
    reg_base[address] = '0;
    reg_snap[address] = 0;
  endfunction

  function automatic void expected_register(logic [7:0] address, output logic [31:0] value, output logic [31:0] mask);
    mask = 32'hFFFFFFFF;
    value = '0;
    if (is_counter(address)) begin
      value = reg_base[address] + (event_count(address) - reg_snap[address]);
      return;
    end
    case (address)
      LNK_CTRL: begin
        value = {31'h0, link.crc_enable};
        mask = 32'h1;
      end
      LNK_STATUS: value = {19'h0, link.state.nak_pending, link.state.expected};
      MEM_CTRL: begin
        value = {29'h0, mem_ctrl};
        mask = 32'h7;
      end
      FAB_CTRL: begin
        value = {31'h0, fab_ctrl};
        mask = 32'h1;
      end
      default: value = '0;
    endcase
  endfunction

  // Written value takes effect at the response, in a quiet period
  function automatic void register_written(logic [7:0] address, logic [31:0] value);
    if (is_counter(address)) begin
      reg_base[address] = value;
      reg_snap[address] = event_count(address);
    end
    case (address)
      LNK_CTRL: link.crc_enable = value[0];
      MEM_CTRL: begin
        mem_ctrl = value[2:0];
        for (int channel = 0; channel < 3; channel++) mem_off_edge[channel] = value[channel] ? -1 : mem_edge;
      end
      FAB_CTRL: begin
        fab_ctrl = value[0];
        fab_off_edge = value[0] ? -1 : fab_edge;
      end
      default: ;
    endcase
  endfunction

  // Reset pins as the link side samples them

  bit lnk_pin = 1'b0;
  bit mem_pin = 1'b0;
  bit fab_pin = 1'b0;
  int lnk_fall_edge = 1000000000;
  int lnk_rise_edge = 0;

  function automatic void link_reset_start();
    closed_t maybe[$];
    lnk_fall_edge = cycle;
    link.reset_pending(maybe);
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 0; index < expect_q[channel].size(); index++) begin
        if (expect_q[channel][index].time_cycle >= cycle - 100) expect_q[channel][index].may = 1'b1;
      end
    end
    foreach (maybe[index]) expect_packet(maybe[index], cycle, 1'b1);
    framer.reset();
    tx_reset();
    for (int address = 2; address <= 8; address++) counter_restart(address);
  endfunction

  function automatic void drain_reset_start(int domain);
    flush_open[domain] = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      if (domain_of(channel) != domain) continue;
      for (int index = 0; index < expect_q[channel].size(); index++) expect_q[channel][index].may = 1'b1;
    end
  endfunction

  function automatic void drain_reset_end(int domain);
    flush_open[domain] = 1'b0;
    if (domain == 0) begin
      foreach (dram_sent[channel]) dram_sent[channel] = 0;
      mem_ctrl = 3'h7;
      foreach (mem_off_edge[channel]) mem_off_edge[channel] = -1;
      for (int address = 8'h41; address <= 8'h43; address++) counter_restart(address);
    end else begin
      fab_sent = 0;
      fab_ctrl = 1'b1;
      fab_off_edge = -1;
      counter_restart(FAB_SENT_COUNT);
    end
  endfunction

  function automatic void watch_resets();
    if (rst_lnk_n != lnk_pin) begin
      lnk_pin = rst_lnk_n;
      if (!lnk_pin) link_reset_start();
      else lnk_rise_edge = cycle;
    end
    if (rst_mem_n != mem_pin) begin
      mem_pin = rst_mem_n;
      link.mem_pin.note(cycle, mem_pin);
      if (!mem_pin) drain_reset_start(0);
      else drain_reset_end(0);
    end
    if (rst_fab_n != fab_pin) begin
      fab_pin = rst_fab_n;
      link.fab_pin.note(cycle, fab_pin);
      if (!fab_pin) drain_reset_start(1);
      else drain_reset_end(1);
    end
  endfunction

  // Link outputs: messages and tokens

  function automatic void watch_link_outputs();
    bit quiet;
    bit listening;
    if ($isunknown({tx_ack_valid, tx_tok_hdr, tx_tok_dat})) fail("unknown value on tx_ack_valid or tx_tok");
    quiet = (!lnk_pin && cycle >= lnk_fall_edge + 3) || (lnk_pin && cycle <= lnk_rise_edge + 2);
    listening = lnk_pin && cycle > lnk_rise_edge + 2;
    if (quiet && (tx_ack_valid !== 1'b0 || tx_tok_hdr !== '0 || tx_tok_dat !== '0))
      fail("ack, nak or token pulse while the link side is in reset");
    if (!listening) return;
    if (tx_ack_valid === 1'b1) begin
      message_t message;
      if ($isunknown({tx_ack_nak, tx_ack_seq})) fail("unknown ack or nak contents");
      message.valid = 1'b1;
      message.nak = tx_ack_nak;
      message.seq = tx_ack_seq;
      link.on_message(message, cycle);
      tx_on_message(tx_ack_nak, tx_ack_seq);
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (tx_tok_hdr[channel] === 1'b1) begin
        credit_hdr[channel]++;
        if (credit_hdr[channel] > header_entries(channel))
          fail($sformatf("header token of channel %0d returned beyond %0d", channel, header_entries(channel)));
      end
    end
    for (int channel = 0; channel < 3; channel++) begin
      if (tx_tok_dat[channel] === 1'b1) begin
        credit_dat[channel]++;
        if (credit_dat[channel] > data_lines(channel))
          fail($sformatf("data token of channel %0d returned beyond %0d", channel, data_lines(channel)));
      end
    end
  endfunction

  // Beats

  int  window_start = -1;
  int  window_end = -1;
  int  beat_source [int];

  function automatic void garbage_beat(output logic [255:0] data, output logic [31:0] ctl);
    for (int half = 0; half < 2; half++) begin
      packet_t packet;
      segment_t segments[$];
      packet = '0;
      packet.seq = random_tx.next();
      packet.vc = random_tx.range(0, 3);
      packet.addr = random_tx.next();
      build_segments(packet, segments);
      for (int index = 0; index < 2; index++) begin
        data[128*half + 64*index +: 64] = segments[index].data;
        ctl[16*half + 8*index +: 8] = segments[index].ctl;
      end
    end
  endfunction

  function automatic void make_beat(int beat, output logic [255:0] data, output logic [31:0] ctl,
                                    output logic valid);
    data = '0;
    ctl = '0;
    valid = 1'b0;

    // beats in the link reset must be ignored, so send whole packets there
    if (!lnk_pin) begin
      if (beat >= lnk_fall_edge + 2) begin
        garbage_beat(data, ctl);
        valid = 1'b1;
      end
      return;
    end
    if (beat < lnk_rise_edge + 2) begin
      garbage_beat(data, ctl);
      valid = 1'b1;
      return;
    end

    if (tx_invalid_percent > 0 && random_tx.chance(tx_invalid_percent)) begin
      for (int index = 0; index < 4; index++) data[64*index +: 64] = random_tx.word64();
      ctl = random_tx.next();
      return;
    end

    while (wire_q.size() < 4) tx_fill();
    valid = 1'b1;
    for (int index = 0; index < 4; index++) begin
      wire_segment_t item;
      item = wire_q.pop_front();
      data[64*index +: 64] = item.segment.data;
      ctl[8*index +: 8] = item.segment.ctl;
      framer.push(item.segment, beat, item.source, item.entry);
      if (beat >= window_start && beat < window_end) beat_source[4*beat + index] = item.source;
    end
    while (framer.closed.size() > 0) begin
      closed_t item;
      item = framer.closed.pop_front();
      if (!item.framing_error && !item.crc_match) mismatch_beat[item.source] = item.beat;
      link.add(item);
    end
  endfunction

  always @(posedge clk_lnk) begin
    logic [255:0] beat_data;
    logic [31:0]  beat_ctl;
    logic         beat_valid;
    cycle = cycle + 1;
    lnk_rise_time = $realtime;
    if (lnk_sync === 1'b1) sync_edge = cycle;
    if (checks_on) begin
      watch_resets();
      watch_link_outputs();
      link.on_cycle(cycle);
      collect_link();
      match_deliveries();
      if (tx_buffer.size() > 0 && cycle - tx_timer > replay_timeout) begin
        tx_resend = 0;
        tx_timer = cycle;
      end
    end
    make_beat(cycle + 1, beat_data, beat_ctl, beat_valid);
    beat_data_next = beat_data;
    beat_ctl_next = beat_ctl;
    beat_valid_next = beat_valid;
    sync_next = (cycle + 1 == sync_request_edge);
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Reset runs seen from a clock domain: a reset takes effect and ends two
  // edges after the pin moves, so the port is quiet from the third edge after
  // the fall through the second edge after the rise.

  typedef struct {
    int  low_run;
    int  high_run;
    int  last_low_run;
  } pin_run_t;

  function automatic void pin_run_step(ref pin_run_t run, input bit level);
    if (level) begin
      if (run.low_run > 0) run.last_low_run = run.low_run;
      run.low_run = 0;
      run.high_run++;
    end else begin
      run.high_run = 0;
      run.low_run++;
    end
  endfunction

  function automatic bit pin_run_quiet(pin_run_t run);
    return run.low_run >= 4 || (run.high_run >= 1 && run.high_run <= 3 && run.last_low_run >= 4);
  endfunction

  // DRAM controller model

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t dram_mode = READY_ALWAYS;
  int          ready_percent = 70;
  bit          ready_stall [3];
  logic [2:0]  ready_prev = '0;
  logic [2:0]  transfer_prev = '0;
  pin_run_t    mem_run = '{0, 0, 0};
  int          stall_transfers [3];
  logic [2:0]  ready_before = '0;
  logic [2:0]  valid_prev = '0;
  int          last_transfer = -1;
  int          last_transfer_before = -1;
  bit          mem_ctrl_unsure = 1'b0;
  int          mem_ctrl_sure_edge = 0;
  int          order_decided = 0;

  // Round robin on the DRAM port. At edge e the bench sees cycle k = e - 1;
  // the choice for it was made at the start of cycle k - 1 from readiness in
  // cycle k - 2, and the rotation starts after the channel offered in cycle
  // k - 1, or else after the last one transferred up to cycle k - 2. A queue
  // is known to hold a packet only when it was acked long ago, so the check
  // judges only where such a channel decides the outcome.
  localparam int HOLD_CYCLES = 100;

  function automatic bit holds_surely(int channel);
    int count;
    count = -delivered_q[channel].size();
    foreach (expect_q[channel][index]) begin
      if (!expect_q[channel][index].may && expect_q[channel][index].time_cycle <= cycle - HOLD_CYCLES) count++;
    end
    if (valid_prev[channel] && !transfer_prev[channel]) count--;
    return count >= 1;
  endfunction

  function automatic bit enabled_surely(int channel);
    return mem_ctrl[channel] && !mem_ctrl_unsure && mem_edge > mem_ctrl_sure_edge;
  endfunction

  function automatic bit enabled_possibly(int channel);
    return mem_ctrl[channel] || mem_ctrl_unsure || mem_edge <= mem_ctrl_sure_edge;
  endfunction

  function automatic void check_dram_order(logic [2:0] valid);
    int offered;
    int start;
    offered = -1;
    for (int channel = 0; channel < 3; channel++) if (valid[channel]) offered = channel;
    if (offered >= 0 && !ready_before[offered])
      fail($sformatf("channel %0d offered although dram_ready was low two clk_mem cycles before", offered));
    start = last_transfer_before;
    for (int channel = 0; channel < 3; channel++) if (valid_prev[channel]) start = channel;
    if (start < 0) return;
    for (int step = 1; step <= 3; step++) begin
      int channel;
      bit possible;
      bit sure;
      channel = (start + step) % 3;
      possible = ready_before[channel] && enabled_possibly(channel);
      sure = ready_before[channel] && enabled_surely(channel) && holds_surely(channel);
      if (channel == offered) begin
        if (sure) order_decided++;
        return;
      end
      if (offered >= 0 && sure) begin
        fail($sformatf("channel %0d offered, but channel %0d comes first in round robin after channel %0d",
                       offered, channel, start));
        return;
      end
      if (offered < 0 && possible) begin
        if (!ready_prev[channel]) return;
        if (sure) begin
          fail($sformatf("no offer, but channel %0d is next in round robin after channel %0d and ready",
                         channel, start));
          return;
        end
      end
    end
  endfunction

  always @(posedge dram_clk) begin
    logic [2:0] transfer;
    logic [2:0] next_ready;
    mem_edge++;
    pin_run_step(mem_run, rst_mem_n);
    transfer = '0;
    if (checks_on) begin
      if ($isunknown(dram_valid)) fail("unknown value on dram_valid");
      if (dram_valid !== 3'b000 && dram_valid !== 3'b001 && dram_valid !== 3'b010 && dram_valid !== 3'b100)
        fail($sformatf("dram_valid %b is not one-hot", dram_valid));
      if (dram_valid === 3'b000 && (dram_hdr !== '0 || dram_data !== '0))
        fail("dram_hdr or dram_data not zero while dram_valid is low");
      if (pin_run_quiet(mem_run) && dram_valid !== 3'b000) fail("dram_valid high while clk_mem is in reset");
      if (rst_mem_n && mem_run.high_run > 4 && !$isunknown(dram_valid)) check_dram_order(dram_valid);
      for (int channel = 0; channel < 3; channel++) begin
        if (dram_valid[channel] === 1'b1 && !ready_prev[channel])
          fail($sformatf("channel %0d offered although dram_ready was low in the previous clk_mem cycle", channel));
        if (dram_valid[channel] === 1'b1 && mem_off_edge[channel] >= 0 && mem_edge > mem_off_edge[channel] + 2)
          fail($sformatf("channel %0d offered while MEM_CTRL disables it", channel));

        // the controller's own rule: ready holds until a transfer
        if (rst_mem_n && mem_run.high_run > 3 && ready_prev[channel] && !transfer_prev[channel] && !dram_ready[channel])
          fail($sformatf("DRAM model dropped dram_ready[%0d] before a transfer", channel));
        if (dram_valid[channel] === 1'b1 && dram_ready[channel]) begin
          transfer[channel] = 1'b1;
          dram_sent[channel]++;
          if (ready_stall[channel]) stall_transfers[channel]++;
          deliver(channel, dram_hdr, dram_data, 0);
        end
      end
    end

    // dram_ready never looks at dram_valid
    for (int channel = 0; channel < 3; channel++) begin
      if (!rst_mem_n || mem_run.high_run < 2) next_ready[channel] = 1'b0;
      else if (dram_ready[channel] && !transfer[channel]) next_ready[channel] = 1'b1;
      else if (ready_stall[channel] || dram_mode == READY_LOW) next_ready[channel] = 1'b0;
      else if (dram_mode == READY_ALWAYS) next_ready[channel] = 1'b1;
      else next_ready[channel] = random_dram.chance(ready_percent);
    end
    if (!rst_mem_n) last_transfer = -1;
    last_transfer_before = last_transfer;
    for (int channel = 0; channel < 3; channel++) if (transfer[channel]) last_transfer = channel;
    ready_before = ready_prev;
    ready_prev = dram_ready;
    valid_prev = dram_valid;
    transfer_prev = transfer;
    dram_ready_next = next_ready;
  end

  // Fabric model

  ready_mode_t fab_mode = READY_ALWAYS;
  int          fab_percent = 60;
  pin_run_t    fab_run = '{0, 0, 0};
  bit          fab_holding = 1'b0;
  logic [63:0] fab_held_data = '0;
  logic        fab_held_last = 1'b0;
  logic [63:0] fab_words[$];

  always @(posedge fab_clk) begin
    logic next_ready;
    fab_edge++;
    pin_run_step(fab_run, rst_fab_n);

    // a record cut by the reset is dropped once no word can move any more; up
    // to then it may still complete
    if (fab_run.low_run >= 4) fab_words.delete();
    if (checks_on) begin
      if ($isunknown({fab_valid, fab_last})) fail("unknown value on fab_valid or fab_last");
      if (fab_valid !== 1'b1 && (fab_data !== '0 || fab_last !== 1'b0))
        fail("fab_data or fab_last not zero while fab_valid is low");
      if (pin_run_quiet(fab_run) && fab_valid !== 1'b0) fail("fab_valid high while clk_fab is in reset");
      if (fab_holding && rst_fab_n && fab_run.high_run > 3 &&
          !(fab_valid === 1'b1 && fab_data === fab_held_data && fab_last === fab_held_last))
        fail("fabric word withdrawn or changed before its transfer");
      if (fab_valid === 1'b1 && fab_off_edge >= 0 && fab_edge > fab_off_edge + 2 && !fab_holding)
        fail("fabric record offered while FAB_CTRL disables it");
      if (fab_valid === 1'b1 && fab_ready) begin
        fab_words.push_back(fab_data);
        if (fab_words.size() > 2) fail("fabric record longer than two words");
        if (fab_last === 1'b1) begin
          logic [511:0] line;
          line = '0;
          if (fab_words.size() > 1) line[63:0] = fab_words[1];
          deliver(3, fab_words[0], line, fab_words.size());
          fab_words.delete();
          fab_sent++;
        end
      end
    end
    fab_holding = (fab_valid === 1'b1) && !fab_ready;
    fab_held_data = fab_data;
    fab_held_last = fab_last;
    if (!rst_fab_n || fab_run.high_run < 2) next_ready = 1'b0;
    else if (fab_mode == READY_ALWAYS) next_ready = 1'b1;
    else if (fab_mode == READY_LOW) next_ready = 1'b0;
    else next_ready = random_fab.chance(fab_percent);
    fab_ready_next = next_ready;
  end

  // Ring master and monitor

  typedef struct {
    logic [31:0] command;
    logic [31:0] data;
    int          edge_number;
  } ring_frame_t;

  int          ring_edge = 0;
  pin_run_t    ring_run = '{0, 0, 0};
  ring_frame_t ring_pass_q[$];
  ring_frame_t ring_response_q[$];
  bit          ring_out_open = 1'b0;
  ring_frame_t ring_out_frame;
  bit          ring_in_open = 1'b0;
  ring_frame_t ring_in_frame;
  bit          ring_stale_allowed = 1'b0;
  int          ring_pass_seen = 0;

  always @(posedge clk_ring) begin
    ring_edge++;
    pin_run_step(ring_run, rst_ring_n);
    if (checks_on) begin
      if ($isunknown(ring_out_valid)) fail("unknown value on ring_out_valid");
      if (pin_run_quiet(ring_run) && ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring node is in reset");
      if (ring_out_valid === 1'b1) begin
        if (!ring_out_open) begin
          ring_out_open = 1'b1;
          ring_out_frame.command = ring_out_data;
          ring_out_frame.edge_number = ring_edge;
        end else begin
          ring_out_open = 1'b0;
          ring_out_frame.data = ring_out_data;
          if (ring_pass_q.size() > 0 && ring_pass_q[0].edge_number == ring_out_frame.edge_number) begin
            if (ring_out_frame.command != ring_pass_q[0].command || ring_out_frame.data != ring_pass_q[0].data)
              fail($sformatf("ring frame passed on as %h %h, expected %h %h", ring_out_frame.command,
                             ring_out_frame.data, ring_pass_q[0].command, ring_pass_q[0].data));
            void'(ring_pass_q.pop_front());
            ring_pass_seen++;
          end else begin
            ring_response_q.push_back(ring_out_frame);
          end
        end
      end else if (ring_out_open) begin
        // a ring reset may cut the frame that is leaving
        if (ring_run.low_run == 0) fail("ring frame of one word on ring_out");
        ring_out_open = 1'b0;
      end
      while (ring_pass_q.size() > 0 && ring_pass_q[0].edge_number < ring_edge - 1) begin
        fail($sformatf("ring frame %h not passed on one cycle after it arrived", ring_pass_q[0].command));
        void'(ring_pass_q.pop_front());
      end
    end

    // inputs as the node samples them
    if (ring_in_valid) begin
      if (!ring_in_open) begin
        ring_in_open = 1'b1;
        ring_in_frame.command = ring_in_data;
        ring_in_frame.edge_number = ring_edge;
      end else begin
        ring_in_open = 1'b0;
        if (rst_ring_n && ring_run.high_run > 3 && (ring_in_frame.command[30] || ring_in_frame.command[28:24] != 0)) begin
          ring_frame_t expected;
          expected.command = ring_in_frame.command;
          if (expected.command[28:24] != 0) expected.command[28:24] = expected.command[28:24] - 5'd1;
          expected.data = ring_in_data;
          expected.edge_number = ring_in_frame.edge_number + 1;
          ring_pass_q.push_back(expected);
        end
      end
    end else begin
      ring_in_open = 1'b0;
    end
  end

  task automatic ring_send(logic [31:0] command, logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = command;
    @(negedge clk_ring);
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = random_ring.next();
  endtask

  task automatic ring_wait(bit write, logic [7:0] address, logic [31:0] value, logic [15:0] tag,
                           output logic [31:0] result, output bit error_flag, output bit answered);
    answered = 1'b0;
    result = '0;
    error_flag = 1'b0;
    for (int waited = 0; waited < 400 && !answered; waited++) begin
      @(negedge clk_ring);
      while (ring_response_q.size() > 0 && !answered) begin
        ring_frame_t frame;
        frame = ring_response_q.pop_front();
        if (frame.command[23:8] != tag) begin
          if (!ring_stale_allowed) fail($sformatf("unexpected ring frame %h %h", frame.command, frame.data));
          continue;
        end
        answered = 1'b1;
        if (frame.command[31] != write || !frame.command[30] || frame.command[28:24] != 0 ||
            frame.command[7:0] != address)
          fail($sformatf("ring response command %h for access %s %h", frame.command, write ? "write" : "read", address));
        if (write && frame.data != value)
          fail($sformatf("ring write response to %h carries %h, sent %h", address, frame.data, value));
        result = frame.data;
        error_flag = frame.command[29];
      end
    end
    if (!answered) fail($sformatf("ring access to %h got no response", address));
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] value,
                             output logic [31:0] result, output bit error_flag);
    logic [15:0] tag;
    bit answered;
    tag = random_ring.next();
    ring_send({write, 2'b00, 5'd0, tag, address}, value);
    ring_wait(write, address, value, tag, result, error_flag, answered);
  endtask

  task automatic ring_check(logic [7:0] address);
    logic [31:0] result;
    logic [31:0] expected;
    logic [31:0] mask;
    bit error_flag;
    ring_access(1'b0, address, random_ring.next(), result, error_flag);
    if (!mapped(address)) begin
      if (!error_flag || result != 0) fail($sformatf("unmapped address %h read %h, error %0d", address, result, error_flag));
      return;
    end
    expected_register(address, expected, mask);
    if (error_flag) fail($sformatf("read of register %h set the error bit", address));

    // a count that a write of bit 0 left unsure is taken from the block
    if (address == CRC_ERROR_COUNT && link.crc_unsure > 0 && expected - result <= link.crc_unsure) begin
      link.settle_crc_count(expected - result);
      return;
    end
    if ((result & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", address, result, expected));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, bit expect_error);
    logic [31:0] result;
    bit error_flag;

    // an enable may act before its response returns, a disable only counts after it
    if (address == MEM_CTRL) begin
      for (int channel = 0; channel < 3; channel++) if (value[channel]) mem_off_edge[channel] = -1;
    end
    if (address == FAB_CTRL && value[0]) fab_off_edge = -1;
    if (address == MEM_CTRL) mem_ctrl_unsure = 1'b1;
    if (address == LNK_CTRL && !expect_error) link.check_write_start(cycle, value[0]);
    ring_access(1'b1, address, value, result, error_flag);
    if (error_flag != expect_error)
      fail($sformatf("write to %h error bit %0d, expected %0d", address, error_flag, expect_error));
    if (!expect_error && address != LNK_STATUS) register_written(address, value);
    if (address == LNK_CTRL && !expect_error) link.check_write_end(cycle);
    if (address == MEM_CTRL) begin
      mem_ctrl_unsure = 1'b0;
      mem_ctrl_sure_edge = mem_edge + 4;
    end
  endtask

  task automatic ring_read_in_reset(logic [7:0] address);
    logic [31:0] result;
    bit error_flag;
    ring_access(1'b0, address, random_ring.next(), result, error_flag);
    if (!error_flag || result != 0)
      fail($sformatf("read of %h in its domain's reset gave %h, error %0d", address, result, error_flag));
    ring_access(1'b1, address, random_ring.next(), result, error_flag);
    if (!error_flag) fail($sformatf("write to %h in its domain's reset has no error bit", address));
  endtask

  task automatic check_registers();
    logic [7:0] addresses[$];
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08,
                  8'h40, 8'h41, 8'h42, 8'h43, 8'h80, 8'h81};
    foreach (addresses[index]) ring_check(addresses[index]);
  endtask

  // Sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_lnk);
  endtask

  function automatic bit credits_full();
    for (int channel = 0; channel < 4; channel++) if (credit_hdr[channel] != header_entries(channel)) return 1'b0;
    for (int channel = 0; channel < 3; channel++) if (credit_dat[channel] != data_lines(channel)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit drained();
    if (tx_buffer.size() > 0 || inject_q.size() > 0 || link.pending.size() > 0) return 1'b0;
    if (must_pending() || !credits_full()) return 1'b0;
    foreach (delivered_q[channel]) if (delivered_q[channel].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  // Stops new packets and waits until every accepted packet has left and
  // every token has come back.
  task automatic drain(int limit = 4000);
    int waited;
    tx_new_budget = 0;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(negedge clk_lnk);
      waited++;
    end
    if (!drained()) begin
      string text;
      text = $sformatf("drain incomplete after %0d cycles: replay buffer %0d, unanswered beats %0d, header tokens",
                       limit, tx_buffer.size(), link.pending.size());
      for (int channel = 0; channel < 4; channel++) text = {text, $sformatf(" %0d/%0d", credit_hdr[channel], header_entries(channel))};
      text = {text, ", data tokens"};
      for (int channel = 0; channel < 3; channel++) text = {text, $sformatf(" %0d/%0d", credit_dat[channel], data_lines(channel))};
      for (int channel = 0; channel < 4; channel++) text = {text, $sformatf(", channel %0d waits for %0d", channel, expect_q[channel].size())};
      text = {text, $sformatf(", delivered so far %0d/%0d/%0d/%0d", delivered_count[0], delivered_count[1],
                              delivered_count[2], delivered_count[3])};
      fail(text);
    end
    wait_cycles(20);
    if (!credits_full()) fail("token counts moved after the drain");
    foreach (expect_q[channel]) expect_q[channel].delete();
  endtask

  // Waits for a quiet link and empty queues, then for the falling edge before
  // the first beat that can carry new segments. The phase is that beat's edge
  // less the sync edge, modulo 4: even phases are clk_mem rising edges, and
  // phase 2 is also a clk_fab rising edge.
  task automatic quiet_start(int phase);
    drain();
    @(negedge clk_lnk);
    while (((cycle + 2 - sync_edge) % 4) != phase) @(negedge clk_lnk);
  endtask

  task automatic wait_budget();
    while (tx_new_budget > 0) @(negedge clk_lnk);
  endtask

  task automatic wait_injects();
    while (inject_q.size() > 0) @(negedge clk_lnk);
  endtask

  // A burst from empty queues and staging
  task automatic burst(int channel, int sizes[$], int phase, int offset);
    quiet_start(phase);
    foreach (tx_weight[index]) tx_weight[index] = 0;
    tx_weight[channel] = 1;
    tx_idle_percent = 0;
    tx_invalid_percent = 0;
    tx_size_plan = sizes;
    if (offset > 0) inject(INJ_GAP, offset);
    tx_new_budget = sizes.size();
    while (tx_new_budget > 0) @(negedge clk_lnk);
  endtask

  function automatic void sizes_of(int count, int len, ref int sizes[$]);
    sizes.delete();
    repeat (count) sizes.push_back(len);
  endfunction

  // Returns at the falling edge after the clk_lnk edge where both dividers
  // restart.
  task automatic start_sync(int phase_shift);
    int target;
    @(negedge clk_lnk);
    target = cycle + 6;
    while (((target - sync_edge) % 4) != phase_shift) target++;
    sync_request_edge = target;
    while (cycle < target + 2) @(negedge clk_lnk);
  endtask

  // The crossing registers start from a defined state only if all four resets
  // stay asserted for 8 clk_ring cycles after the dividers start; 10 are given.
  task automatic hold_resets_after_sync();
    repeat (10) @(negedge clk_ring);
  endtask

  // Start of every run: all resets asserted, one sync pulse, release
  task automatic power_up();
    repeat (4) @(negedge clk_lnk);
    start_sync(random_tx.range(0, 3));
    hold_resets_after_sync();
    checks_on = 1'b1;
    @(negedge clk_lnk);
    set_all_resets(1'b1);
    repeat (20) @(negedge clk_lnk);
  endtask

  task automatic finish_run();
    if (link.ambiguous > 0) $display("note: %0d messages matched more than one outcome", link.ambiguous);
    $display("run %s: %0d cycles, %0d messages, accepted %0d/%0d/%0d/%0d, delivered %0d/%0d/%0d/%0d", test_name,
             cycle, link.messages, accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3],
             delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3]);
    if (errors > 0) begin
      $error("%0d checks failed", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    int beats;
    link.no_nak = 1'b1;
    dram_mode = READY_ALWAYS;
    fab_mode = READY_ALWAYS;
    set_traffic(1, 1, 1, 0, 6, 8, 0, 0);
    tx_new_budget = -1;
    wait_cycles(300);
    window_start = cycle + 2;
    window_end = window_start + 2000;
    while (cycle < window_end + 2) @(negedge clk_lnk);
    drain();
    beats = 0;
    for (int beat = window_start; beat < window_end; beat++) begin
      bit full;
      full = 1'b1;
      for (int index = 0; index < 4; index++) begin
        int source;
        source = beat_source.exists(4*beat + index) ? beat_source[4*beat + index] : -1;
        if (source < 0 || !accepted_source.exists(source)) full = 1'b0;
      end
      if (full) beats++;
    end
    $display("FIGURE sustained_beats_per_kcycle %0d", beats * 1000 / (window_end - window_start));
  endtask

  // Ack latency at the pins

  // In the acklat run every packet is timed from the edge that samples its END
  // segment at phy_data to the first edge that samples an ack or nak covering
  // its sequence number. The edges are counted here, apart from the reference
  // model, so a message that comes far too late still gives its true latency.
  typedef struct {
    logic [11:0] seq;
    int          edge_number;
  } ending_t;

  bit          latency_watch = 1'b0;
  int          latency_edge = 0;
  int          latency_worst = 0;
  int          latency_timed = 0;
  bit          latency_open = 1'b0;
  logic [11:0] latency_seq = '0;
  ending_t     latency_waiting[$];
  int          full_beats = 0;
  int          full_run = 0;
  int          full_run_longest = 0;
  int          triple_beats = 0;

  always @(posedge clk_lnk) begin
    latency_edge++;
    if (latency_watch) begin
      if (tx_ack_valid === 1'b1) begin
        logic [11:0] covered;
        logic [11:0] distance;
        covered = tx_ack_nak ? tx_ack_seq - 12'd1 : tx_ack_seq;
        while (latency_waiting.size() > 0) begin
          distance = covered - latency_waiting[0].seq;
          if (distance >= 12'd2048) break;
          if (latency_edge - latency_waiting[0].edge_number > latency_worst)
            latency_worst = latency_edge - latency_waiting[0].edge_number;
          latency_timed++;
          void'(latency_waiting.pop_front());
        end
      end
      if (phy_valid === 1'b1) begin
        int packets;
        int segments;
        packets = latency_open ? 1 : 0;
        segments = 0;
        for (int index = 0; index < 4; index++) begin
          logic [63:0] data;
          logic [7:0]  ctl;
          data = phy_data[64*index +: 64];
          ctl = phy_ctl[8*index +: 8];
          if (ctl[0] === 1'b1 && data[7:0] === SYM_START) begin
            latency_open = 1'b1;
            latency_seq = data[19:8];
            packets++;
          end
          if (latency_open) segments++;
          if (latency_open && ctl[7] === 1'b1 && data[63:56] === SYM_END) begin
            ending_t ending;
            ending.seq = latency_seq;
            ending.edge_number = latency_edge;
            latency_waiting.push_back(ending);
            latency_open = 1'b0;
          end
        end
        if (packets == 3) triple_beats++;
        if (segments == 4) begin
          full_beats++;
          full_run++;
          if (full_run > full_run_longest) full_run_longest = full_run;
        end else begin
          full_run = 0;
        end
      end else begin
        full_run = 0;
      end
    end
  end

  // Bursts of 16 packets of 16 bytes, the smallest, back to back in every
  // channel. Odd offsets put an END, a whole packet and a START in one beat.
  task automatic run_acklat();
    int sizes[$];
    link.no_nak = 1'b1;
    latency_watch = 1'b1;
    sizes_of(16, 0, sizes);
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 4; offset++) burst((phase + offset) % 3, sizes, phase, offset);
      burst(3, sizes, phase, 2 * phase);
    end
    drain();
    latency_watch = 1'b0;
    $display("acklat: %0d packets timed, %0d full beats, longest full-rate run %0d beats, %0d beats with three packets",
             latency_timed, full_beats, full_run_longest, triple_beats);
    if (link.worst_latency != latency_worst)
      $display("note: the reference model's worst ack latency is %0d cycles", link.worst_latency);
    $display("FIGURE ack_latency_cycles %0d", latency_worst);
    foreach (latency_waiting[index])
      fail($sformatf("no ack or nak for sequence %0d, whose last beat was at edge %0d", latency_waiting[index].seq,
                     latency_waiting[index].edge_number));
    if (latency_timed == 0) fail("no packet was timed");
    if (triple_beats == 0) fail("no beat carried three packets");
    if (latency_worst > ACK_BOUND) fail($sformatf("ack latency %0d over %0d", latency_worst, ACK_BOUND));
    if (link.worst_latency > ACK_BOUND) fail($sformatf("ack latency %0d over %0d", link.worst_latency, ACK_BOUND));
  endtask

  task automatic run_bursts();
    int sizes[$];
    link.no_nak = 1'b1;
    for (int len = 0; len <= 8; len++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = 0; offset < 4; offset++) begin
          sizes_of(16, len, sizes);
          burst((len + phase + offset) % 3, sizes, phase, offset);
        end
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int len = 0; len <= 1; len++) begin
        sizes_of(16, len, sizes);
        burst(3, sizes, phase, 1 + len);
      end
    end

    // mixed sizes
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 4; offset += 3) begin
        sizes_of(8, 0, sizes);
        repeat (8) sizes.push_back(8);
        burst(phase, sizes, phase, offset);
        sizes_of(8, 8, sizes);
        repeat (8) sizes.push_back(0);
        burst(1 + phase, sizes, phase, offset);
        sizes.delete();
        repeat (8) begin
          sizes.push_back(0);
          sizes.push_back(8);
        end
        burst(2 - phase, sizes, phase, offset);
        sizes.delete();
        repeat (16) sizes.push_back(random_tx.range(0, 8));
        burst(offset % 3, sizes, phase, offset);
      end
    end

    // long packets queued behind short ones with payload
    for (int phase = 0; phase < 2; phase++) begin
      sizes_of(10, 1, sizes);
      repeat (6) sizes.push_back(8);
      burst(phase, sizes, phase, 0);
      sizes_of(7, 3, sizes);
      repeat (9) sizes.push_back(6);
      burst(1 + phase, sizes, phase, 2);
      sizes_of(11, 2, sizes);
      repeat (5) sizes.push_back(7);
      burst(2 - phase, sizes, phase, 1);
      sizes_of(9, 1, sizes);
      repeat (7) sizes.push_back(8);
      burst(phase, sizes, phase, 3);
    end

    // A packet with payload, a pause that empties staging, then a packet
    // carried into the next beat and one that ends second in that beat. Each
    // round takes three staging entries, so in 22 rounds a packet of the last
    // kind ends in every entry.
    quiet_start(0);
    set_traffic(1, 0, 0, 0, 0, 8, 0, 0);
    tx_size_plan.delete();
    repeat (22) begin
      tx_size_plan = {tx_size_plan, 1, 0, 1};
      inject(INJ_PLAIN, 0);
      inject(INJ_GAP, 48);
      inject(INJ_ALIGN, 3);
      inject(INJ_PLAIN, 0);
      inject(INJ_PLAIN, 0);
    end
    tx_new_budget = tx_size_plan.size();
    wait_injects();
    drain();
  endtask

  task automatic run_errors();
    inject_kind_t kinds[$];
    int unsigned drops;
    link.no_nak = 1'b0;
    dram_mode = READY_RANDOM;
    ready_percent = 70;
    fab_mode = READY_RANDOM;
    fab_percent = 60;
    set_traffic(2, 2, 2, 1, 0, 8, 40, 10);
    tx_new_budget = -1;
    wait_cycles(200);

    // every error kind in traffic, some with packets right behind
    kinds = '{INJ_CRC, INJ_CRC, INJ_CRC, INJ_FLAG, INJ_FLAG, INJ_START_INSIDE, INJ_START_INSIDE, INJ_NO_END,
              INJ_NO_END, INJ_LONG, INJ_EARLY_END, INJ_LEN, INJ_LEN, INJ_LEN, INJ_LEN, INJ_HDR_FLAG,
              INJ_START_MID, INJ_START_MID, INJ_IDLE_FLAGS, INJ_IDLE_FLAGS, INJ_IDLE_FLAGS};
    foreach (kinds[index]) begin
      tx_idle_percent = (index % 2) ? 0 : 40;
      inject(kinds[index], 0);
      wait_cycles(80);
    end
    tx_idle_percent = 40;
    inject(INJ_AHEAD, 1);
    wait_cycles(80);
    inject(INJ_AHEAD, 3);
    wait_cycles(80);
    inject(INJ_BEHIND, 1);
    wait_cycles(80);
    inject(INJ_BEHIND, 9);
    wait_cycles(80);

    // sequence boundaries from a quiet link, where E is known
    drain();
    inject(INJ_AHEAD, 2047);
    wait_cycles(40);
    inject(INJ_BEHIND, 2048);
    wait_cycles(40);
    inject(INJ_BEHIND, 2049);
    wait_cycles(40);
    check_registers();

    // a replay followed at once by a new packet, in the same beat and in the next
    set_traffic(1, 1, 1, 1, 0, 0, 0, 0);
    for (int variant = 0; variant < 4; variant++) begin
      drain();
      @(negedge clk_lnk);
      if (variant >= 2) inject(INJ_GAP, 2);
      inject(INJ_BEHIND, 1);
      tx_len_min = (variant % 2) ? 8 : 0;
      tx_len_max = tx_len_min;
      tx_new_budget = 2;
      while (tx_new_budget > 0) @(negedge clk_lnk);
    end

    // the same with the replay placed: in front of the expected packet in one
    // beat, and at the end of the beat before it
    set_traffic(1, 1, 1, 1, 0, 0, 0, 0);
    for (int variant = 0; variant < 4; variant++) begin
      quiet_start(variant % 2);
      inject(INJ_ALIGN, (variant < 2) ? 0 : 2);
      inject(INJ_BEHIND, 1);
      tx_new_budget = 2;
      wait_budget();
    end

    // an error and then an accepted packet in one beat: the nak carries the new
    // E and leaves no nak pending, so an error in the next beat is nak'd again
    for (int variant = 0; variant < 4; variant++) begin
      quiet_start(variant % 2);
      tx_new_budget = 1;
      inject(INJ_ALIGN, 0);
      inject(INJ_STRAY, (variant < 2) ? INJ_CRC : INJ_NO_END);
      inject(INJ_PLAIN, 0);
      inject(INJ_ALIGN, 0);
      inject(INJ_STRAY, INJ_CRC);
      wait_injects();
    end

    // a flag on byte 0 without a START is idle, at every segment position,
    // after an accepted packet that leaves no nak pending
    for (int position = 0; position < 4; position++) begin
      quiet_start(position % 2);
      tx_new_budget = 1;
      inject(INJ_PLAIN, 0);
      inject(INJ_ALIGN, position);
      inject(INJ_IDLE_FLAGS, 1);
      wait_injects();
      wait_cycles(20);
    end

    // three packets ending in one beat: a lone header closed by the next
    // START, then two short packets; or two packets, then a header whose
    // length is a framing error
    for (int variant = 0; variant < 6; variant++) begin
      quiet_start(variant % 2);
      inject(INJ_ALIGN, 3);
      case (variant / 2)
        0: begin
          tx_new_budget = 2;
          inject(INJ_STRAY, INJ_START_INSIDE);
          inject(INJ_PLAIN, 0);
          inject(INJ_PLAIN, 0);
        end
        1: begin
          tx_new_budget = 1;
          inject(INJ_STRAY, INJ_START_INSIDE);
          inject(INJ_BEHIND, 1);
          inject(INJ_PLAIN, 0);
        end
        default: begin
          tx_new_budget = 2;
          inject(INJ_PLAIN, 0);
          inject(INJ_PLAIN, 0);
          inject(INJ_STRAY, INJ_LEN);
        end
      endcase
      wait_injects();
    end

    // a dropped packet alone in empty staging never reaches a queue
    kinds = '{INJ_CRC, INJ_BEHIND, INJ_AHEAD, INJ_STRAY};
    for (int phase = 0; phase < 4; phase++) begin
      foreach (kinds[index]) begin
        quiet_start(phase);
        tx_new_budget = (kinds[index] == INJ_CRC) ? 1 : 0;
        inject(kinds[index], (kinds[index] == INJ_STRAY) ? INJ_NO_END : 1);
        wait_injects();
        wait_cycles(30);
      end
    end

    // staging at its packet limit, with two packets of one beat dropped together
    dram_mode = READY_ALWAYS;
    fab_mode = READY_ALWAYS;
    set_traffic(1, 0, 0, 0, 0, 0, 0, 0);
    drops = link.state.drops;
    for (int position = 12; position <= 28; position += 8) begin
      quiet_start(position % 4);
      tx_new_budget = -1;
      repeat (position) inject(INJ_PLAIN, 0);
      inject(INJ_ALIGN, 0);
      inject(INJ_CRC, 0);
      inject(INJ_CRC, 0);
      repeat (16) inject(INJ_PLAIN, 0);
      wait_injects();
    end

    // staging at its payload limit, with pairs of one-segment packets
    for (int phase = 0; phase < 2; phase++) begin
      quiet_start(phase);
      tx_size_plan.delete();
      repeat (12) tx_size_plan = {tx_size_plan, 5, 5, 5, 1, 1};
      tx_new_budget = tx_size_plan.size();
      wait_budget();
    end
    drain();
    $display("staging limits: %0d packets dropped for room", link.state.drops - drops);
    check_registers();
  endtask

  // CRC mismatches with the check off and on

  logic [31:0] crc_count_read = '0;
  int          crc_count_sent = 0;

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    bit error_flag;
    ring_access(1'b0, address, random_ring.next(), value, error_flag);
    if (error_flag) fail($sformatf("read of register %h set the error bit", address));
  endtask

  // On a quiet link CRC_ERROR_COUNT has moved by the number of packets sent
  // with a CRC mismatch since the last look. A packet judged at the edge where
  // a write of bit 0 lands is not counted, so where the model could not tell
  // whether a beat was judged there, the count may fall short by that beat's
  // mismatches.
  task automatic check_crc_count(string phase, bit baseline = 1'b0);
    logic [31:0] value;
    int unsigned deficit;
    ring_read(CRC_ERROR_COUNT, value);
    deficit = (crc_injected - crc_count_sent) - (value - crc_count_read);
    if (!baseline && deficit > link.crc_unsure)
      fail($sformatf("%s: CRC_ERROR_COUNT moved by %0d for %0d packets with a CRC mismatch, %0d of them unsure",
                     phase, value - crc_count_read, crc_injected - crc_count_sent, link.crc_unsure));
    else if (!baseline && deficit > 0)
      link.settle_crc_count(deficit);
    crc_count_read = value;
    crc_count_sent = crc_injected;
  endtask

  // A packet in sequence with a CRC mismatch is accepted with the check off and
  // never with it on. One that ends from edge first to edge last may go either
  // way; these are counted.
  function automatic int check_victims(string phase, bit check_before, bit check_after, int first, int last);
    int landing;
    landing = 0;
    foreach (crc_victims[index]) begin
      int source;
      int beat;
      bit check;
      source = crc_victims[index];
      if (!mismatch_beat.exists(source)) begin
        fail($sformatf("%s: a packet sent with a CRC mismatch never ended", phase));
        continue;
      end
      beat = mismatch_beat[source];
      if (beat >= first && beat <= last) begin
        landing++;
        continue;
      end
      check = (beat < first) ? check_before : check_after;
      if (accepted_source.exists(source) == check)
        fail($sformatf("%s: packet with a CRC mismatch ending at edge %0d %s with the check %s", phase, beat,
                       check ? "accepted" : "not accepted", check ? "on" : "off"));
    end
    crc_victims.delete();
    return landing;
  endfunction

  // A packet with a CRC mismatch, sent once every earlier packet is acked so
  // that it is in sequence whichever way the check took the one before. A
  // mismatch on a resend could leave a nak pending while new packets keep the
  // replay timer from running, and a packet ahead of E gives the same silence
  // with the check on or off.
  task automatic inject_in_sequence();
    while (tx_buffer.size() > 0 || inject_q.size() > 0) @(negedge clk_lnk);
    inject(INJ_CRC, 0);
  endtask

  // Three packets of 16 bytes from every segment offset with the mismatch on
  // each, beats that close a framing error and two packets in every order, a
  // replay and a packet ahead with a mismatch, and one that a drain-side reset
  // drops
  task automatic crc_layouts(bit check);
    set_traffic(1, 1, 1, 1, 0, 0, 0, 0);
    for (int offset = 0; offset < 4; offset++) begin
      for (int victim = 0; victim < 3; victim++) begin
        quiet_start((offset + victim) % 4);
        inject(INJ_ALIGN, offset);
        for (int index = 0; index < 3; index++) inject((index == victim) ? INJ_CRC : INJ_PLAIN, 0);
        tx_new_budget = 3;
        wait_injects();
      end
    end

    // lone header second, length error third, lone header first (closed in
    // the next beat or in the same one)
    for (int variant = 0; variant < 4; variant++) begin
      for (int victim = 0; victim < 2; victim++) begin
        quiet_start((variant + victim) % 4);
        inject(INJ_ALIGN, (variant == 3) ? 0 : 3);
        if (variant >= 2) inject(INJ_STRAY, INJ_START_INSIDE);
        inject((victim == 0) ? INJ_CRC : INJ_PLAIN, 0);
        if (variant == 0) inject(INJ_STRAY, INJ_START_INSIDE);
        inject((victim == 1) ? INJ_CRC : INJ_PLAIN, 0);
        if (variant == 1) inject(INJ_STRAY, INJ_LEN);
        tx_new_budget = 2;
        wait_injects();
      end
    end

    for (int position = 0; position < 4; position++) begin
      quiet_start(position);
      inject(INJ_PLAIN, 0);
      inject(INJ_ALIGN, position);
      inject(INJ_STRAY, INJ_CRC);
      inject(INJ_STRAY_AHEAD, INJ_CRC);
      tx_new_budget = 1;
      wait_injects();
    end
    void'(check_victims($sformatf("layouts, check %0d", check), check, check, 0, -1));

    // dropped for the reset, so not a victim that must be accepted
    quiet_start(0);
    set_reset(PIN_MEM, 1'b0);
    wait_cycles(40);
    set_traffic(1, 1, 1, 0, 0, 0, 0, 0);
    inject(INJ_CRC, 0);
    tx_new_budget = 1;
    wait_injects();
    wait_cycles(30);
    crc_victims.delete();
    set_reset(PIN_MEM, 1'b1);
    wait_cycles(60);
    drain();
    check_crc_count($sformatf("layouts, check %0d", check));
    check_registers();
  endtask

  // Every beat ends two replays of 16 bytes with a CRC mismatch, from well
  // before a write of bit 0 to well after it, so one beat is judged at the edge
  // where the write lands. That beat is acked as a replay and not counted, and
  // the others are counted. The model follows the acks and naks, but cannot
  // tell the edge's ack from its neighbour's, so the count is checked here.
  task automatic crc_write_stream(bit value);
    int          beat_mismatches [int];
    int          source_first;
    int          sent_before;
    int          deficit;
    bit          found;
    bit          streaming;
    bit          previous;
    logic [31:0] count_before;
    logic [31:0] count_after;
    string       phase;

    phase = $sformatf("LNK_CTRL written to %0d under a stream of mismatches", value);
    previous = link.crc_enable;
    set_traffic(1, 1, 1, 0, 0, 0, 0, 0);
    quiet_start(0);
    ring_read(CRC_ERROR_COUNT, count_before);
    crc_victims.delete();
    sent_before = crc_injected;
    source_first = tx_sources + 1;
    inject(INJ_ALIGN, 0);
    streaming = 1'b1;
    fork
      while (streaming) begin
        if (inject_q.size() < 4) begin
          inject(INJ_STRAY, INJ_CRC);
          inject(INJ_STRAY, INJ_CRC);
        end
        @(negedge clk_lnk);
      end
      begin
        wait_cycles(40);
        ring_write(LNK_CTRL, value, 1'b0);
        wait_cycles(40);
        streaming = 1'b0;
      end
    join
    wait_injects();
    wait_cycles(40);
    drain();

    // mismatches per beat of the stream
    foreach (mismatch_beat[source]) begin
      if (source >= source_first) begin
        if (!beat_mismatches.exists(mismatch_beat[source])) beat_mismatches[mismatch_beat[source]] = 0;
        beat_mismatches[mismatch_beat[source]]++;
      end
    end

    ring_read(CRC_ERROR_COUNT, count_after);
    deficit = (crc_injected - sent_before) - int'(count_after - count_before);
    found = 1'b0;
    foreach (beat_mismatches[beat]) begin
      if (beat >= link.check_first && beat <= link.check_last && beat_mismatches[beat] == deficit) found = 1'b1;
    end
    if (deficit <= 0 || !found)
      fail($sformatf("%s: CRC_ERROR_COUNT moved by %0d for %0d packets with a mismatch, short by %0d, not by the mismatches of one beat that ended while the write landed",
                     phase, count_after - count_before, crc_injected - sent_before, deficit));
    else if (deficit > link.crc_unsure)
      fail($sformatf("%s: CRC_ERROR_COUNT short by %0d where the acks and naks allow %0d", phase, deficit,
                     link.crc_unsure));
    else
      link.settle_crc_count(deficit);
    $display("%s (%0d to %0d): %0d mismatches in %0d beats, CRC_ERROR_COUNT +%0d", phase, previous, value,
             crc_injected - sent_before, beat_mismatches.size(), count_after - count_before);
    crc_count_read = count_after;
    crc_count_sent = crc_injected;
  endtask

  task automatic run_crc_count();
    inject_kind_t kinds[$];
    logic [31:0] naks_before;
    logic [31:0] naks_after;
    logic [31:0] accepted_before;
    logic [31:0] accepted_after;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [11:0] seq_before;
    int frames_sent;
    link.no_nak = 1'b0;
    dram_mode = READY_ALWAYS;
    fab_mode = READY_ALWAYS;
    quiet_start(0);
    check_crc_count("start", 1'b1);
    crc_victims.delete();

    // check off: mismatches among good packets are accepted, acked and counted.
    // Memory-channel packets of 64 bytes or more never find staging full.
    ring_write(LNK_CTRL, 32'h0, 1'b0);
    ring_read(NAK_COUNT, naks_before);
    ring_read(ACCEPT_COUNT, accepted_before);
    seq_before = tx_next_seq;
    set_traffic(1, 1, 1, 0, 6, 8, 20, 0);
    tx_new_budget = -1;
    repeat (16) begin
      inject(INJ_CRC, 0);
      wait_cycles(random_tx.range(2, 30));
    end
    wait_injects();
    drain();
    ring_read(NAK_COUNT, naks_after);
    ring_read(ACCEPT_COUNT, accepted_after);
    if (naks_after != naks_before) fail($sformatf("%0d naks with the CRC check off", naks_after - naks_before));
    if (accepted_after - accepted_before != 32'(tx_next_seq - seq_before))
      fail($sformatf("%0d of %0d packets accepted with the CRC check off", accepted_after - accepted_before,
                     tx_next_seq - seq_before));
    void'(check_victims("check off", 1'b0, 1'b0, 0, -1));
    check_crc_count("check off");

    // and among framing errors, which are counted as framing errors only
    kinds = '{INJ_NO_END, INJ_LEN, INJ_FLAG, INJ_START_INSIDE, INJ_LONG, INJ_HDR_FLAG, INJ_EARLY_END,
              INJ_START_MID};
    ring_read(FRAME_ERROR_COUNT, frames_before);
    tx_new_budget = -1;
    frames_sent = 0;
    foreach (kinds[index]) begin
      inject(INJ_CRC, 0);
      wait_cycles(random_tx.range(0, 12));
      inject(kinds[index], 0);
      frames_sent++;
      if (random_tx.chance(50)) inject(INJ_CRC, 0);
      wait_cycles(random_tx.range(5, 40));
    end
    wait_injects();
    drain();
    crc_victims.delete();
    ring_read(FRAME_ERROR_COUNT, frames_after);
    if (frames_after - frames_before != frames_sent)
      fail($sformatf("FRAME_ERROR_COUNT moved by %0d for %0d framing errors", frames_after - frames_before,
                     frames_sent));
    check_crc_count("check off, with framing errors");
    check_registers();

    // every place in a beat, check off and then on
    crc_layouts(1'b0);
    ring_write(LNK_CTRL, 32'h1, 1'b0);
    crc_layouts(1'b1);

    // LNK_CTRL written under traffic, off to on and back, with a mismatch about
    // every 15 cycles. The traffic is light enough that staging surely has
    // room, because a drop for room and a CRC error would give the same nak.
    ring_write(LNK_CTRL, 32'h0, 1'b0);
    set_traffic(1, 1, 1, 1, 0, 2, 95, 0);
    tx_new_budget = -1;
    wait_cycles(100);
    for (int value = 1; value >= 0; value--) begin
      bit previous;
      int landing;
      previous = link.crc_enable;
      crc_victims.delete();
      fork
        repeat (16) begin
          wait_cycles(8);
          inject_in_sequence();
        end
        begin
          wait_cycles(120 + random_tx.range(0, 19));
          ring_write(LNK_CTRL, value, 1'b0);
        end
      join
      wait_cycles(60);
      landing = check_victims($sformatf("LNK_CTRL written to %0d", value), previous, value[0], link.check_first,
                           link.check_last);
      $display("LNK_CTRL written to %0d under traffic: mismatching packets ending while it landed: %0d", value,
               landing);
    end
    drain();
    check_crc_count("LNK_CTRL written under traffic");
    check_registers();

    // LNK_CTRL written, on and back off, while every beat ends in replays with
    // a mismatch
    for (int value = 1; value >= 0; value--) crc_write_stream(value[0]);

    // CRC_ERROR_COUNT written while back-to-back packets, each with a
    // mismatch, are counted. It counts on from the written value, and an event
    // in the cycle of the write is not counted.
    begin
      int unsigned events_before;
      int unsigned events_after;
      logic [31:0] written;
      logic [31:0] result;
      bit error_flag;
      set_traffic(1, 1, 1, 0, 6, 8, 0, 0);
      tx_new_budget = -1;
      wait_cycles(50);
      written = random_ring.next();
      fork
        repeat (160) begin
          inject(INJ_CRC, 0);
          wait_cycles(1);
        end
        begin
          wait_cycles(60);
          events_before = link.state.crc_errors;
          ring_access(1'b1, CRC_ERROR_COUNT, written, result, error_flag);
          events_after = link.state.crc_errors;
        end
      join
      wait_injects();
      drain();
      crc_victims.delete();
      ring_read(CRC_ERROR_COUNT, result);
      if (result - written < link.state.crc_errors - events_after || result - written > link.state.crc_errors - events_before)
        fail($sformatf("CRC_ERROR_COUNT %h after a write of %h under traffic, %0d to %0d events expected", result,
                       written, link.state.crc_errors - events_after, link.state.crc_errors - events_before));
      reg_base[CRC_ERROR_COUNT] = result;
      reg_snap[CRC_ERROR_COUNT] = link.state.crc_errors;
      crc_count_read = result;
      crc_count_sent = crc_injected;
    end

    ring_write(LNK_CTRL, 32'h1, 1'b0);
    check_registers();
  endtask

  task automatic run_wrap();
    link.no_nak = 1'b0;
    dram_mode = READY_ALWAYS;
    fab_mode = READY_ALWAYS;
    set_traffic(1, 1, 1, 0, 6, 6, 0, 0);
    tx_new_budget = 4096 + 40;
    while (tx_new_budget > 0) @(negedge clk_lnk);
    drain();
    check_registers();
    if (link.state.accepted < 4096 + 40) fail($sformatf("only %0d packets accepted", link.state.accepted));
  endtask

  task automatic run_stalls();
    int sizes[$];
    int flowing [3];
    link.no_nak = 1'b0;

    // channel 0 stalled at the DRAM port while 1 and 2 flow
    dram_mode = READY_RANDOM;
    ready_percent = 80;
    fab_mode = READY_ALWAYS;
    set_traffic(1, 1, 1, 0, 0, 8, 10, 5);
    tx_new_budget = -1;
    wait_cycles(200);
    ready_stall[0] = 1'b1;
    wait_cycles(100);
    foreach (flowing[channel]) flowing[channel] = delivered_count[channel];
    stall_transfers[0] = 0;
    wait_cycles(600);
    if (stall_transfers[0] > 1) fail("channel 0 transferred while its ready was held low");
    for (int channel = 1; channel < 3; channel++) begin
      if (delivered_count[channel] - flowing[channel] < 60)
        fail($sformatf("channel %0d moved only %0d packets while channel 0 stalled", channel,
                       delivered_count[channel] - flowing[channel]));
    end
    $display("stall: channel 1 moved %0d and channel 2 %0d packets in 600 cycles", delivered_count[1] - flowing[1],
             delivered_count[2] - flowing[2]);
    ready_stall[0] = 1'b0;
    drain();

    // 40 management writes against a stopped fabric, then an overrun
    fab_mode = READY_LOW;
    dram_mode = READY_ALWAYS;
    set_traffic(0, 0, 0, 1, 1, 1, 0, 0);
    tx_new_budget = 40;
    wait_cycles(400);
    if (credit_hdr[3] != 0) fail($sformatf("channel 3 holds %0d tokens with its queue full", credit_hdr[3]));
    overrun_certain = 1'b1;
    inject(INJ_OVERRUN, 3);
    wait_cycles(100);
    overrun_certain = 1'b0;
    fab_mode = READY_ALWAYS;
    while (tx_new_budget > 0) @(negedge clk_lnk);
    drain();

    // back-to-back management packets with and without payload
    link.no_nak = 1'b1;
    sizes.delete();
    repeat (8) begin
      sizes.push_back(0);
      sizes.push_back(1);
    end
    burst(3, sizes, 0, 0);
    sizes_of(16, 0, sizes);
    burst(3, sizes, 1, 1);
    sizes_of(16, 1, sizes);
    burst(3, sizes, 0, 3);

    // one-word payloads back to back at every clk_fab phase
    for (int phase = 0; phase < 4; phase++) begin
      sizes_of(16, 1, sizes);
      burst(3, sizes, phase, 0);
      sizes.delete();
      repeat (8) begin
        sizes.push_back(1);
        sizes.push_back(0);
      end
      burst(3, sizes, phase, 2);
    end
    drain();

    // round robin among three queues that hold packets
    link.no_nak = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      int decided;
      quiet_start(phase);
      dram_mode = READY_LOW;
      set_traffic(1, 1, 1, 0, 0, 8, 0, 0);
      tx_new_budget = 90;
      wait_budget();
      wait_cycles(HOLD_CYCLES + 40);
      decided = order_decided;
      dram_mode = READY_ALWAYS;
      wait_cycles(60);
      dram_mode = READY_RANDOM;
      ready_percent = 50;
      drain();
      $display("round robin: %0d offers judged", order_decided - decided);
      if (order_decided == decided) fail("no DRAM offer was judged for round robin order");
    end

    // random readiness everywhere
    link.no_nak = 1'b0;
    dram_mode = READY_RANDOM;
    ready_percent = 40;
    fab_mode = READY_RANDOM;
    fab_percent = 40;
    set_traffic(1, 1, 1, 1, 0, 8, 10, 5);
    tx_new_budget = -1;
    wait_cycles(800);
    drain();
    check_registers();
  endtask

  task automatic traffic_all();
    dram_mode = READY_RANDOM;
    ready_percent = 80;
    fab_mode = READY_RANDOM;
    fab_percent = 70;
    set_traffic(2, 2, 2, 1, 0, 8, 20, 5);
    tx_new_budget = -1;
  endtask

  task automatic run_reset_lnk();
    link.no_nak = 1'b0;
    traffic_all();
    wait_cycles(400);
    set_reset(PIN_LNK, 1'b0);
    wait_cycles(20);
    ring_read_in_reset(ACCEPT_COUNT);
    wait_cycles(20);
    lnk_first_access = 1'b1;
    set_reset(PIN_LNK, 1'b1);
    wait_cycles(400);

    // again, right behind a burst of small packets
    set_traffic(1, 1, 1, 1, 0, 0, 0, 0);
    wait_cycles(12);
    set_reset(PIN_LNK, 1'b0);
    traffic_all();
    wait_cycles(30);
    lnk_first_access = 1'b1;
    set_reset(PIN_LNK, 1'b1);
    wait_cycles(400);

    // short and long resets right behind packets still in the checker and in
    // staging, with the transmitter starting again from sequence 0 at once
    for (int length = 0; length < 2; length++) begin
      for (int delay = 0; delay < 12; delay += 3) begin
        quiet_start(delay % 4);
        set_traffic(1, 1, 1, 1, 0, 1, 0, 0);
        tx_new_budget = 6;
        wait_budget();
        wait_cycles(delay);
        set_reset(PIN_LNK, 1'b0);
        wait_cycles(length ? 40 : 4);
        lnk_first_access = 1'b1;
        tx_new_budget = 8;
        set_reset(PIN_LNK, 1'b1);
        wait_cycles(60);
      end
    end

    // resets while the queues drain, so that frees cross the start and the end
    // of the reset; last, queues that hold packets through a reset
    for (int variant = 0; variant < 6; variant++) begin
      quiet_start(variant % 4);
      dram_mode = READY_LOW;
      fab_mode = READY_LOW;
      set_traffic(1, 1, 1, 2, 0, 1, 0, 0);
      tx_new_budget = 40;
      wait_budget();
      wait_cycles(40);
      if (variant < 4) begin
        dram_mode = READY_ALWAYS;
        fab_mode = READY_ALWAYS;
      end
      wait_cycles(variant);
      set_reset(PIN_LNK, 1'b0);
      wait_cycles((variant % 2) ? 30 : 4);
      set_reset(PIN_LNK, 1'b1);
      wait_cycles(10);
      dram_mode = READY_ALWAYS;
      fab_mode = READY_ALWAYS;
      wait_cycles(100);
    end
    drain();
    check_registers();
  endtask

  task automatic set_domain_traffic(int domain, int len_max);
    if (domain == 0) set_traffic(1, 1, 1, 0, 0, len_max, 0, 0);
    else set_traffic(0, 0, 0, 1, 0, (len_max > 1) ? 1 : len_max, 0, 0);
  endtask

  task automatic run_reset_drain(int domain);
    reset_pin_t pin;
    int unsigned accepted;
    pin = (domain == 0) ? PIN_MEM : PIN_FAB;
    link.no_nak = 1'b0;
    traffic_all();
    wait_cycles(400);
    set_reset(domain == 0 ? PIN_MEM : PIN_FAB, 1'b0);
    wait_cycles(30);
    ring_read_in_reset(domain == 0 ? DRAM_SENT_COUNT0 : FAB_SENT_COUNT);
    wait_cycles(10);
    set_reset(domain == 0 ? PIN_MEM : PIN_FAB, 1'b1);
    wait_cycles(400);

    // again with packets still in staging
    if (domain == 0) set_traffic(1, 0, 0, 0, 0, 0, 0, 0);
    else set_traffic(0, 0, 0, 1, 0, 1, 0, 0);
    tx_new_budget = 16;
    while (tx_new_budget > 0) @(negedge clk_lnk);
    wait_cycles(random_tx.range(0, 3));
    set_reset(domain == 0 ? PIN_MEM : PIN_FAB, 1'b0);
    traffic_all();
    wait_cycles(60);
    set_reset(domain == 0 ? PIN_MEM : PIN_FAB, 1'b1);
    wait_cycles(400);

    // the other domain's packets are taken while this one is in reset
    quiet_start(0);
    set_reset(pin, 1'b0);
    wait_cycles(20);
    set_domain_traffic(1 - domain, 8);
    accepted = link.state.accepted;
    tx_new_budget = 16;
    wait_budget();
    wait_cycles(40);
    if (link.state.accepted - accepted != 16)
      fail($sformatf("%0d of 16 packets of the other domain accepted in a drain-side reset",
                     link.state.accepted - accepted));
    set_reset(pin, 1'b1);
    wait_cycles(40);

    // resets that start while the queue drains, with frees on their way back
    for (int delay = 0; delay < 4; delay++) begin
      quiet_start(delay);
      if (domain == 0) dram_mode = READY_LOW;
      else fab_mode = READY_LOW;
      set_domain_traffic(domain, 1);
      tx_new_budget = 20;
      wait_budget();
      wait_cycles(40);
      dram_mode = READY_ALWAYS;
      fab_mode = READY_ALWAYS;
      wait_cycles(2 * delay + 1);
      set_reset(pin, 1'b0);
      wait_cycles(20);
      set_reset(pin, 1'b1);
      wait_cycles(60);
    end

    // short and long resets with packets in staging, at both clk_mem phases
    for (int variant = 0; variant < 4; variant++) begin
      quiet_start(variant % 2);
      set_domain_traffic(domain, 0);
      tx_new_budget = 16;
      wait_budget();
      wait_cycles(2 * (variant / 2));
      set_reset(pin, 1'b0);
      wait_cycles((variant < 2) ? 8 : 60);
      set_reset(pin, 1'b1);
      wait_cycles(60);
    end

    // the reset ends while the domain's packets keep arriving; the replays are
    // spaced beyond the ack bound, so that each message has one beat to answer
    replay_timeout = 12;
    for (int delay = 0; delay < 10; delay++) begin
      quiet_start(delay % 4);
      set_reset(pin, 1'b0);
      wait_cycles(10);
      set_domain_traffic(domain, 0);
      tx_new_budget = 4;
      wait_cycles((delay < 8) ? 4 + 2 * delay : 32 + delay);
      set_reset(pin, 1'b1);
      wait_cycles(60);
    end
    replay_timeout = 48;

    // The expected packet ends third in its beat and is dropped in the reset.
    // Staging then gives no entry to the packets ahead of E behind it, so its
    // replay, which follows a long stream of them in the second slot of a
    // beat, is taken at its first arrival.
    begin
      int unsigned drops;
      quiet_start(0);
      drops = link.state.drops;
      set_reset(pin, 1'b0);
      wait_cycles(40);
      set_domain_traffic(domain, 0);
      tx_new_budget = 1;
      inject(INJ_ALIGN, 3);
      inject(INJ_STRAY, INJ_START_INSIDE);
      inject(INJ_BEHIND, 1);
      inject(INJ_PLAIN, 0);
      repeat (140) inject(INJ_AHEAD, 1);
      inject(INJ_ALIGN, 0);
      inject(INJ_AHEAD, 1);
      wait_cycles(25);
      set_reset(pin, 1'b1);
      drain();
      if (link.state.drops - drops != 1)
        fail($sformatf("%0d packets dropped for room, token or reset, expected only the one in the reset",
                       link.state.drops - drops));
    end
    drain();
    check_registers();
  endtask

  // Ring reset in the middle of an access: each register keeps its old or
  // takes its new value.
  task automatic run_reset_ring();
    logic [7:0] targets[$];
    link.no_nak = 1'b0;
    dram_mode = READY_RANDOM;
    ready_percent = 80;
    fab_mode = READY_ALWAYS;
    set_traffic(1, 1, 0, 0, 0, 8, 20, 5);
    tx_new_budget = -1;
    wait_cycles(200);
    targets = '{8'h03, 8'h43, 8'h81};
    foreach (targets[index]) begin
      for (int write = 1; write >= 0; write--) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] mask;
        logic [31:0] result;
        logic [15:0] tag;
        bit error_flag;
        expected_register(targets[index], old_value, mask);
        ring_access(1'b0, targets[index], 0, result, error_flag);
        if (result != old_value) fail($sformatf("register %h reads %h before the ring reset, expected %h",
                                                 targets[index], result, old_value));
        new_value = write ? ~old_value : old_value;
        tag = random_ring.next();
        ring_send({write[0], 2'b00, 5'd0, tag, targets[index]}, new_value);
        repeat (random_ring.range(0, 6)) @(negedge clk_ring);
        set_ring_reset(1'b0);
        ring_stale_allowed = 1'b1;
        repeat (5) @(negedge clk_ring);

        // ignored while in reset
        ring_send({1'b0, 1'b1, 1'b0, 5'd2, 16'h1234, 8'h00}, 32'hCAFEF00D);
        set_ring_reset(1'b1);

        // first frame the node must take: its reset ends by the third edge after
        // the pin rises, and it drops words until a cycle with ring_in_valid low,
        // so the command word is sampled at the fifth edge
        repeat (3) @(negedge clk_ring);
        ring_access(1'b0, targets[index], 0, result, error_flag);
        if (result != old_value && result != new_value)
          fail($sformatf("register %h holds %h after a ring reset, neither %h nor %h", targets[index], result,
                         old_value, new_value));
        repeat (40) @(negedge clk_ring);
        ring_stale_allowed = 1'b0;
        ring_access(1'b0, targets[index], 0, result, error_flag);
        if (result != old_value && result != new_value)
          fail($sformatf("register %h holds %h later, neither %h nor %h", targets[index], result, old_value, new_value));
        reg_base[targets[index]] = result;
        reg_snap[targets[index]] = event_count(targets[index]);
      end
    end
    drain();
    check_registers();
  endtask

  task automatic run_sync();
    link.no_nak = 1'b0;
    traffic_all();
    wait_cycles(300);
    repeat (3) begin
      start_sync(0);
      wait_cycles(random_tx.range(50, 150));
    end

    // moving the phase is allowed only with every reset asserted
    set_all_resets(1'b0);
    wait_cycles(30);
    start_sync(random_tx.range(1, 3));
    wait_cycles(30);
    start_sync(2);
    hold_resets_after_sync();
    lnk_first_access = 1'b1;
    set_all_resets(1'b1);
    wait_cycles(400);
    start_sync(0);
    wait_cycles(100);
    drain();
    check_registers();
  endtask

  task automatic run_ring();
    logic [7:0] unmapped[$];
    logic [31:0] result;
    logic [31:0] written;
    int records;
    bit error_flag;
    link.no_nak = 1'b0;
    dram_mode = READY_RANDOM;
    ready_percent = 80;
    fab_mode = READY_RANDOM;
    set_traffic(1, 1, 1, 1, 0, 8, 30, 5);
    tx_new_budget = -1;
    wait_cycles(300);
    inject(INJ_CRC, 0);
    wait_cycles(60);
    inject(INJ_NO_END, 0);
    wait_cycles(60);
    inject(INJ_AHEAD, 2);
    wait_cycles(60);
    inject(INJ_BEHIND, 2);
    wait_cycles(60);
    drain();

    // every register read after traffic
    check_registers();

    // writes and read-back
    for (logic [7:0] address = 8'h02; address <= 8'h08; address++) ring_write(address, random_ring.next(), 1'b0);
    for (logic [7:0] address = 8'h41; address <= 8'h43; address++) ring_write(address, random_ring.next(), 1'b0);
    ring_write(FAB_SENT_COUNT, random_ring.next(), 1'b0);
    ring_write(LNK_CTRL, 32'h1, 1'b0);
    ring_write(MEM_CTRL, 32'h7, 1'b0);
    ring_write(FAB_CTRL, 32'h1, 1'b0);
    ring_write(LNK_STATUS, random_ring.next(), 1'b0);
    check_registers();

    // unmapped addresses
    unmapped = '{8'h09, 8'h0A, 8'h3F, 8'h44, 8'h7F, 8'h82, 8'hC0, 8'hFF};
    foreach (unmapped[index]) begin
      ring_check(unmapped[index]);
      ring_access(1'b1, unmapped[index], random_ring.next(), result, error_flag);
      if (!error_flag) fail($sformatf("write to unmapped %h has no error bit", unmapped[index]));
    end
    check_registers();

    // counters wrap, and count on from a written value
    ring_write(ACCEPT_COUNT, 32'hFFFFFFF0, 1'b0);
    ring_write(8'h41, 32'hFFFFFFFE, 1'b0);
    ring_write(FAB_SENT_COUNT, 32'hFFFFFFFF, 1'b0);
    tx_new_budget = 80;
    while (tx_new_budget > 0) @(negedge clk_lnk);
    drain();
    check_registers();

    // a write during traffic lands between the events before and after it
    begin
      int unsigned events_before;
      int unsigned events_after;
      logic [31:0] expected;
      logic [31:0] mask;
      tx_new_budget = -1;
      wait_cycles(100);
      events_before = link.state.accepted;
      written = 32'h00100000;
      ring_access(1'b1, ACCEPT_COUNT, written, result, error_flag);
      events_after = link.state.accepted;
      wait_cycles(200);
      drain();
      ring_access(1'b0, ACCEPT_COUNT, 0, result, error_flag);
      if (result < written + (link.state.accepted - events_after) || result > written + (link.state.accepted - events_before))
        fail($sformatf("ACCEPT_COUNT %h after a write of %h under traffic, %0d to %0d events expected", result,
                       written, link.state.accepted - events_after, link.state.accepted - events_before));
      reg_base[ACCEPT_COUNT] = result;
      reg_snap[ACCEPT_COUNT] = link.state.accepted;
    end

    // channel enables
    ring_write(MEM_CTRL, 32'h5, 1'b0);
    set_traffic(1, 1, 1, 0, 0, 4, 30, 0);
    tx_new_budget = 60;
    while (tx_new_budget > 0) @(negedge clk_lnk);
    wait_cycles(200);
    ring_write(MEM_CTRL, 32'h7, 1'b0);
    drain();
    ring_write(FAB_CTRL, 32'h0, 1'b0);
    records = fab_sent;
    set_traffic(0, 0, 0, 1, 0, 1, 30, 0);
    tx_new_budget = 20;
    while (tx_new_budget > 0) @(negedge clk_lnk);
    wait_cycles(200);
    if (fab_sent != records) fail("fabric records moved while FAB_CTRL was 0");
    ring_write(FAB_CTRL, 32'h1, 1'b0);
    drain();

    // CRC check off: a bad CRC is accepted; back on: it is not
    ring_write(LNK_CTRL, 32'h0, 1'b0);
    set_traffic(1, 1, 1, 1, 0, 8, 30, 0);
    inject(INJ_CRC, 0);
    tx_new_budget = 4;
    wait_cycles(100);
    drain();
    ring_write(LNK_CTRL, 32'h1, 1'b0);
    inject(INJ_CRC, 0);
    tx_new_budget = 4;
    wait_cycles(100);
    drain();

    // nak pending shows in LNK_STATUS
    inject(INJ_AHEAD, 5);
    wait_cycles(60);
    if (!link.state.nak_pending) fail("the model has no nak pending after a packet ahead");
    check_registers();

    // frames for other nodes pass by, also while an access executes
    begin
      logic [15:0] tag;
      bit answered;
      int passed;
      passed = ring_pass_seen;
      ring_send({1'b0, 1'b0, 1'b0, 5'd3, 16'hA5A5, 8'h02}, 32'h11111111);
      ring_send({1'b1, 1'b1, 1'b1, 5'd0, 16'h5A5A, 8'h81}, 32'h22222222);
      ring_send({1'b0, 1'b1, 1'b0, 5'd7, 16'h0F0F, 8'h40}, 32'h33333333);
      tag = random_ring.next();
      ring_send({1'b0, 2'b00, 5'd0, tag, 8'h81}, 32'h0);
      ring_send({1'b0, 1'b1, 1'b0, 5'd0, 16'hBEEF, 8'h03}, 32'h44444444);
      ring_wait(1'b0, 8'h81, 0, tag, result, error_flag, answered);
      repeat (4) @(negedge clk_ring);
      if (ring_pass_seen - passed != 4) fail($sformatf("%0d of 4 frames for other nodes passed on", ring_pass_seen - passed));
    end
    check_registers();
  endtask

  // Main

  // +test names one test or a comma list of them
  function automatic void split_tests(string text, ref string names[$]);
    int start;
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  initial begin
    int failures;
    string tests[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_tx = new(seed);
    random_dram = new(seed + 101);
    random_fab = new(seed + 202);
    random_ring = new(seed + 303);
    link = new();
    framer = new();
    framer.reset();
    tx_reset();
    foreach (tx_weight[index]) tx_weight[index] = 0;
    foreach (ready_stall[index]) ready_stall[index] = 1'b0;
    foreach (stall_transfers[index]) stall_transfers[index] = 0;
    foreach (accepted_count[index]) accepted_count[index] = 0;
    foreach (delivered_count[index]) delivered_count[index] = 0;
    foreach (dram_sent[index]) dram_sent[index] = 0;
    foreach (mem_off_edge[index]) mem_off_edge[index] = -1;
    foreach (flush_open[index]) flush_open[index] = 1'b0;
    foreach (reg_base[index]) reg_base[index] = '0;
    foreach (reg_snap[index]) reg_snap[index] = 0;

    failures = self_test(seed);
    if (failures > 0) fail($sformatf("reference model self-test: %0d failures", failures));

    split_tests(test_name, tests);
    power_up();
    foreach (tests[index]) begin
      // a later test starts from a drained link whose registers were checked
      if (index > 0) begin
        drain();
        check_registers();
      end
      watchdog_cycles = cycle + TEST_CYCLES;
      case (tests[index])
        "workload": run_workload();
        "acklat": run_acklat();
        "bursts": run_bursts();
        "errors": run_errors();
        "crc_count": run_crc_count();
        "wrap": run_wrap();
        "stalls": run_stalls();
        "rst_lnk": run_reset_lnk();
        "rst_mem": run_reset_drain(0);
        "rst_fab": run_reset_drain(1);
        "rst_ring": run_reset_ring();
        "sync": run_sync();
        "ring": run_ring();
        default: fail($sformatf("unknown test %s", tests[index]));
      endcase
    end
    finish_run();
  end

endmodule
