diff -ruN a/rtl/rpe.sv b/rtl/rpe.sv
--- a/rtl/rpe.sv
+++ b/rtl/rpe.sv
@@ -170,7 +170,6 @@
   ) u_crc (
     .clk            (clk_lnk),
     .rst            (lnk_rst),
-    .crc_check_en   (lnk_crc_check_en),
     .beat_data      (beat_data),
     .beat_ctl       (beat_ctl),
     .seg_start      (seg_start),
diff -ruN a/rtl/rpe_crc.sv b/rtl/rpe_crc.sv
--- a/rtl/rpe_crc.sv
+++ b/rtl/rpe_crc.sv
@@ -11,7 +11,6 @@
 ) (
   input  logic                  clk,
   input  logic                  rst,
-  input  logic                  crc_check_en,
 
   input  logic [255:0]          beat_data,
   input  logic [31:0]           beat_ctl,
@@ -238,7 +237,7 @@
         verdict[k].frame_err <= 1'b0;
       end else begin
         verdict[k].valid     <= 1'b1;
-        verdict[k].crc_err   <= crc_check_en && !sum_frame_err[k] && sum_residue[k] != 32'h0;
+        verdict[k].crc_err   <= !sum_frame_err[k] && sum_residue[k] != 32'h0;
         verdict[k].frame_err <= sum_frame_err[k];
       end
     end
diff -ruN a/rtl/rpe_seqchk.sv b/rtl/rpe_seqchk.sv
--- a/rtl/rpe_seqchk.sv
+++ b/rtl/rpe_seqchk.sv
@@ -256,8 +256,7 @@
         plain = verdict[k].valid && !is_bad[k];
         ev_accept[k]    <= accept[k];
         ev_frame_err[k] <= verdict[k].valid && verdict[k].frame_err;
-        ev_crc_err[k]   <= verdict[k].valid && !verdict[k].frame_err && verdict[k].crc_err
-                           && crc_check_en;
+        ev_crc_err[k]   <= verdict[k].valid && !verdict[k].frame_err && verdict[k].crc_err;
         ev_drop[k]      <= plain && is_match[k] && !accept[k];
         ev_dup[k]       <= plain && !is_match[k] && is_replay[k];
         ev_seq_ahead[k] <= plain && !is_match[k] && !is_replay[k];
diff -ruN a/tb/rpe_ref_pkg.sv b/tb/rpe_ref_pkg.sv
--- a/tb/rpe_ref_pkg.sv
+++ b/tb/rpe_ref_pkg.sv
@@ -328,6 +328,7 @@
       verdict_t verdict;
       verdict = classify(items[index], crc_enable, state.expected, placeable[index]);
       verdicts.push_back(verdict);
+      if (!items[index].framing_error && !items[index].crc_match) state.crc_errors++;
       case (verdict)
         V_ACCEPT: begin
           state.expected = state.expected + 1;
@@ -341,7 +342,6 @@
         end
         default: begin
           if (verdict == V_FRAME) state.frame_errors++;
-          if (verdict == V_CRC) state.crc_errors++;
           if (verdict == V_NO_ROOM) state.drops++;
           if (verdict == V_AHEAD) state.ahead++;
           if (!state.nak_pending) caused_nak = 1'b1;
@@ -421,6 +421,10 @@
   class rpe_ref_link;
     checker_state_t state;
     bit             crc_enable;
+    bit             check_before;
+    bit             check_after;
+    int             check_first;
+    int             check_last;
     bit             no_nak;
     beat_t          pending[$];
     int             recent_beats[$];
@@ -449,6 +453,8 @@
     function void reset();
       state = checker_reset();
       crc_enable = 1'b1;
+      check_first = 0;
+      check_last = -1;
       pending.delete();
       recent_beats.delete();
       recent_segments.delete();
@@ -480,6 +486,38 @@
       pending[pending.size() - 1].items.push_back(item);
     endfunction
 
+    // A write of LNK_CTRL bit 0 lands somewhere between its command and its
+    // answer, and a beat is judged within ACK_BOUND edges of its last beat, so
+    // a beat that ends from ACK_BOUND edges before the command up to the answer
+    // may see either value.
+    function void check_write_start(int time_cycle, bit value);
+      check_before = crc_enable;
+      check_after = value;
+      check_first = time_cycle - ACK_BOUND;
+      check_last = 32'h7FFFFFFF;
+    endfunction
+
+    function void check_write_end(int time_cycle);
+      crc_enable = check_after;
+      check_last = time_cycle;
+    endfunction
+
+    // The check only matters to a beat with a CRC mismatch.
+    function void check_values(beat_t beat, ref bit values[$]);
+      bit mismatch;
+      mismatch = 1'b0;
+      foreach (beat.items[index]) if (!beat.items[index].framing_error && !beat.items[index].crc_match) mismatch = 1'b1;
+      values.delete();
+      if (beat.beat > check_last) begin
+        values.push_back(crc_enable);
+      end else if (beat.beat < check_first) begin
+        values.push_back(check_before);
+      end else begin
+        values.push_back(check_before);
+        if (mismatch && check_after != check_before) values.push_back(check_after);
+      end
+    endfunction
+
     function fact_t domain_fact(closed_t item, int time_cycle);
       if (item.packet.vc == 2'd3) return fab_pin.steady(item.beat - RESET_WINDOW, time_cycle);
       return mem_pin.steady(item.beat - RESET_WINDOW, time_cycle);
@@ -500,8 +538,10 @@
     function void beat_options(beat_t beat, int time_cycle, ref option_t options[$], input bit relaxed = 1'b0);
       int undecided[$];
       bit placeable[$];
+      bit checks[$];
       fact_t facts[$];
       options.delete();
+      check_values(beat, checks);
       foreach (beat.items[index]) begin
         facts.push_back(relaxed ? FACT_MAYBE : place_fact(beat.items[index], time_cycle));
         placeable.push_back(facts[index] == FACT_YES);
@@ -509,13 +549,15 @@
       end
       if (undecided.size() > 8) undecided = undecided[0:7];
       for (int choice = 0; choice < (1 << undecided.size()); choice++) begin
-        option_t option;
-        checker_state_t trial;
         foreach (undecided[bit_index]) placeable[undecided[bit_index]] = choice[bit_index];
-        trial = state;
-        option.message = judge_beat(trial, beat.items, crc_enable, placeable, option.verdicts);
-        option.state = trial;
-        options.push_back(option);
+        foreach (checks[check_index]) begin
+          option_t option;
+          checker_state_t trial;
+          trial = state;
+          option.message = judge_beat(trial, beat.items, checks[check_index], placeable, option.verdicts);
+          option.state = trial;
+          options.push_back(option);
+        end
       end
     endfunction
 
@@ -809,7 +851,7 @@
       items.push_back(item);
       placeable = '{1'b1};
       message = judge_beat(state, items, 1'b0, placeable, verdicts);
-      if (message != {1'b1, 1'b0, 12'd3} || verdicts[0] != V_ACCEPT) failures += fault(`__LINE__);
+      if (message != {1'b1, 1'b0, 12'd3} || verdicts[0] != V_ACCEPT || state.crc_errors != 2) failures += fault(`__LINE__);
 
       // no room: drop with nak
       item.crc_match = 1'b1;
diff -ruN a/tb/rpe_tb.sv b/tb/rpe_tb.sv
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -129,7 +129,8 @@
   real         period_ns = 1.0;
   int          errors = 0;
   int          cycle = 0;
-  int          watchdog_cycles = 60000;
+  localparam int TEST_CYCLES = 60000;
+  int          watchdog_cycles = TEST_CYCLES;
   bit          checks_on = 1'b0;
 
   rpe_ref_random random_tx;
@@ -226,7 +227,7 @@
   typedef enum int {
     INJ_GAP, INJ_IDLE_FLAGS, INJ_CRC, INJ_FLAG, INJ_START_INSIDE, INJ_NO_END, INJ_LONG,
     INJ_EARLY_END, INJ_LEN, INJ_HDR_FLAG, INJ_START_MID, INJ_AHEAD, INJ_BEHIND, INJ_OVERRUN,
-    INJ_PLAIN, INJ_ALIGN, INJ_STRAY
+    INJ_PLAIN, INJ_ALIGN, INJ_STRAY, INJ_STRAY_AHEAD
   } inject_kind_t;
 
   typedef struct {
@@ -262,6 +263,11 @@
   bit            lnk_first_access = 1'b0;
   int            replay_timeout = 48;
 
+  // CRC mismatches sent, and where each packet with one ended
+  int            crc_injected = 0;
+  int            crc_victims[$];
+  int            mismatch_beat [int];
+
   function automatic void inject(inject_kind_t kind, int value);
     inject_t item;
     item.kind = kind;
@@ -494,12 +500,16 @@
         while ((wire_q.size() % 4) != inject.value) wire_idle();
         return 1'b1;
       end
-      INJ_STRAY: begin
-        // a corrupted packet outside the transmitter's own stream
-        packet = make_packet(random_tx.range(0, 2), 0, base_seq() - 12'd1);
+      INJ_STRAY, INJ_STRAY_AHEAD: begin
+        // a corrupted packet outside the transmitter's own stream, behind or
+        // ahead of it
+        logic [11:0] seq;
+        seq = (inject.kind == INJ_STRAY) ? base_seq() - 12'd1 : next_send_seq() + 12'd1;
+        packet = make_packet(random_tx.range(0, 2), 0, seq);
         build_segments(packet, segments);
         corrupt(inject_kind_t'(inject.value), segments, packet);
         send_segments(segments, FACT_YES);
+        if (inject.value == INJ_CRC) crc_injected++;
         return 1'b1;
       end
       INJ_OVERRUN: begin
@@ -517,6 +527,10 @@
         build_segments(packet, segments);
         corrupt(inject.kind, segments, packet);
         send_segments(segments, entry);
+        if (inject.kind == INJ_CRC) begin
+          crc_injected++;
+          crc_victims.push_back(tx_sources);
+        end
         return 1'b1;
       end
     endcase
@@ -698,6 +712,8 @@
   localparam logic [7:0] LNK_CTRL = 8'h00;
   localparam logic [7:0] LNK_STATUS = 8'h01;
   localparam logic [7:0] ACCEPT_COUNT = 8'h02;
+  localparam logic [7:0] CRC_ERROR_COUNT = 8'h03;
+  localparam logic [7:0] FRAME_ERROR_COUNT = 8'h04;
   localparam logic [7:0] NAK_COUNT = 8'h08;
   localparam logic [7:0] MEM_CTRL = 8'h40;
   localparam logic [7:0] DRAM_SENT_COUNT0 = 8'h41;
@@ -950,7 +966,12 @@
       framer.push(item.segment, beat, item.source, item.entry);
       if (beat >= window_start && beat < window_end) beat_source[4*beat + index] = item.source;
     end
-    while (framer.closed.size() > 0) link.add(framer.closed.pop_front());
+    while (framer.closed.size() > 0) begin
+      closed_t item;
+      item = framer.closed.pop_front();
+      if (!item.framing_error && !item.crc_match) mismatch_beat[item.source] = item.beat;
+      link.add(item);
+    end
   endfunction
 
   always @(posedge clk_lnk) begin
@@ -1339,10 +1360,12 @@
     end
     if (address == FAB_CTRL && value[0]) fab_off_edge = -1;
     if (address == MEM_CTRL) mem_ctrl_unsure = 1'b1;
+    if (address == LNK_CTRL && !expect_error) link.check_write_start(cycle, value[0]);
     ring_access(1'b1, address, value, result, error_flag);
     if (error_flag != expect_error)
       fail($sformatf("write to %h error bit %0d, expected %0d", address, error_flag, expect_error));
     if (!expect_error && address != LNK_STATUS) register_written(address, value);
+    if (address == LNK_CTRL && !expect_error) link.check_write_end(cycle);
     if (address == MEM_CTRL) begin
       mem_ctrl_unsure = 1'b0;
       mem_ctrl_sure_edge = mem_edge + 4;
@@ -1857,6 +1880,271 @@
     check_registers();
   endtask
 
+  // CRC mismatches with the check off and on
+
+  logic [31:0] crc_count_read = '0;
+  int          crc_count_sent = 0;
+
+  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
+    bit error_flag;
+    ring_access(1'b0, address, random_ring.next(), value, error_flag);
+    if (error_flag) fail($sformatf("read of register %h set the error bit", address));
+  endtask
+
+  // On a quiet link CRC_ERROR_COUNT has moved by exactly the number of packets
+  // sent with a CRC mismatch since the last look.
+  task automatic check_crc_count(string phase, bit baseline = 1'b0);
+    logic [31:0] value;
+    ring_read(CRC_ERROR_COUNT, value);
+    if (!baseline && value - crc_count_read != crc_injected - crc_count_sent)
+      fail($sformatf("%s: CRC_ERROR_COUNT moved by %0d for %0d packets with a CRC mismatch", phase,
+                     value - crc_count_read, crc_injected - crc_count_sent));
+    crc_count_read = value;
+    crc_count_sent = crc_injected;
+  endtask
+
+  // A packet in sequence with a CRC mismatch is accepted with the check off and
+  // never with it on. One that ends from edge first to edge last may go either
+  // way; these are counted.
+  function automatic int check_victims(string phase, bit check_before, bit check_after, int first, int last);
+    int landing;
+    landing = 0;
+    foreach (crc_victims[index]) begin
+      int source;
+      int beat;
+      bit check;
+      source = crc_victims[index];
+      if (!mismatch_beat.exists(source)) begin
+        fail($sformatf("%s: a packet sent with a CRC mismatch never ended", phase));
+        continue;
+      end
+      beat = mismatch_beat[source];
+      if (beat >= first && beat <= last) begin
+        landing++;
+        continue;
+      end
+      check = (beat < first) ? check_before : check_after;
+      if (accepted_source.exists(source) == check)
+        fail($sformatf("%s: packet with a CRC mismatch ending at edge %0d %s with the check %s", phase, beat,
+                       check ? "accepted" : "not accepted", check ? "on" : "off"));
+    end
+    crc_victims.delete();
+    return landing;
+  endfunction
+
+  // A packet with a CRC mismatch, sent once every earlier packet is acked so
+  // that it is in sequence whichever way the check took the one before. A
+  // mismatch on a resend could leave a nak pending while new packets keep the
+  // replay timer from running, and a packet ahead of E gives the same silence
+  // with the check on or off.
+  task automatic inject_in_sequence();
+    while (tx_buffer.size() > 0 || inject_q.size() > 0) @(negedge clk_lnk);
+    inject(INJ_CRC, 0);
+  endtask
+
+  // Three packets of 16 bytes from every segment offset with the mismatch on
+  // each, beats that close a framing error and two packets in every order, a
+  // replay and a packet ahead with a mismatch, and one that a drain-side reset
+  // drops
+  task automatic crc_layouts(bit check);
+    set_traffic(1, 1, 1, 1, 0, 0, 0, 0);
+    for (int offset = 0; offset < 4; offset++) begin
+      for (int victim = 0; victim < 3; victim++) begin
+        quiet_start((offset + victim) % 4);
+        inject(INJ_ALIGN, offset);
+        for (int index = 0; index < 3; index++) inject((index == victim) ? INJ_CRC : INJ_PLAIN, 0);
+        tx_new_budget = 3;
+        wait_injects();
+      end
+    end
+
+    // lone header second, length error third, lone header first (closed in
+    // the next beat or in the same one)
+    for (int variant = 0; variant < 4; variant++) begin
+      for (int victim = 0; victim < 2; victim++) begin
+        quiet_start((variant + victim) % 4);
+        inject(INJ_ALIGN, (variant == 3) ? 0 : 3);
+        if (variant >= 2) inject(INJ_STRAY, INJ_START_INSIDE);
+        inject((victim == 0) ? INJ_CRC : INJ_PLAIN, 0);
+        if (variant == 0) inject(INJ_STRAY, INJ_START_INSIDE);
+        inject((victim == 1) ? INJ_CRC : INJ_PLAIN, 0);
+        if (variant == 1) inject(INJ_STRAY, INJ_LEN);
+        tx_new_budget = 2;
+        wait_injects();
+      end
+    end
+
+    for (int position = 0; position < 4; position++) begin
+      quiet_start(position);
+      inject(INJ_PLAIN, 0);
+      inject(INJ_ALIGN, position);
+      inject(INJ_STRAY, INJ_CRC);
+      inject(INJ_STRAY_AHEAD, INJ_CRC);
+      tx_new_budget = 1;
+      wait_injects();
+    end
+    void'(check_victims($sformatf("layouts, check %0d", check), check, check, 0, -1));
+
+    // dropped for the reset, so not a victim that must be accepted
+    quiet_start(0);
+    set_reset(PIN_MEM, 1'b0);
+    wait_cycles(40);
+    set_traffic(1, 1, 1, 0, 0, 0, 0, 0);
+    inject(INJ_CRC, 0);
+    tx_new_budget = 1;
+    wait_injects();
+    wait_cycles(30);
+    crc_victims.delete();
+    set_reset(PIN_MEM, 1'b1);
+    wait_cycles(60);
+    drain();
+    check_crc_count($sformatf("layouts, check %0d", check));
+    check_registers();
+  endtask
+
+  task automatic run_crc_count();
+    inject_kind_t kinds[$];
+    logic [31:0] naks_before;
+    logic [31:0] naks_after;
+    logic [31:0] accepted_before;
+    logic [31:0] accepted_after;
+    logic [31:0] frames_before;
+    logic [31:0] frames_after;
+    logic [11:0] seq_before;
+    int frames_sent;
+    link.no_nak = 1'b0;
+    dram_mode = READY_ALWAYS;
+    fab_mode = READY_ALWAYS;
+    quiet_start(0);
+    check_crc_count("start", 1'b1);
+    crc_victims.delete();
+
+    // check off: mismatches among good packets are accepted, acked and counted.
+    // Memory-channel packets of 64 bytes or more never find staging full.
+    ring_write(LNK_CTRL, 32'h0, 1'b0);
+    ring_read(NAK_COUNT, naks_before);
+    ring_read(ACCEPT_COUNT, accepted_before);
+    seq_before = tx_next_seq;
+    set_traffic(1, 1, 1, 0, 6, 8, 20, 0);
+    tx_new_budget = -1;
+    repeat (16) begin
+      inject(INJ_CRC, 0);
+      wait_cycles(random_tx.range(2, 30));
+    end
+    wait_injects();
+    drain();
+    ring_read(NAK_COUNT, naks_after);
+    ring_read(ACCEPT_COUNT, accepted_after);
+    if (naks_after != naks_before) fail($sformatf("%0d naks with the CRC check off", naks_after - naks_before));
+    if (accepted_after - accepted_before != 32'(tx_next_seq - seq_before))
+      fail($sformatf("%0d of %0d packets accepted with the CRC check off", accepted_after - accepted_before,
+                     tx_next_seq - seq_before));
+    void'(check_victims("check off", 1'b0, 1'b0, 0, -1));
+    check_crc_count("check off");
+
+    // and among framing errors, which are counted as framing errors only
+    kinds = '{INJ_NO_END, INJ_LEN, INJ_FLAG, INJ_START_INSIDE, INJ_LONG, INJ_HDR_FLAG, INJ_EARLY_END,
+              INJ_START_MID};
+    ring_read(FRAME_ERROR_COUNT, frames_before);
+    tx_new_budget = -1;
+    frames_sent = 0;
+    foreach (kinds[index]) begin
+      inject(INJ_CRC, 0);
+      wait_cycles(random_tx.range(0, 12));
+      inject(kinds[index], 0);
+      frames_sent++;
+      if (random_tx.chance(50)) inject(INJ_CRC, 0);
+      wait_cycles(random_tx.range(5, 40));
+    end
+    wait_injects();
+    drain();
+    crc_victims.delete();
+    ring_read(FRAME_ERROR_COUNT, frames_after);
+    if (frames_after - frames_before != frames_sent)
+      fail($sformatf("FRAME_ERROR_COUNT moved by %0d for %0d framing errors", frames_after - frames_before,
+                     frames_sent));
+    check_crc_count("check off, with framing errors");
+    check_registers();
+
+    // every place in a beat, check off and then on
+    crc_layouts(1'b0);
+    ring_write(LNK_CTRL, 32'h1, 1'b0);
+    crc_layouts(1'b1);
+
+    // LNK_CTRL written under traffic, off to on and back, with a mismatch about
+    // every 15 cycles. The traffic is light enough that staging surely has
+    // room, because a drop for room and a CRC error would give the same nak.
+    ring_write(LNK_CTRL, 32'h0, 1'b0);
+    set_traffic(1, 1, 1, 1, 0, 2, 95, 0);
+    tx_new_budget = -1;
+    wait_cycles(100);
+    for (int value = 1; value >= 0; value--) begin
+      bit previous;
+      int landing;
+      previous = link.crc_enable;
+      crc_victims.delete();
+      fork
+        repeat (16) begin
+          wait_cycles(8);
+          inject_in_sequence();
+        end
+        begin
+          wait_cycles(120 + random_tx.range(0, 19));
+          ring_write(LNK_CTRL, value, 1'b0);
+        end
+      join
+      wait_cycles(60);
+      landing = check_victims($sformatf("LNK_CTRL written to %0d", value), previous, value[0], link.check_first,
+                           link.check_last);
+      $display("LNK_CTRL written to %0d under traffic: mismatching packets ending while it landed: %0d", value,
+               landing);
+    end
+    drain();
+    check_crc_count("LNK_CTRL written under traffic");
+    check_registers();
+
+    // CRC_ERROR_COUNT written while back-to-back packets, each with a
+    // mismatch, are counted. It counts on from the written value, and an event
+    // in the cycle of the write is not counted.
+    begin
+      int unsigned events_before;
+      int unsigned events_after;
+      logic [31:0] written;
+      logic [31:0] result;
+      bit error_flag;
+      set_traffic(1, 1, 1, 0, 6, 8, 0, 0);
+      tx_new_budget = -1;
+      wait_cycles(50);
+      written = random_ring.next();
+      fork
+        repeat (160) begin
+          inject(INJ_CRC, 0);
+          wait_cycles(1);
+        end
+        begin
+          wait_cycles(60);
+          events_before = link.state.crc_errors;
+          ring_access(1'b1, CRC_ERROR_COUNT, written, result, error_flag);
+          events_after = link.state.crc_errors;
+        end
+      join
+      wait_injects();
+      drain();
+      crc_victims.delete();
+      ring_read(CRC_ERROR_COUNT, result);
+      if (result - written < link.state.crc_errors - events_after || result - written > link.state.crc_errors - events_before)
+        fail($sformatf("CRC_ERROR_COUNT %h after a write of %h under traffic, %0d to %0d events expected", result,
+                       written, link.state.crc_errors - events_after, link.state.crc_errors - events_before));
+      reg_base[CRC_ERROR_COUNT] = result;
+      reg_snap[CRC_ERROR_COUNT] = link.state.crc_errors;
+      crc_count_read = result;
+      crc_count_sent = crc_injected;
+    end
+
+    ring_write(LNK_CTRL, 32'h1, 1'b0);
+    check_registers();
+  endtask
+
   task automatic run_wrap();
     link.no_nak = 1'b0;
     dram_mode = READY_ALWAYS;
@@ -2385,8 +2673,21 @@
 
   // Main
 
+  // +test names one test or a comma list of them
+  function automatic void split_tests(string text, ref string names[$]);
+    int start;
+    start = 0;
+    for (int index = 0; index <= text.len(); index++) begin
+      if (index == text.len() || text[index] == ",") begin
+        names.push_back(text.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+  endfunction
+
   initial begin
     int failures;
+    string tests[$];
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_tx = new(seed);
@@ -2411,22 +2712,32 @@
     failures = self_test(seed);
     if (failures > 0) fail($sformatf("reference model self-test: %0d failures", failures));
 
+    split_tests(test_name, tests);
     power_up();
-    case (test_name)
-      "workload": run_workload();
-      "acklat": run_acklat();
-      "bursts": run_bursts();
-      "errors": run_errors();
-      "wrap": run_wrap();
-      "stalls": run_stalls();
-      "rst_lnk": run_reset_lnk();
-      "rst_mem": run_reset_drain(0);
-      "rst_fab": run_reset_drain(1);
-      "rst_ring": run_reset_ring();
-      "sync": run_sync();
-      "ring": run_ring();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[index]) begin
+      // a later test starts from a drained link whose registers were checked
+      if (index > 0) begin
+        drain();
+        check_registers();
+      end
+      watchdog_cycles = cycle + TEST_CYCLES;
+      case (tests[index])
+        "workload": run_workload();
+        "acklat": run_acklat();
+        "bursts": run_bursts();
+        "errors": run_errors();
+        "crc_count": run_crc_count();
+        "wrap": run_wrap();
+        "stalls": run_stalls();
+        "rst_lnk": run_reset_lnk();
+        "rst_mem": run_reset_drain(0);
+        "rst_fab": run_reset_drain(1);
+        "rst_ring": run_reset_ring();
+        "sync": run_sync();
+        "ring": run_ring();
+        default: fail($sformatf("unknown test %s", tests[index]));
+      endcase
+    end
     finish_run();
   end
 
diff -ruN a/tb/unit/rpe_eco1_edges_tb.sv b/tb/unit/rpe_eco1_edges_tb.sv
--- a/tb/unit/rpe_eco1_edges_tb.sv
+++ b/tb/unit/rpe_eco1_edges_tb.sv
@@ -0,0 +1,768 @@
+// Unit testbench of the CRC check enable and CRC_ERROR_COUNT around packets in flight
+module rpe_eco1_edges_tb;
+  import rpe_pkg::*;
+
+  localparam int SLOTS = 3;
+
+  // link counters by address minus 2
+  localparam int ACCEPT_COUNT      = 0;
+  localparam int CRC_ERROR_COUNT   = 1;
+  localparam int FRAME_ERROR_COUNT = 2;
+  localparam int SEQ_AHEAD_COUNT   = 3;
+  localparam int REPLAY_COUNT      = 4;
+  localparam int NAK_COUNT         = 6;
+  localparam int COUNTERS          = 7;
+
+  localparam int HORIZON = 64;
+
+  typedef struct packed {
+    logic        valid;
+    logic        mismatch;
+    logic        frame_err;
+    logic        crc_with_frame;
+    logic [11:0] seq;
+  } packet_t;
+
+  typedef struct packed {
+    int          deadline;
+    logic        nak;
+    logic [11:0] seq;
+  } message_t;
+
+  // clock and reset
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+  bit   running = 1'b1;
+
+  initial begin
+    while (running) begin
+      #500;
+      clk = ~clk;
+    end
+  end
+
+  // sequence checker
+  verdict_t [SLOTS-1:0] verdict;
+  logic [SLOTS-1:0]     ev_accept;
+  logic [SLOTS-1:0]     ev_crc_err;
+  logic [SLOTS-1:0]     ev_frame_err;
+  logic [SLOTS-1:0]     ev_seq_ahead;
+  logic [SLOTS-1:0]     ev_dup;
+  logic [SLOTS-1:0]     ev_drop;
+  logic                 ev_nak;
+  logic                 nak_pending;
+  logic [11:0]          expected_seq;
+  logic                 tx_ack_valid;
+  logic                 tx_ack_nak;
+  logic [11:0]          tx_ack_seq;
+  logic [3:0][1:0]      hdr_taken;
+  logic [2:0][1:0]      dat_taken;
+  logic [SLOTS-1:0]     judge_valid;
+  logic [SLOTS-1:0]     judge_keep;
+  logic [SLOTS-1:0][3:0] judge_idx;
+  logic                 crc_check_en;
+
+  rpe_seqchk #(
+    .SLOTS (SLOTS)
+  ) u_seqchk (
+    .clk          (clk),
+    .rst          (rst),
+    .crc_check_en (crc_check_en),
+    .mem_rst      (1'b0),
+    .fab_rst      (1'b0),
+    .verdict      (verdict),
+    .staged       ('1),
+    .staged_entry ('1),
+    .staged_idx   ('0),
+    .hdr_room     ('1),
+    .dat_room     ('1),
+    .hdr_taken    (hdr_taken),
+    .dat_taken    (dat_taken),
+    .judge_valid  (judge_valid),
+    .judge_keep   (judge_keep),
+    .judge_idx    (judge_idx),
+    .tx_ack_valid (tx_ack_valid),
+    .tx_ack_nak   (tx_ack_nak),
+    .tx_ack_seq   (tx_ack_seq),
+    .ev_accept    (ev_accept),
+    .ev_crc_err   (ev_crc_err),
+    .ev_frame_err (ev_frame_err),
+    .ev_seq_ahead (ev_seq_ahead),
+    .ev_dup       (ev_dup),
+    .ev_drop      (ev_drop),
+    .ev_nak       (ev_nak),
+    .expected_seq (expected_seq),
+    .nak_pending  (nak_pending)
+  );
+
+  // register block, all three domains on one clock
+  logic [2:0]       req_toggle = '0;
+  logic [2:0]       req_write = '0;
+  logic [3:0]       req_index = '0;
+  logic [31:0]      req_wdata = '0;
+  logic [2:0]       ack_toggle;
+  logic [2:0]       resp_error;
+  logic [2:0][31:0] resp_data;
+  logic [2:0]       mem_chan_en;
+  logic             fab_en;
+
+  rpe_regs #(
+    .SLOTS (SLOTS)
+  ) u_regs (
+    .clk_lnk          (clk),
+    .clk_mem          (clk),
+    .clk_fab          (clk),
+    .lnk_rst          (rst),
+    .mem_rst          (1'b0),
+    .fab_rst          (1'b0),
+    .req_toggle       (req_toggle),
+    .req_write        (req_write),
+    .req_index        (req_index),
+    .req_wdata        (req_wdata),
+    .ack_toggle       (ack_toggle),
+    .resp_error       (resp_error),
+    .resp_data        (resp_data),
+    .ev_accept        (ev_accept),
+    .ev_crc_err       (ev_crc_err),
+    .ev_frame_err     (ev_frame_err),
+    .ev_seq_ahead     (ev_seq_ahead),
+    .ev_dup           (ev_dup),
+    .ev_drop          (ev_drop),
+    .ev_nak           (ev_nak),
+    .lnk_expected_seq (expected_seq),
+    .lnk_nak_pending  (nak_pending),
+    .lnk_crc_check_en (crc_check_en),
+    .ev_dram_sent     ('0),
+    .mem_chan_en      (mem_chan_en),
+    .ev_fab_sent      (1'b0),
+    .fab_en           (fab_en)
+  );
+
+  // Stand-in for the verdict register of rpe_crc. From release 1.1 it loads the
+  // mismatch without the enable. The frozen build gates it with bit 0 as the
+  // register holds it at the loading edge, as release 1.0.1 did.
+  packet_t [SLOTS-1:0] beat = '0;
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < SLOTS; k++) begin
+      logic crc_err;
+      crc_err = beat[k].mismatch && (!beat[k].frame_err || beat[k].crc_with_frame);
+`ifdef RPE_FROZEN_VERDICT
+      crc_err = crc_err && crc_check_en;
+`endif
+      verdict[k].valid     <= beat[k].valid;
+      verdict[k].crc_err   <= beat[k].valid && crc_err;
+      verdict[k].frame_err <= beat[k].valid && beat[k].frame_err;
+      verdict[k].seq       <= beat[k].seq;
+      verdict[k].vc        <= 2'd0;
+      verdict[k].len       <= 4'd1;
+    end
+  end
+
+  // reference model state
+  int          edge_index = 0;
+  int          errors = 0;
+  bit          model_on = 1'b0;
+  int          ring_latency = 3;
+  logic        expect_enable = 1'b1;
+  logic [31:0] expect_count [COUNTERS];
+  int          expect_add [HORIZON][COUNTERS];
+  logic [SLOTS-1:0] expect_ev_accept [HORIZON];
+  logic [SLOTS-1:0] expect_ev_crc [HORIZON];
+  logic [SLOTS-1:0] expect_ev_frame [HORIZON];
+  logic [11:0] expect_seq_number = '0;
+  logic        expect_nak_pending = 1'b0;
+  message_t    messages [$];
+
+  int          load_edge = -1;
+  int          load_index;
+  logic [31:0] load_data;
+
+  int                  beat_edge = -1;
+  packet_t [SLOTS-1:0] beat_model;
+
+  // observations
+  logic [31:0] seen_count [HORIZON][COUNTERS];
+  int          nak_messages = 0;
+  int          ack_messages = 0;
+
+  string counter_name [COUNTERS] = '{"ACCEPT_COUNT", "CRC_ERROR_COUNT", "FRAME_ERROR_COUNT",
+                                      "SEQ_AHEAD_COUNT", "REPLAY_COUNT", "DROP_COUNT", "NAK_COUNT"};
+
+  task automatic check(string what, logic [31:0] seen, logic [31:0] expected);
+    if (seen !== expected) begin
+      errors++;
+      $error("edge %0d: %s is 0x%0h, expected 0x%0h", edge_index, what, seen, expected);
+    end
+  endtask
+
+  // Judge a beat by the rule, with bit 0 as the register holds it from this edge.
+  task automatic judge_beat(int now);
+    logic [SLOTS-1:0] accept_mask;
+    logic [SLOTS-1:0] crc_mask;
+    logic [SLOTS-1:0] frame_mask;
+    logic             send_nak;
+    logic             send_ack;
+
+    accept_mask = '0;
+    crc_mask    = '0;
+    frame_mask  = '0;
+    send_nak    = 1'b0;
+    send_ack    = 1'b0;
+
+    for (int k = 0; k < SLOTS; k++) begin
+      packet_t     packet;
+      logic        bad;
+      logic [11:0] behind;
+      packet = beat_model[k];
+      if (packet.valid) begin
+        if (packet.frame_err) begin
+          frame_mask[k] = 1'b1;
+          bad = 1'b1;
+        end else begin
+          crc_mask[k] = packet.mismatch;
+          bad = packet.mismatch && expect_enable;
+        end
+        behind = expect_seq_number - packet.seq;
+        if (bad) begin
+          send_nak = send_nak || !expect_nak_pending;
+          expect_nak_pending = 1'b1;
+        end else if (packet.seq == expect_seq_number) begin
+          accept_mask[k] = 1'b1;
+          expect_seq_number = expect_seq_number + 12'd1;
+          expect_nak_pending = 1'b0;
+          send_ack = 1'b1;
+        end else if (behind <= 12'd2048) begin
+          expect_add[(now + 3) % HORIZON][REPLAY_COUNT]++;
+          send_ack = 1'b1;
+        end else begin
+          expect_add[(now + 3) % HORIZON][SEQ_AHEAD_COUNT]++;
+          send_nak = send_nak || !expect_nak_pending;
+          expect_nak_pending = 1'b1;
+        end
+      end
+    end
+
+    // events at n+5, counters at n+7, NAK_COUNT at n+8
+    expect_ev_accept[(now + 1) % HORIZON] = accept_mask;
+    expect_ev_crc[(now + 1) % HORIZON]    = crc_mask;
+    expect_ev_frame[(now + 1) % HORIZON]  = frame_mask;
+    expect_add[(now + 3) % HORIZON][ACCEPT_COUNT]      += $countones(accept_mask);
+    expect_add[(now + 3) % HORIZON][CRC_ERROR_COUNT]   += $countones(crc_mask);
+    expect_add[(now + 3) % HORIZON][FRAME_ERROR_COUNT] += $countones(frame_mask);
+    if (send_nak) begin
+      expect_add[(now + 4) % HORIZON][NAK_COUNT]++;
+      messages.push_back('{deadline: now + 6, nak: 1'b1, seq: expect_seq_number});
+    end else if (send_ack) begin
+      messages.push_back('{deadline: now + 6, nak: 1'b0, seq: expect_seq_number - 12'd1});
+    end
+  endtask
+
+  // Compare the design with the model at the current edge.
+  task automatic model_edge();
+    int slot;
+    slot = edge_index % HORIZON;
+
+    for (int c = 0; c < COUNTERS; c++) begin
+      seen_count[slot][c] = u_regs.lnk_count[c];
+    end
+    if (!model_on) begin
+      return;
+    end
+
+    // a ring write loaded at this edge replaces the count of this edge
+    if (edge_index == load_edge && load_index == 0) begin
+      expect_enable = load_data[0];
+    end
+    for (int c = 0; c < COUNTERS; c++) begin
+      if (edge_index == load_edge && load_index == c + 2) begin
+        expect_count[c] = load_data;
+      end else begin
+        expect_count[c] = expect_count[c] + 32'(expect_add[slot][c]);
+      end
+      expect_add[slot][c] = 0;
+    end
+    if (edge_index == load_edge) begin
+      load_edge = -1;
+    end
+
+    check("LNK_CTRL bit 0", 32'(crc_check_en), 32'(expect_enable));
+    for (int c = 0; c < COUNTERS; c++) begin
+      check(counter_name[c], u_regs.lnk_count[c], expect_count[c]);
+    end
+    check("ev_accept", 32'(ev_accept), 32'(expect_ev_accept[slot]));
+    check("ev_crc_err", 32'(ev_crc_err), 32'(expect_ev_crc[slot]));
+    check("ev_frame_err", 32'(ev_frame_err), 32'(expect_ev_frame[slot]));
+    expect_ev_accept[slot] = '0;
+    expect_ev_crc[slot]    = '0;
+    expect_ev_frame[slot]  = '0;
+
+    // ack or nak of a beat by n+10
+    if (tx_ack_valid) begin
+      if (tx_ack_nak) begin
+        nak_messages++;
+      end else begin
+        ack_messages++;
+      end
+      if (messages.size() == 0) begin
+        errors++;
+        $error("edge %0d: unexpected %s %0d", edge_index, tx_ack_nak ? "nak" : "ack", tx_ack_seq);
+      end else begin
+        message_t message;
+        message = messages.pop_front();
+        check("tx_ack_nak", 32'(tx_ack_nak), 32'(message.nak));
+        check("tx_ack_seq", 32'(tx_ack_seq), 32'(message.seq));
+      end
+    end
+    if (messages.size() > 0 && messages[0].deadline < edge_index) begin
+      errors++;
+      $error("edge %0d: no message for the beat due by edge %0d", edge_index, messages[0].deadline);
+      void'(messages.pop_front());
+    end
+
+    if (edge_index == beat_edge) begin
+      judge_beat(edge_index);
+    end
+  endtask
+
+  task automatic step();
+    @(posedge clk);
+    edge_index++;
+    #1;
+    model_edge();
+  endtask
+
+  task automatic ring_write(int index, logic [31:0] data);
+    if (ack_toggle[0] !== req_toggle[0]) begin
+      errors++;
+      $error("edge %0d: ring request still pending", edge_index);
+    end
+    req_write[0]   = 1'b1;
+    req_index      = 4'(index);
+    req_wdata      = data;
+    req_toggle[0]  = ~req_toggle[0];
+    load_edge      = edge_index + ring_latency;
+    load_index     = index;
+    load_data      = data;
+  endtask
+
+  task automatic ring_read(int index, output logic [31:0] data);
+    req_write[0]  = 1'b0;
+    req_index     = 4'(index);
+    req_toggle[0] = ~req_toggle[0];
+    for (int wait_count = 0; wait_count < 20 && ack_toggle[0] !== req_toggle[0]; wait_count++) begin
+      step();
+    end
+    if (ack_toggle[0] !== req_toggle[0]) begin
+      errors++;
+      $error("edge %0d: ring read of 0x%0h not answered", edge_index, index);
+    end
+    data = resp_data[0];
+  endtask
+
+  // Run until edge stop, with an optional ring write issued after edge
+  // write_issue and a beat whose verdict loads at edge beat_load.
+  task automatic run(int write_issue, int write_index, logic [31:0] write_data,
+                     int beat_load, packet_t [SLOTS-1:0] packets, int stop);
+    while (edge_index < stop) begin
+      if (edge_index == write_issue) begin
+        ring_write(write_index, write_data);
+      end
+      if (edge_index == beat_load - 1) begin
+        beat       = packets;
+        beat_model = packets;
+        beat_edge  = beat_load;
+      end
+      if (edge_index == beat_load) begin
+        beat = '0;
+      end
+      step();
+    end
+  endtask
+
+  function automatic packet_t make_packet(logic [11:0] seq, logic mismatch, logic frame_err);
+    packet_t packet;
+    packet.valid          = 1'b1;
+    packet.mismatch       = mismatch;
+    packet.frame_err      = frame_err;
+    packet.crc_with_frame = 1'b0;
+    packet.seq            = seq;
+    return packet;
+  endfunction
+
+  task automatic idle(int edges);
+    run(-1, 0, '0, -1, '0, edge_index + edges);
+  endtask
+
+  task automatic set_enable(logic value);
+    if (expect_enable !== value) begin
+      run(edge_index, 0, 32'(value), -1, '0, edge_index + ring_latency + 3);
+    end
+  endtask
+
+  // A good packet clears the nak-pending flag between cases.
+  task automatic clear_nak();
+    packet_t [SLOTS-1:0] packets;
+    if (expect_nak_pending) begin
+      packets    = '0;
+      packets[0] = make_packet(expect_seq_number, 1'b0, 1'b0);
+      run(-1, 0, '0, edge_index + 1, packets, edge_index + 10);
+    end
+  endtask
+
+  // Take the counters, E and the nak-pending flag from the design when nothing
+  // is in flight, so that a failed case does not fail every later one.
+  task automatic resync();
+    for (int s = 0; s < HORIZON; s++) begin
+      for (int c = 0; c < COUNTERS; c++) begin
+        if (expect_add[s][c] != 0) begin
+          errors++;
+          $error("edge %0d: resync with events in flight", edge_index);
+        end
+      end
+    end
+    for (int c = 0; c < COUNTERS; c++) begin
+      expect_count[c] = u_regs.lnk_count[c];
+    end
+    if (messages.size() != 0) begin
+      errors++;
+      $error("edge %0d: %0d messages never sent", edge_index, messages.size());
+      messages.delete();
+    end
+    expect_seq_number  = expected_seq;
+    expect_nak_pending = nak_pending;
+  endtask
+
+  task automatic prepare(logic enable);
+    resync();
+    set_enable(enable);
+    clear_nak();
+    idle(2);
+    resync();
+  endtask
+
+  function automatic string verdict_text(logic pass);
+    return pass ? "PASS" : "FAIL";
+  endfunction
+
+  function automatic string plural(int number);
+    if (number > 1) begin
+      return "s";
+    end
+    return "";
+  endfunction
+
+  function automatic string offset_text(int offset);
+    if (offset < 0) begin
+      return $sformatf("-%0d", -offset);
+    end
+    return $sformatf("+%0d", offset);
+  endfunction
+
+  // 1 and 2: a LNK_CTRL write whose new value arrives at edge M
+  task automatic enable_write_case(int number, logic from_value, int offset);
+    packet_t [SLOTS-1:0] packets;
+    int          start;
+    int          verdict_edge;
+    int          arrive_edge;
+    int          errors_before;
+    int          naks_before;
+    logic [31:0] accept_before;
+    logic [31:0] crc_before;
+    logic        bad;
+    int          accept_seen;
+    int          crc_seen;
+    int          nak_seen;
+
+    prepare(from_value);
+
+    errors_before = errors;
+    naks_before   = nak_messages;
+    accept_before = u_regs.lnk_count[ACCEPT_COUNT];
+    crc_before    = u_regs.lnk_count[CRC_ERROR_COUNT];
+    start         = edge_index;
+    verdict_edge  = start + ring_latency + 3;
+    arrive_edge   = verdict_edge - offset;
+    packets       = '0;
+    packets[0]    = make_packet(expect_seq_number, 1'b1, 1'b0);
+    run(arrive_edge - ring_latency, 0, 32'(!from_value), verdict_edge, packets, verdict_edge + 8);
+
+    if (crc_check_en !== !from_value) begin
+      errors++;
+      $error("LNK_CTRL did not take the write");
+    end
+    accept_seen = int'(u_regs.lnk_count[ACCEPT_COUNT] - accept_before);
+    crc_seen    = int'(u_regs.lnk_count[CRC_ERROR_COUNT] - crc_before);
+    nak_seen    = nak_messages - naks_before;
+
+    // the packet sees the new value from edge M on
+    bad = (offset >= 0) ? !from_value : from_value;
+    check("accepted", 32'(accept_seen), 32'(!bad));
+    check("nak'd", 32'(nak_seen), 32'(bad));
+    check("CRC_ERROR_COUNT step", 32'(crc_seen), 32'd1);
+
+    clear_nak();
+    idle(2);
+    $display("case %0d  LNK_CTRL %0d->%0d arrives at M, verdict at M%s: accept %0d nak %0d CRC_ERROR_COUNT +%0d (expected accept %0d nak %0d +1)  %s",
+             number, from_value, !from_value, offset_text(offset), accept_seen, nak_seen, crc_seen,
+             !bad, bad, verdict_text(errors == errors_before));
+  endtask
+
+  // 3: a CRC_ERROR_COUNT write loaded at edge n+offset
+  task automatic count_write_case(logic enable, int mismatches, int offset);
+    packet_t [SLOTS-1:0] packets;
+    int          start;
+    int          verdict_edge;
+    int          beat_end;
+    int          load_at;
+    int          errors_before;
+    logic [31:0] written;
+    logic [31:0] count_before;
+    logic [31:0] at_count_edge;
+    logic [31:0] final_count;
+    logic [31:0] expect_at_count_edge;
+    logic [31:0] expect_final;
+
+    prepare(enable);
+
+    errors_before = errors;
+    count_before  = u_regs.lnk_count[CRC_ERROR_COUNT];
+    written       = 32'h1000 + 32'(16 * offset + mismatches) + (enable ? 32'h100 : 32'h0);
+    start         = edge_index;
+    verdict_edge  = start + ring_latency + 2;
+    beat_end      = verdict_edge - 4;
+    load_at       = beat_end + offset;
+    packets       = '0;
+    for (int k = 0; k < mismatches; k++) begin
+      packets[k] = make_packet(expect_seq_number + 12'(k), 1'b1, 1'b0);
+    end
+    run(load_at - ring_latency, 2 + CRC_ERROR_COUNT, written, verdict_edge, packets, beat_end + 12);
+
+    at_count_edge = seen_count[(beat_end + 7) % HORIZON][CRC_ERROR_COUNT];
+    final_count   = u_regs.lnk_count[CRC_ERROR_COUNT];
+    if (offset < 7) begin
+      expect_at_count_edge = written + 32'(mismatches);
+      expect_final         = written + 32'(mismatches);
+    end else if (offset == 7) begin
+      expect_at_count_edge = written;
+      expect_final         = written;
+    end else begin
+      expect_at_count_edge = count_before + 32'(mismatches);
+      expect_final         = written;
+    end
+    check("CRC_ERROR_COUNT at n+7", at_count_edge, expect_at_count_edge);
+    check("CRC_ERROR_COUNT after", final_count, expect_final);
+
+    clear_nak();
+    idle(2);
+    $display("case 3  bit 0 = %0d, mismatches in %0d slot%s, write 0x%0h loaded at n+%0d: CRC_ERROR_COUNT at n+7 0x%0h, after 0x%0h (expected 0x%0h, 0x%0h)  %s",
+             enable, mismatches, plural(mismatches), written, offset, at_count_edge, final_count,
+             expect_at_count_edge, expect_final, verdict_text(errors == errors_before));
+  endtask
+
+  // first edge after beat_end at which a counter differs from its value at n+4
+  function automatic int change_edge(int beat_end, int counter);
+    logic [31:0] reference;
+    reference = seen_count[(beat_end + 4) % HORIZON][counter];
+    for (int offset = 5; offset <= 11; offset++) begin
+      if (seen_count[(beat_end + offset) % HORIZON][counter] !== reference) begin
+        return offset;
+      end
+    end
+    return -1;
+  endfunction
+
+  // 4: which edge each counter moves at
+  task automatic count_edge_case();
+    packet_t [SLOTS-1:0] packets;
+    int verdict_edge;
+    int beat_end;
+    int errors_before;
+    int accept_edge;
+    int crc_edge;
+    int frame_edge;
+    int nak_edge;
+
+    prepare(1'b1);
+
+    errors_before = errors;
+    verdict_edge  = edge_index + 2;
+    beat_end      = verdict_edge - 4;
+    packets[0]    = make_packet(expect_seq_number, 1'b0, 1'b0);
+    packets[1]    = make_packet(expect_seq_number + 12'd1, 1'b1, 1'b1);
+    packets[2]    = make_packet(expect_seq_number + 12'd1, 1'b1, 1'b0);
+    run(-1, 0, '0, verdict_edge, packets, beat_end + 12);
+
+    accept_edge = change_edge(beat_end, ACCEPT_COUNT);
+    crc_edge    = change_edge(beat_end, CRC_ERROR_COUNT);
+    frame_edge  = change_edge(beat_end, FRAME_ERROR_COUNT);
+    nak_edge    = change_edge(beat_end, NAK_COUNT);
+    check("ACCEPT_COUNT edge", 32'(accept_edge), 32'd7);
+    check("CRC_ERROR_COUNT edge", 32'(crc_edge), 32'd7);
+    check("FRAME_ERROR_COUNT edge", 32'(frame_edge), 32'd7);
+    check("NAK_COUNT edge", 32'(nak_edge), 32'd8);
+
+    clear_nak();
+    idle(2);
+    $display("case 4  good, framing error, mismatch in one beat: ACCEPT_COUNT n+%0d CRC_ERROR_COUNT n+%0d FRAME_ERROR_COUNT n+%0d NAK_COUNT n+%0d (expected n+7, n+7, n+7, n+8)  %s",
+             accept_edge, crc_edge, frame_edge, nak_edge, verdict_text(errors == errors_before));
+  endtask
+
+  // 5: a framing error with a mismatch in slot `slot`, good packets ahead of it
+  task automatic frame_case(logic enable, logic crc_with_frame, int slot);
+    packet_t [SLOTS-1:0] packets;
+    int          verdict_edge;
+    int          errors_before;
+    logic [31:0] frame_before;
+    logic [31:0] crc_before;
+    logic [31:0] accept_before;
+    int          naks_before;
+    int          frame_seen;
+    int          crc_seen;
+    int          accept_seen;
+    int          nak_seen;
+
+    prepare(enable);
+
+    errors_before = errors;
+    frame_before  = u_regs.lnk_count[FRAME_ERROR_COUNT];
+    crc_before    = u_regs.lnk_count[CRC_ERROR_COUNT];
+    accept_before = u_regs.lnk_count[ACCEPT_COUNT];
+    naks_before   = nak_messages;
+    verdict_edge  = edge_index + 2;
+    packets       = '0;
+    for (int k = 0; k < slot; k++) begin
+      packets[k] = make_packet(expect_seq_number + 12'(k), 1'b0, 1'b0);
+    end
+    packets[slot] = make_packet(expect_seq_number + 12'(slot), 1'b1, 1'b1);
+    packets[slot].crc_with_frame = crc_with_frame;
+    run(-1, 0, '0, verdict_edge, packets, verdict_edge + 8);
+
+    frame_seen  = int'(u_regs.lnk_count[FRAME_ERROR_COUNT] - frame_before);
+    crc_seen    = int'(u_regs.lnk_count[CRC_ERROR_COUNT] - crc_before);
+    accept_seen = int'(u_regs.lnk_count[ACCEPT_COUNT] - accept_before);
+    nak_seen    = nak_messages - naks_before;
+    check("FRAME_ERROR_COUNT step", 32'(frame_seen), 32'd1);
+    check("CRC_ERROR_COUNT step", 32'(crc_seen), 32'd0);
+    check("ACCEPT_COUNT step", 32'(accept_seen), 32'(slot));
+    check("naks", 32'(nak_seen), 32'd1);
+
+    clear_nak();
+    idle(2);
+    $display("case 5  bit 0 = %0d, framing error and mismatch in slot %0d (CRC flag %0s): FRAME_ERROR_COUNT +%0d CRC_ERROR_COUNT +%0d ACCEPT_COUNT +%0d nak %0d (expected +1 +0 +%0d 1)  %s",
+             enable, slot, crc_with_frame ? "set" : "cleared", frame_seen, crc_seen, accept_seen, nak_seen,
+             slot, verdict_text(errors == errors_before));
+  endtask
+
+  initial begin
+    int issue_edge;
+    int errors_before;
+
+    for (int c = 0; c < COUNTERS; c++) begin
+      expect_count[c] = '0;
+    end
+    for (int s = 0; s < HORIZON; s++) begin
+      for (int c = 0; c < COUNTERS; c++) begin
+        expect_add[s][c] = 0;
+      end
+      expect_ev_accept[s] = '0;
+      expect_ev_crc[s]    = '0;
+      expect_ev_frame[s]  = '0;
+    end
+
+`ifdef RPE_FROZEN_VERDICT
+    $display("verdict stand-in gated by LNK_CTRL bit 0 at its loading edge (release 1.0.1)");
+`else
+    $display("verdict stand-in loaded without the enable (release 1.1)");
+`endif
+
+    // reset
+    repeat (4) begin
+      step();
+    end
+    rst = 1'b0;
+    step();
+    model_on = 1'b1;
+    idle(2);
+
+    // Measure the ring latency once from LNK_CTRL. Every later write is then
+    // checked edge by edge against this figure.
+    errors_before = errors;
+    model_on      = 1'b0;
+    issue_edge    = edge_index;
+    ring_write(0, 32'h0);
+    load_edge     = -1;
+    while (crc_check_en !== 1'b0 && edge_index < issue_edge + 12) begin
+      step();
+    end
+    if (crc_check_en !== 1'b0) begin
+      errors++;
+      $error("LNK_CTRL write not seen within 12 edges");
+    end else begin
+      ring_latency = edge_index - issue_edge;
+    end
+    if (ring_latency < 3) begin
+      errors++;
+      $error("ring latency %0d is too short to place the verdict two edges ahead of the write", ring_latency);
+      ring_latency = 3;
+    end
+    expect_enable = 1'b0;
+    idle(4);
+    model_on = 1'b1;
+    idle(2);
+    $display("setup   LNK_CTRL write takes %0d edges from request to new value  %s",
+             ring_latency, verdict_text(errors == errors_before));
+
+    for (int offset = -2; offset <= 2; offset++) begin
+      enable_write_case(1, 1'b0, offset);
+    end
+    for (int offset = -2; offset <= 2; offset++) begin
+      enable_write_case(2, 1'b1, offset);
+    end
+
+    for (int enable = 1; enable >= 0; enable--) begin
+      for (int mismatches = 1; mismatches <= 3; mismatches += 2) begin
+        for (int offset = 5; offset <= 9; offset++) begin
+          count_write_case(1'(enable), mismatches, offset);
+        end
+      end
+    end
+
+    count_edge_case();
+
+    for (int enable = 1; enable >= 0; enable--) begin
+      for (int crc_with_frame = 0; crc_with_frame <= 1; crc_with_frame++) begin
+        for (int slot = 0; slot < SLOTS; slot++) begin
+          frame_case(1'(enable), 1'(crc_with_frame), slot);
+        end
+      end
+    end
+
+    // readback through the ring port
+    idle(4);
+    resync();
+    errors_before = errors;
+    for (int c = 0; c < COUNTERS; c++) begin
+      logic [31:0] value;
+      ring_read(c + 2, value);
+      check({counter_name[c], " read"}, value, expect_count[c]);
+    end
+    check("LNK_STATUS expected sequence", 32'(expected_seq), 32'(expect_seq_number));
+    check("LNK_STATUS nak pending", 32'(nak_pending), 32'(expect_nak_pending));
+    if (messages.size() != 0) begin
+      errors++;
+      $error("%0d messages never sent", messages.size());
+    end
+    $display("final   counters read over the ring, E = %0d  %s", expect_seq_number,
+             verdict_text(errors == errors_before));
+
+    $display("%0d mismatches", errors);
+    if (errors == 0) begin
+      $display("UNIT PASS");
+    end else begin
+      $display("UNIT FAIL");
+    end
+    running = 1'b0;
+  end
+
+endmodule
