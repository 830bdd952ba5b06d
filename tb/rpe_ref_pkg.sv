// Reference model of the receive side: CRC-32, framing, checker rules, queue words
package rpe_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STAGE_PACKETS = 16;
  localparam int STAGE_SEGMENTS = 64;
  localparam int ACK_BOUND = 10;
  localparam logic [7:0] SYM_START = 8'hFB;
  localparam logic [7:0] SYM_END = 8'hFD;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // A staged packet is taken to have moved on to its queue this many clk_lnk
  // cycles after its last beat, so older packets do not count against the
  // staging room when the model decides whether a drop for room is possible.
  localparam int STAGE_WINDOW = 48;

  // A drain-side reset pin is taken to be seen by the checker within this many
  // clk_lnk cycles, which covers two to three clk_fab edges and the crossing.
  localparam int RESET_WINDOW = 30;

  function automatic int header_entries(int channel);
    return (channel == 3) ? 32 : 64;
  endfunction

  function automatic int data_lines(int channel);
    case (channel)
      0, 1: return 43;
      2: return 42;
      default: return 0;
    endcase
  endfunction

  // Random numbers

  class rpe_ref_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545F491;
      if (state == 0) state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [63:0] word64();
      logic [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction
  endclass

  // CRC-32

  logic [31:0] crc_table [256];
  bit crc_table_filled = 1'b0;

  function automatic void crc_fill_table();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] remainder;
      remainder = {value[7:0], 24'h0};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        remainder = remainder[31] ? ((remainder << 1) ^ CRC_POLY) : (remainder << 1);
      end
      crc_table[value] = remainder;
    end
    crc_table_filled = 1'b1;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    if (!crc_table_filled) crc_fill_table();
    return (crc << 8) ^ crc_table[crc[31:24] ^ value];
  endfunction

  // Packets and segments

  typedef struct packed {
    logic [11:0]  seq;
    logic [1:0]   vc;
    logic [1:0]   reserved;
    logic [3:0]   len;
    logic [3:0]   cmd;
    logic [31:0]  addr;
    logic [7:0]   tag;
    logic [15:0]  trailer_reserved;
    logic [511:0] payload;
  } packet_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  ctl;
  } segment_t;

  function automatic logic [63:0] header_segment(packet_t packet);
    return {packet.addr, packet.cmd, packet.len, packet.reserved, packet.vc,
            packet.seq[11:8], packet.seq[7:0], SYM_START};
  endfunction

  function automatic logic [63:0] trailer_segment(packet_t packet, logic [31:0] crc);
    return {SYM_END, crc, packet.trailer_reserved, packet.tag};
  endfunction

  function automatic logic [63:0] header_word(packet_t packet);
    logic [63:0] header;
    header = header_segment(packet);
    return {header[63:8], packet.tag};
  endfunction

  function automatic logic [511:0] payload_line(packet_t packet);
    logic [511:0] line;
    line = '0;
    for (int index = 0; index < 8; index++) begin
      if (index < int'(packet.len)) line[64*index +: 64] = packet.payload[64*index +: 64];
    end
    return line;
  endfunction

  // The START byte, the CRC bytes and the END byte enter as zero.
  function automatic logic [31:0] segments_crc(segment_t segments[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < segments.size(); index++) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        logic [7:0] value;
        value = segments[index].data[8*byte_index +: 8];
        if (index == 0 && byte_index == 0) value = 8'h00;
        if (index == segments.size() - 1 && byte_index >= 3) value = 8'h00;
        crc = crc_byte(crc, value);
      end
    end
    return ~crc;
  endfunction

  function automatic void build_segments(packet_t packet, ref segment_t segments[$]);
    segment_t frame[$];
    logic [31:0] crc;
    frame.push_back('{data: header_segment(packet), ctl: 8'h01});
    for (int index = 0; index < int'(packet.len) && index < 8; index++) begin
      frame.push_back('{data: packet.payload[64*index +: 64], ctl: 8'h00});
    end
    frame.push_back('{data: trailer_segment(packet, 32'h0), ctl: 8'h80});
    crc = segments_crc(frame);
    frame[frame.size() - 1].data = trailer_segment(packet, crc);
    foreach (frame[index]) segments.push_back(frame[index]);
  endfunction

  // Framing

  typedef enum int {FACT_NO, FACT_YES, FACT_MAYBE} fact_t;

  typedef struct {
    packet_t packet;
    bit      framing_error;
    bit      crc_match;
    int      beat;
    int      payload_segments;
    int      source;
    fact_t   entry;
    fact_t   room;
  } closed_t;

  // Splits the segment stream into packets and closes each one at the beat
  // where it ends or fails.
  class rpe_ref_framer;
    bit       open;
    int       position;
    packet_t  packet;
    segment_t frame[$];
    int       source;
    fact_t    entry;
    closed_t  closed[$];

    function void reset();
      open = 1'b0;
      position = 0;
      frame.delete();
    endfunction

    function void close(bit framing_error, int beat);
      closed_t item;
      item.packet = packet;
      item.framing_error = framing_error;
      item.crc_match = 1'b0;
      item.beat = beat;
      item.payload_segments = (position > 0) ? position - 1 : 0;
      item.source = source;
      item.entry = entry;
      item.room = FACT_MAYBE;
      if (!framing_error) begin
        logic [31:0] received;
        received = frame[frame.size() - 1].data[55:24];
        item.crc_match = (segments_crc(frame) == received);
      end
      closed.push_back(item);
      open = 1'b0;
      frame.delete();
    endfunction

    function void start(segment_t segment, int beat, int segment_source, fact_t segment_entry);
      open = 1'b1;
      position = 0;
      frame.delete();
      frame.push_back(segment);
      source = segment_source;
      entry = segment_entry;
      packet = '0;
      packet.seq = {segment.data[19:16], segment.data[15:8]};
      packet.vc = segment.data[21:20];
      packet.reserved = segment.data[23:22];
      packet.len = segment.data[27:24];
      packet.cmd = segment.data[31:28];
      packet.addr = segment.data[63:32];
      position = 1;
      if (segment.ctl[7:1] != 0) begin
        close(1'b1, beat);
      end else if (packet.len > 8 || (packet.vc == 2'd3 && packet.len > 1)) begin
        close(1'b1, beat);
      end
    endfunction

    function void push(segment_t segment, int beat, int segment_source, fact_t segment_entry);
      bit start_symbol;
      start_symbol = segment.ctl[0] && segment.data[7:0] == SYM_START;
      if (!open) begin
        if (start_symbol) start(segment, beat, segment_source, segment_entry);
        return;
      end
      if (position <= int'(packet.len)) begin
        if (segment.ctl != 0) begin
          close(1'b1, beat);
          if (start_symbol) start(segment, beat, segment_source, segment_entry);
          return;
        end
        packet.payload[64*(position-1) +: 64] = segment.data;
        frame.push_back(segment);
        position++;
        return;
      end
      if (segment.ctl[6:0] != 0 || !segment.ctl[7] || segment.data[63:56] != SYM_END) begin
        close(1'b1, beat);
        if (start_symbol) start(segment, beat, segment_source, segment_entry);
        return;
      end
      frame.push_back(segment);
      packet.tag = segment.data[7:0];
      packet.trailer_reserved = segment.data[23:8];
      position++;
      close(1'b0, beat);
    endfunction
  endclass

  // Sequence checker rules

  typedef enum int {V_ACCEPT, V_FRAME, V_CRC, V_NO_ROOM, V_REPLAY, V_AHEAD} verdict_t;

  typedef struct packed {
    bit          valid;
    bit          nak;
    logic [11:0] seq;
  } message_t;

  // How a beat's mismatches are judged: with the check on or off, and counted
  // or not. The beat judged at the edge where a write of bit 0 lands sees both
  // values, so it is judged with the check off and not counted.
  typedef struct packed {
    bit enable;
    bit counted;
    bit landed;
  } check_t;

  typedef struct {
    logic [11:0] expected;
    bit          nak_pending;
    int unsigned accepted;
    int unsigned crc_errors;
    int unsigned frame_errors;
    int unsigned ahead;
    int unsigned replays;
    int unsigned drops;
    int unsigned naks;
  } checker_state_t;

  function automatic checker_state_t checker_reset();
    checker_state_t state;
    state.expected = '0;
    state.nak_pending = 1'b0;
    state.accepted = 0;
    state.crc_errors = 0;
    state.frame_errors = 0;
    state.ahead = 0;
    state.replays = 0;
    state.drops = 0;
    state.naks = 0;
    return state;
  endfunction

  function automatic verdict_t classify(closed_t item, bit crc_enable, logic [11:0] expected, bit placeable);
    logic [11:0] behind;
    logic [11:0] ahead;
    if (item.framing_error) return V_FRAME;
    if (crc_enable && !item.crc_match) return V_CRC;
    behind = expected - item.packet.seq;
    ahead = item.packet.seq - expected;
    if (item.packet.seq == expected) return placeable ? V_ACCEPT : V_NO_ROOM;
    if (behind >= 1 && behind <= 2048) return V_REPLAY;
    return V_AHEAD;
  endfunction

  // Judges the packets that end in one beat, in stream order, and gives the
  // one message the beat sends.
  function automatic message_t judge_beat(ref checker_state_t state, input closed_t items[$],
                                          input bit crc_enable, input bit placeable[$],
                                          ref verdict_t verdicts[$], input bit crc_counted = 1'b1);
    message_t message;
    bit caused_nak;
    bit acknowledge;
    caused_nak = 1'b0;
    acknowledge = 1'b0;
    verdicts.delete();
    foreach (items[index]) begin
      verdict_t verdict;
      verdict = classify(items[index], crc_enable, state.expected, placeable[index]);
      verdicts.push_back(verdict);
      if (!items[index].framing_error && !items[index].crc_match && crc_counted) state.crc_errors++;
      case (verdict)
        V_ACCEPT: begin
          state.expected = state.expected + 1;
          state.nak_pending = 1'b0;
          state.accepted++;
          acknowledge = 1'b1;
        end
        V_REPLAY: begin
          state.replays++;
          acknowledge = 1'b1;
        end
        default: begin
          if (verdict == V_FRAME) state.frame_errors++;
          if (verdict == V_NO_ROOM) state.drops++;
          if (verdict == V_AHEAD) state.ahead++;
          if (!state.nak_pending) caused_nak = 1'b1;
          state.nak_pending = 1'b1;
        end
      endcase
    end
    message = '0;
    if (caused_nak) begin
      message = '{valid: 1'b1, nak: 1'b1, seq: state.expected};
      state.naks++;
    end else if (acknowledge) begin
      message = '{valid: 1'b1, nak: 1'b0, seq: state.expected - 12'd1};
    end
    return message;
  endfunction

  function automatic string message_text(message_t message);
    if (!message.valid) return "no message";
    return $sformatf("%s(%0d)", message.nak ? "nak" : "ack", message.seq);
  endfunction

  // Reset pin history of one domain, in clk_lnk cycles

  class rpe_ref_pin;
    int  times[$];
    bit  levels[$];

    function void reset(bit level);
      times.delete();
      levels.delete();
      times.push_back(-1000000);
      levels.push_back(level);
    endfunction

    function void note(int time_cycle, bit level);
      if (levels[levels.size() - 1] != level) begin
        times.push_back(time_cycle);
        levels.push_back(level);
      end
    endfunction

    function bit level_at(int time_cycle);
      bit level;
      level = levels[0];
      foreach (times[index]) if (times[index] <= time_cycle) level = levels[index];
      return level;
    endfunction

    // YES: high over the whole window, NO: low over it, else MAYBE
    function fact_t steady(int first, int last);
      bit level;
      level = level_at(first);
      foreach (times[index]) begin
        if (times[index] > first && times[index] <= last) return FACT_MAYBE;
      end
      return level ? FACT_YES : FACT_NO;
    endfunction
  endclass

  // The link model: judges every beat that closes packets and matches the
  // block's ack and nak messages against it. Where the model cannot tell
  // whether a packet found room (staging fill, tokens in flight, a drain-side
  // reset near the packet), both outcomes are allowed and the message decides.

  typedef struct {
    int      beat;
    closed_t items[$];
  } beat_t;

  typedef struct {
    message_t       message;
    checker_state_t state;
    verdict_t       verdicts[$];
    bit             landed;
  } option_t;

  class rpe_ref_link;
    checker_state_t state;
    bit             crc_enable;
    bit             check_before;
    bit             check_after;
    int             check_first;
    int             check_last;
    bit             check_landed;
    int unsigned    crc_unsure;
    bit             no_nak;
    beat_t          pending[$];
    int             recent_beats[$];
    int             recent_segments[$];
    rpe_ref_pin     mem_pin;
    rpe_ref_pin     fab_pin;
    closed_t        accepted[$];
    int             accepted_time[$];
    string          errors[$];
    int             worst_latency;
    int             latency;
    int             messages;
    int             ambiguous;

    function new();
      mem_pin = new();
      fab_pin = new();
      mem_pin.reset(1'b1);
      fab_pin.reset(1'b1);
      reset();
      crc_unsure = 0;
      no_nak = 1'b0;
      worst_latency = 0;
      latency = -1;
      messages = 0;
      ambiguous = 0;
    endfunction

    function void reset();
      state = checker_reset();
      crc_enable = 1'b1;
      check_first = 0;
      check_last = -1;
      check_landed = 1'b0;
      pending.delete();
      recent_beats.delete();
      recent_segments.delete();
    endfunction

    // Staging room is certain while the packets closed in the recent window fit.
    function fact_t room_fact(int beat, int payload_segments);
      int packets;
      int segments;
      while (recent_beats.size() > 0 && recent_beats[0] <= beat - STAGE_WINDOW) begin
        void'(recent_beats.pop_front());
        void'(recent_segments.pop_front());
      end
      recent_beats.push_back(beat);
      recent_segments.push_back(payload_segments);
      packets = recent_beats.size();
      segments = 0;
      foreach (recent_segments[index]) segments += recent_segments[index];
      return (packets <= STAGE_PACKETS && segments <= STAGE_SEGMENTS) ? FACT_YES : FACT_MAYBE;
    endfunction

    function void add(closed_t item);
      item.room = room_fact(item.beat, item.payload_segments);
      if (pending.size() == 0 || pending[pending.size() - 1].beat != item.beat) begin
        beat_t fresh;
        fresh.beat = item.beat;
        pending.push_back(fresh);
      end
      pending[pending.size() - 1].items.push_back(item);
    endfunction

    // A write of LNK_CTRL bit 0 lands somewhere between its command and its
    // answer, and a beat is judged within ACK_BOUND edges of its last beat, so
    // a beat that ends from ACK_BOUND edges before the command up to the answer
    // may see the old value, the new one or both. Once a beat has seen the new
    // value, later beats see it too.
    function void check_write_start(int time_cycle, bit value);
      check_before = crc_enable;
      check_after = value;
      check_first = time_cycle - ACK_BOUND;
      check_last = 32'h7FFFFFFF;
      check_landed = 1'b0;
    endfunction

    function void check_write_end(int time_cycle);
      crc_enable = check_after;
      check_last = time_cycle;
    endfunction

    // The check only matters to a beat with a CRC mismatch. The old value comes
    // first, so that a message that either value explains leaves the write
    // still to land.
    function void check_values(beat_t beat, ref check_t values[$]);
      bit mismatch;
      mismatch = 1'b0;
      foreach (beat.items[index]) if (!beat.items[index].framing_error && !beat.items[index].crc_match) mismatch = 1'b1;
      values.delete();
      if (beat.beat > check_last) begin
        values.push_back('{enable: crc_enable, counted: 1'b1, landed: 1'b1});
      end else if (beat.beat < check_first || !mismatch || check_after == check_before) begin
        values.push_back('{enable: check_before, counted: 1'b1, landed: check_landed});
      end else if (check_landed) begin
        values.push_back('{enable: check_after, counted: 1'b1, landed: 1'b1});
      end else begin
        values.push_back('{enable: check_before, counted: 1'b1, landed: 1'b0});
        values.push_back('{enable: check_after, counted: 1'b1, landed: 1'b1});
        values.push_back('{enable: 1'b0, counted: 1'b0, landed: 1'b1});
      end
    endfunction

    function fact_t domain_fact(closed_t item, int time_cycle);
      if (item.packet.vc == 2'd3) return fab_pin.steady(item.beat - RESET_WINDOW, time_cycle);
      return mem_pin.steady(item.beat - RESET_WINDOW, time_cycle);
    endfunction

    function fact_t place_fact(closed_t item, int time_cycle);
      fact_t facts[3];
      facts[0] = item.entry;
      facts[1] = item.room;
      facts[2] = domain_fact(item, time_cycle);
      if (no_nak) return FACT_YES;
      foreach (facts[index]) if (facts[index] == FACT_NO) return FACT_NO;
      foreach (facts[index]) if (facts[index] == FACT_MAYBE) return FACT_MAYBE;
      return FACT_YES;
    endfunction

    // Every outcome the beat can have, over the undecided packets
    function void beat_options(beat_t beat, int time_cycle, ref option_t options[$], input bit relaxed = 1'b0);
      int undecided[$];
      bit placeable[$];
      check_t checks[$];
      fact_t facts[$];
      options.delete();
      check_values(beat, checks);
      foreach (beat.items[index]) begin
        facts.push_back(relaxed ? FACT_MAYBE : place_fact(beat.items[index], time_cycle));
        placeable.push_back(facts[index] == FACT_YES);
        if (facts[index] == FACT_MAYBE) undecided.push_back(index);
      end
      if (undecided.size() > 8) undecided = undecided[0:7];
      for (int choice = 0; choice < (1 << undecided.size()); choice++) begin
        foreach (undecided[bit_index]) placeable[undecided[bit_index]] = choice[bit_index];
        foreach (checks[check_index]) begin
          option_t option;
          checker_state_t trial;
          trial = state;
          option.message = judge_beat(trial, beat.items, checks[check_index].enable, placeable, option.verdicts,
                                      checks[check_index].counted);
          option.state = trial;
          option.landed = checks[check_index].landed;
          options.push_back(option);
        end
      end
    endfunction

    // Options that give the same message may differ in the count of CRC
    // mismatches, at a write of bit 0 only. The model keeps the larger count,
    // and CRC_ERROR_COUNT may then lie up to crc_unsure below it.
    function void commit(beat_t beat, option_t option, int time_cycle, option_t options[$]);
      foreach (options[index]) begin
        if (options[index].message == option.message && options[index].state.crc_errors < option.state.crc_errors &&
            option.state.crc_errors - options[index].state.crc_errors > crc_unsure)
          crc_unsure = option.state.crc_errors - options[index].state.crc_errors;
      end
      state = option.state;
      check_landed = option.landed;
      foreach (beat.items[index]) begin
        if (option.verdicts[index] == V_ACCEPT) begin
          accepted.push_back(beat.items[index]);
          accepted_time.push_back(time_cycle);
        end
      end
    endfunction

    // A message sampled at clk_lnk edge time_cycle
    function void on_message(message_t message, int time_cycle);
      messages++;
      forever begin
        option_t options[$];
        beat_t beat;
        int silent;
        int matched;
        if (pending.size() == 0 || pending[0].beat >= time_cycle) begin
          errors.push_back($sformatf("cycle %0d: %s with no beat left to answer", time_cycle,
                                     message_text(message)));
          return;
        end
        beat = pending.pop_front();
        beat_options(beat, time_cycle, options);
        silent = -1;
        matched = -1;
        foreach (options[index]) begin
          if (options[index].message == message && matched < 0) matched = index;
          if (!options[index].message.valid && silent < 0) silent = index;
        end

        // While a write of bit 0 lands, a run of silent beats can end in
        // answers. A beat that may be silent is then taken as silent when the
        // message comes later than the block's own latency.
        if (silent >= 0 && matched >= 0 && latency >= 0 && time_cycle - beat.beat > latency &&
            beat.beat >= check_first && beat.beat <= check_last) begin
          commit(beat, options[silent], time_cycle, options);
          continue;
        end
        if (matched >= 0) begin
          int count;
          count = 0;
          foreach (options[index]) if (options[index].message == message) count++;
          if (count > 1) ambiguous++;
          if (time_cycle - beat.beat > worst_latency) worst_latency = time_cycle - beat.beat;
          if (silent < 0 && count == 1) latency = time_cycle - beat.beat;
          if (time_cycle - beat.beat > ACK_BOUND)
            errors.push_back($sformatf("cycle %0d: %s for the beat at edge %0d, %0d cycles late", time_cycle,
                                       message_text(message), beat.beat, time_cycle - beat.beat - ACK_BOUND));
          commit(beat, options[matched], time_cycle, options);
          return;
        end
        if (silent >= 0) begin
          commit(beat, options[silent], time_cycle, options);
          continue;
        end
        errors.push_back($sformatf("cycle %0d: %s seen for the beat at edge %0d, expected %s",
                                   time_cycle, message_text(message), beat.beat,
                                   message_text(options[options.size() - 1].message)));

        // follow the block where any placement explains the message, so that
        // one fault does not bring a train of others behind it
        matched = options.size() - 1;
        beat_options(beat, time_cycle, options, 1'b1);
        foreach (options[index]) if (options[index].message == message) matched = index;
        if (matched >= options.size()) matched = options.size() - 1;
        commit(beat, options[matched], time_cycle, options);
        return;
      end
    endfunction

    // Called at every edge: beats past the bound must have gone silent.
    function void on_cycle(int time_cycle);
      while (pending.size() > 0 && pending[0].beat + ACK_BOUND < time_cycle) begin
        option_t options[$];
        beat_t beat;
        int silent;
        beat = pending.pop_front();
        beat_options(beat, time_cycle, options);
        silent = -1;
        foreach (options[index]) if (!options[index].message.valid && silent < 0) silent = index;
        if (silent >= 0) begin
          commit(beat, options[silent], time_cycle, options);
        end else begin
          errors.push_back($sformatf("cycle %0d: no message for the beat at edge %0d, expected %s",
                                     time_cycle, beat.beat,
                                     message_text(options[options.size() - 1].message)));
          silent = options.size() - 1;
          beat_options(beat, time_cycle, options, 1'b1);
          foreach (options[index]) if (!options[index].message.valid) silent = index;
          if (silent >= options.size()) silent = options.size() - 1;
          commit(beat, options[silent], time_cycle, options);
        end
      end
    endfunction

    // CRC_ERROR_COUNT was read on a quiet link, short of the model by deficit
    // (at most crc_unsure), and the model takes it.
    function void settle_crc_count(int unsigned deficit);
      state.crc_errors -= deficit;
      crc_unsure = 0;
    endfunction

    // At a link reset: packets that may have been accepted in the beats not
    // yet answered, in order.
    function void reset_pending(ref closed_t maybe[$]);
      checker_state_t trial;
      bit placeable[$];
      verdict_t verdicts[$];
      trial = state;
      foreach (pending[beat_index]) begin
        placeable.delete();
        foreach (pending[beat_index].items[index]) placeable.push_back(1'b1);
        void'(judge_beat(trial, pending[beat_index].items, crc_enable, placeable, verdicts));
        foreach (verdicts[index]) begin
          if (verdicts[index] == V_ACCEPT) maybe.push_back(pending[beat_index].items[index]);
        end
      end
      reset();
    endfunction
  endclass

  // Model self-test

  function automatic int fault(int line);
    $display("reference model self-test fails at line %0d", line);
    return 1;
  endfunction

  function automatic logic [31:0] crc_bit_serial(logic [7:0] bytes[$]);
    logic [31:0] register;
    register = 32'hFFFFFFFF;
    foreach (bytes[index]) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        bit feedback;
        feedback = register[31] ^ bytes[index][bit_index];
        register = register << 1;
        if (feedback) register = register ^ CRC_POLY;
      end
    end
    return ~register;
  endfunction

  function automatic int self_test(int unsigned seed);
    int failures;
    logic [7:0] check_bytes[$];
    logic [31:0] crc;
    rpe_ref_random random;
    failures = 0;
    random = new(seed);

    // check value of this CRC-32 variant over "123456789"
    check_bytes = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc = 32'hFFFFFFFF;
    foreach (check_bytes[index]) crc = crc_byte(crc, check_bytes[index]);
    if (~crc != 32'hFC891918) failures += fault(`__LINE__);
    if (crc_bit_serial(check_bytes) != 32'hFC891918) failures += fault(`__LINE__);

    // packet CRC against the bit-serial form
    for (int trial = 0; trial < 40; trial++) begin
      packet_t packet;
      segment_t segments[$];
      logic [7:0] stream[$];
      logic [63:0] word;
      packet = '0;
      packet.seq = random.next();
      packet.vc = random.next();
      packet.len = random.range(0, 8);
      packet.cmd = random.next();
      packet.addr = random.next();
      packet.tag = random.next();
      packet.trailer_reserved = random.next();
      for (int index = 0; index < 8; index++) packet.payload[64*index +: 64] = random.word64();
      build_segments(packet, segments);
      foreach (segments[index]) begin
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          logic [7:0] value;
          value = segments[index].data[8*byte_index +: 8];
          if (index == 0 && byte_index == 0) value = 0;
          if (index == segments.size() - 1 && byte_index >= 3) value = 0;
          stream.push_back(value);
        end
      end
      if (crc_bit_serial(stream) != segments[segments.size() - 1].data[55:24]) failures += fault(`__LINE__);
      if (segments.size() != int'(packet.len) + 2) failures += fault(`__LINE__);
      if (segments[0].data[7:0] != SYM_START || segments[0].ctl != 8'h01) failures += fault(`__LINE__);
      if (segments[segments.size() - 1].data[63:56] != SYM_END) failures += fault(`__LINE__);
      word = header_word(packet);
      if (word[15:8] != packet.seq[7:0] || word[7:0] != packet.tag || word[63:32] != packet.addr) failures += fault(`__LINE__);
    end

    // framing on small cases
    begin
      rpe_ref_framer framer;
      packet_t packet;
      segment_t segments[$];
      framer = new();
      framer.reset();
      packet = '0;
      packet.seq = 12'd5;
      packet.len = 4'd2;
      packet.payload[127:0] = {64'h1111, 64'h2222};
      build_segments(packet, segments);
      foreach (segments[index]) framer.push(segments[index], 1, 0, FACT_YES);
      if (framer.closed.size() != 1 || framer.closed[0].framing_error || !framer.closed[0].crc_match) failures += fault(`__LINE__);
      if (framer.closed.size() == 1 && payload_line(framer.closed[0].packet) != payload_line(packet)) failures += fault(`__LINE__);
      framer.closed.delete();

      // a payload bit flipped is a CRC error
      segments[1].data[3] = ~segments[1].data[3];
      foreach (segments[index]) framer.push(segments[index], 2, 0, FACT_YES);
      if (framer.closed.size() != 1 || framer.closed[0].framing_error || framer.closed[0].crc_match) failures += fault(`__LINE__);
      framer.closed.delete();
      segments[1].data[3] = ~segments[1].data[3];

      // a missing END closes with a framing error
      segments[3].ctl = 8'h00;
      foreach (segments[index]) framer.push(segments[index], 3, 0, FACT_YES);
      segments[3].ctl = 8'h80;
      foreach (segments[index]) framer.push(segments[index], 3, 0, FACT_YES);
      if (framer.closed.size() != 2 || !framer.closed[0].framing_error || framer.closed[1].framing_error) failures += fault(`__LINE__);
      framer.closed.delete();

      // a START inside a packet ends it and opens a new one
      framer.push(segments[0], 4, 0, FACT_YES);
      framer.push(segments[1], 4, 0, FACT_YES);
      foreach (segments[index]) framer.push(segments[index], 5, 0, FACT_YES);
      if (framer.closed.size() != 2 || !framer.closed[0].framing_error || framer.closed[0].beat != 5 ||
          framer.closed[1].framing_error || !framer.closed[1].crc_match) failures += fault(`__LINE__);
      framer.closed.delete();

      // length beyond 8, and beyond 1 on channel 3
      packet.len = 4'd9;
      segments.delete();
      build_segments(packet, segments);
      foreach (segments[index]) framer.push(segments[index], 6, 0, FACT_YES);
      packet.len = 4'd2;
      packet.vc = 2'd3;
      segments.delete();
      build_segments(packet, segments);
      foreach (segments[index]) framer.push(segments[index], 7, 0, FACT_YES);
      if (framer.closed.size() != 2 || !framer.closed[0].framing_error || !framer.closed[1].framing_error) failures += fault(`__LINE__);
      framer.closed.delete();
    end

    // checker rules on small cases
    begin
      checker_state_t state;
      closed_t items[$];
      closed_t item;
      bit placeable[$];
      verdict_t verdicts[$];
      message_t message;
      state = checker_reset();
      item.framing_error = 1'b0;
      item.crc_match = 1'b1;
      item.packet = '0;

      // two in order, one beat: ack of the second
      item.packet.seq = 0;
      items.push_back(item);
      item.packet.seq = 1;
      items.push_back(item);
      placeable = '{1'b1, 1'b1};
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (message != {1'b1, 1'b0, 12'd1} || state.expected != 2) failures += fault(`__LINE__);

      // ahead: nak(E), then silence while pending
      items.delete();
      item.packet.seq = 5;
      items.push_back(item);
      placeable = '{1'b1};
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (message != {1'b1, 1'b1, 12'd2} || !state.nak_pending || verdicts[0] != V_AHEAD) failures += fault(`__LINE__);
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (message.valid || state.ahead != 2) failures += fault(`__LINE__);

      // replay gives ack(E-1) even while a nak is pending
      items[0].packet.seq = 1;
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (message != {1'b1, 1'b0, 12'd1} || verdicts[0] != V_REPLAY) failures += fault(`__LINE__);

      // the replay boundary: E-2048 is a replay, E+2047 is ahead
      items[0].packet.seq = 12'd2 - 12'd2048;
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (verdicts[0] != V_REPLAY) failures += fault(`__LINE__);
      items[0].packet.seq = 12'd2 + 12'd2047;
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (verdicts[0] != V_AHEAD) failures += fault(`__LINE__);

      // accept clears the pending nak, a later error in the same beat naks with the new E
      items.delete();
      item.packet.seq = 2;
      items.push_back(item);
      item.crc_match = 1'b0;
      item.packet.seq = 3;
      items.push_back(item);
      placeable = '{1'b1, 1'b1};
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (message != {1'b1, 1'b1, 12'd3} || state.crc_errors != 1) failures += fault(`__LINE__);

      // with the CRC check off the same packet is accepted
      items.delete();
      items.push_back(item);
      placeable = '{1'b1};
      message = judge_beat(state, items, 1'b0, placeable, verdicts);
      if (message != {1'b1, 1'b0, 12'd3} || verdicts[0] != V_ACCEPT || state.crc_errors != 2) failures += fault(`__LINE__);

      // at the edge of a write of bit 0 it is accepted and not counted
      begin
        checker_state_t edge_state;
        edge_state = state;
        items[0].packet.seq = 4;
        message = judge_beat(edge_state, items, 1'b0, placeable, verdicts, 1'b0);
        if (message != {1'b1, 1'b0, 12'd4} || verdicts[0] != V_ACCEPT || edge_state.crc_errors != 2) failures += fault(`__LINE__);
      end

      // no room: drop with nak
      item.crc_match = 1'b1;
      item.packet.seq = 4;
      items[0] = item;
      placeable = '{1'b0};
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (message != {1'b1, 1'b1, 12'd4} || state.drops != 1 || verdicts[0] != V_NO_ROOM) failures += fault(`__LINE__);

      // sequence wrap
      state.expected = 12'd4095;
      state.nak_pending = 1'b0;
      items.delete();
      item.crc_match = 1'b1;
      item.packet.seq = 12'd4095;
      items.push_back(item);
      item.packet.seq = 12'd0;
      items.push_back(item);
      placeable = '{1'b1, 1'b1};
      message = judge_beat(state, items, 1'b1, placeable, verdicts);
      if (message != {1'b1, 1'b0, 12'd0} || state.expected != 12'd1) failures += fault(`__LINE__);
    end
    return failures;
  endfunction

endpackage
