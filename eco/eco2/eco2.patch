diff -ruN a/rtl/rpe_seqchk.sv b/rtl/rpe_seqchk.sv
--- a/rtl/rpe_seqchk.sv
+++ b/rtl/rpe_seqchk.sv
@@ -104,6 +104,16 @@
   logic [SLOTS-1:0]                 is_bad;
   logic [SLOTS-1:0][2**SLOTS-1:0]   outcome;
 
+  // Check enable of the verdict's cycle, kept inverted. A mismatch rejects a
+  // packet only when the enable is 1 in both cycles and is counted only when
+  // the two agree. The register is inverted and has no reset because the
+  // spare flop that holds it takes the enable register's QN and has none.
+  logic crc_check_off_late;
+
+  always_ff @(posedge clk) begin
+    crc_check_off_late <= !crc_check_en;
+  end
+
   always_comb begin
     outcome = '0;
     for (int k = 0; k < SLOTS; k++) begin
@@ -113,7 +123,7 @@
       vc        = verdict[k].vc;
       has_line  = (vc != 2'd3) && (verdict[k].len != 4'd0);
       domain_ok = (vc == 2'd3) ? !fab_rst : !mem_rst;
-      is_bad[k] = verdict[k].frame_err || (verdict[k].crc_err && crc_check_en);
+      is_bad[k] = verdict[k].frame_err || (verdict[k].crc_err && crc_check_en && !crc_check_off_late);
       for (int p = 0; p < 2 ** k; p++) begin
         int  ahead;
         int  hdr_ahead;
@@ -256,7 +266,8 @@
         plain = verdict[k].valid && !is_bad[k];
         ev_accept[k]    <= accept[k];
         ev_frame_err[k] <= verdict[k].valid && verdict[k].frame_err;
-        ev_crc_err[k]   <= verdict[k].valid && !verdict[k].frame_err && verdict[k].crc_err;
+        ev_crc_err[k]   <= verdict[k].valid && !verdict[k].frame_err && verdict[k].crc_err
+                           && (crc_check_en != crc_check_off_late);
         ev_drop[k]      <= plain && is_match[k] && !accept[k];
         ev_dup[k]       <= plain && !is_match[k] && is_replay[k];
         ev_seq_ahead[k] <= plain && !is_match[k] && !is_replay[k];
diff -ruN a/tb/rpe_ref_pkg.sv b/tb/rpe_ref_pkg.sv
--- a/tb/rpe_ref_pkg.sv
+++ b/tb/rpe_ref_pkg.sv
@@ -275,6 +275,15 @@
     logic [11:0] seq;
   } message_t;
 
+  // How a beat's mismatches are judged: with the check on or off, and counted
+  // or not. The beat judged at the edge where a write of bit 0 lands sees both
+  // values, so it is judged with the check off and not counted.
+  typedef struct packed {
+    bit enable;
+    bit counted;
+    bit landed;
+  } check_t;
+
   typedef struct {
     logic [11:0] expected;
     bit          nak_pending;
@@ -317,7 +326,7 @@
   // one message the beat sends.
   function automatic message_t judge_beat(ref checker_state_t state, input closed_t items[$],
                                           input bit crc_enable, input bit placeable[$],
-                                          ref verdict_t verdicts[$]);
+                                          ref verdict_t verdicts[$], input bit crc_counted = 1'b1);
     message_t message;
     bit caused_nak;
     bit acknowledge;
@@ -328,7 +337,7 @@
       verdict_t verdict;
       verdict = classify(items[index], crc_enable, state.expected, placeable[index]);
       verdicts.push_back(verdict);
-      if (!items[index].framing_error && !items[index].crc_match) state.crc_errors++;
+      if (!items[index].framing_error && !items[index].crc_match && crc_counted) state.crc_errors++;
       case (verdict)
         V_ACCEPT: begin
           state.expected = state.expected + 1;
@@ -416,6 +425,7 @@
     message_t       message;
     checker_state_t state;
     verdict_t       verdicts[$];
+    bit             landed;
   } option_t;
 
   class rpe_ref_link;
@@ -425,6 +435,8 @@
     bit             check_after;
     int             check_first;
     int             check_last;
+    bit             check_landed;
+    int unsigned    crc_unsure;
     bit             no_nak;
     beat_t          pending[$];
     int             recent_beats[$];
@@ -435,6 +447,7 @@
     int             accepted_time[$];
     string          errors[$];
     int             worst_latency;
+    int             latency;
     int             messages;
     int             ambiguous;
 
@@ -444,8 +457,10 @@
       mem_pin.reset(1'b1);
       fab_pin.reset(1'b1);
       reset();
+      crc_unsure = 0;
       no_nak = 1'b0;
       worst_latency = 0;
+      latency = -1;
       messages = 0;
       ambiguous = 0;
     endfunction
@@ -455,6 +470,7 @@
       crc_enable = 1'b1;
       check_first = 0;
       check_last = -1;
+      check_landed = 1'b0;
       pending.delete();
       recent_beats.delete();
       recent_segments.delete();
@@ -489,12 +505,14 @@
     // A write of LNK_CTRL bit 0 lands somewhere between its command and its
     // answer, and a beat is judged within ACK_BOUND edges of its last beat, so
     // a beat that ends from ACK_BOUND edges before the command up to the answer
-    // may see either value.
+    // may see the old value, the new one or both. Once a beat has seen the new
+    // value, later beats see it too.
     function void check_write_start(int time_cycle, bit value);
       check_before = crc_enable;
       check_after = value;
       check_first = time_cycle - ACK_BOUND;
       check_last = 32'h7FFFFFFF;
+      check_landed = 1'b0;
     endfunction
 
     function void check_write_end(int time_cycle);
@@ -502,19 +520,24 @@
       check_last = time_cycle;
     endfunction
 
-    // The check only matters to a beat with a CRC mismatch.
-    function void check_values(beat_t beat, ref bit values[$]);
+    // The check only matters to a beat with a CRC mismatch. The old value comes
+    // first, so that a message that either value explains leaves the write
+    // still to land.
+    function void check_values(beat_t beat, ref check_t values[$]);
       bit mismatch;
       mismatch = 1'b0;
       foreach (beat.items[index]) if (!beat.items[index].framing_error && !beat.items[index].crc_match) mismatch = 1'b1;
       values.delete();
       if (beat.beat > check_last) begin
-        values.push_back(crc_enable);
-      end else if (beat.beat < check_first) begin
-        values.push_back(check_before);
+        values.push_back('{enable: crc_enable, counted: 1'b1, landed: 1'b1});
+      end else if (beat.beat < check_first || !mismatch || check_after == check_before) begin
+        values.push_back('{enable: check_before, counted: 1'b1, landed: check_landed});
+      end else if (check_landed) begin
+        values.push_back('{enable: check_after, counted: 1'b1, landed: 1'b1});
       end else begin
-        values.push_back(check_before);
-        if (mismatch && check_after != check_before) values.push_back(check_after);
+        values.push_back('{enable: check_before, counted: 1'b1, landed: 1'b0});
+        values.push_back('{enable: check_after, counted: 1'b1, landed: 1'b1});
+        values.push_back('{enable: 1'b0, counted: 1'b0, landed: 1'b1});
       end
     endfunction
 
@@ -538,7 +561,7 @@
     function void beat_options(beat_t beat, int time_cycle, ref option_t options[$], input bit relaxed = 1'b0);
       int undecided[$];
       bit placeable[$];
-      bit checks[$];
+      check_t checks[$];
       fact_t facts[$];
       options.delete();
       check_values(beat, checks);
@@ -554,15 +577,26 @@
           option_t option;
           checker_state_t trial;
           trial = state;
-          option.message = judge_beat(trial, beat.items, checks[check_index], placeable, option.verdicts);
+          option.message = judge_beat(trial, beat.items, checks[check_index].enable, placeable, option.verdicts,
+                                      checks[check_index].counted);
           option.state = trial;
+          option.landed = checks[check_index].landed;
           options.push_back(option);
         end
       end
     endfunction
 
-    function void commit(beat_t beat, option_t option, int time_cycle);
+    // Options that give the same message may differ in the count of CRC
+    // mismatches, at a write of bit 0 only. The model keeps the larger count,
+    // and CRC_ERROR_COUNT may then lie up to crc_unsure below it.
+    function void commit(beat_t beat, option_t option, int time_cycle, option_t options[$]);
+      foreach (options[index]) begin
+        if (options[index].message == option.message && options[index].state.crc_errors < option.state.crc_errors &&
+            option.state.crc_errors - options[index].state.crc_errors > crc_unsure)
+          crc_unsure = option.state.crc_errors - options[index].state.crc_errors;
+      end
       state = option.state;
+      check_landed = option.landed;
       foreach (beat.items[index]) begin
         if (option.verdicts[index] == V_ACCEPT) begin
           accepted.push_back(beat.items[index]);
@@ -592,20 +626,30 @@
           if (options[index].message == message && matched < 0) matched = index;
           if (!options[index].message.valid && silent < 0) silent = index;
         end
+
+        // While a write of bit 0 lands, a run of silent beats can end in
+        // answers. A beat that may be silent is then taken as silent when the
+        // message comes later than the block's own latency.
+        if (silent >= 0 && matched >= 0 && latency >= 0 && time_cycle - beat.beat > latency &&
+            beat.beat >= check_first && beat.beat <= check_last) begin
+          commit(beat, options[silent], time_cycle, options);
+          continue;
+        end
         if (matched >= 0) begin
           int count;
           count = 0;
           foreach (options[index]) if (options[index].message == message) count++;
           if (count > 1) ambiguous++;
           if (time_cycle - beat.beat > worst_latency) worst_latency = time_cycle - beat.beat;
+          if (silent < 0 && count == 1) latency = time_cycle - beat.beat;
           if (time_cycle - beat.beat > ACK_BOUND)
             errors.push_back($sformatf("cycle %0d: %s for the beat at edge %0d, %0d cycles late", time_cycle,
                                        message_text(message), beat.beat, time_cycle - beat.beat - ACK_BOUND));
-          commit(beat, options[matched], time_cycle);
+          commit(beat, options[matched], time_cycle, options);
           return;
         end
         if (silent >= 0) begin
-          commit(beat, options[silent], time_cycle);
+          commit(beat, options[silent], time_cycle, options);
           continue;
         end
         errors.push_back($sformatf("cycle %0d: %s seen for the beat at edge %0d, expected %s",
@@ -618,7 +662,7 @@
         beat_options(beat, time_cycle, options, 1'b1);
         foreach (options[index]) if (options[index].message == message) matched = index;
         if (matched >= options.size()) matched = options.size() - 1;
-        commit(beat, options[matched], time_cycle);
+        commit(beat, options[matched], time_cycle, options);
         return;
       end
     endfunction
@@ -634,7 +678,7 @@
         silent = -1;
         foreach (options[index]) if (!options[index].message.valid && silent < 0) silent = index;
         if (silent >= 0) begin
-          commit(beat, options[silent], time_cycle);
+          commit(beat, options[silent], time_cycle, options);
         end else begin
           errors.push_back($sformatf("cycle %0d: no message for the beat at edge %0d, expected %s",
                                      time_cycle, beat.beat,
@@ -643,11 +687,18 @@
           beat_options(beat, time_cycle, options, 1'b1);
           foreach (options[index]) if (!options[index].message.valid) silent = index;
           if (silent >= options.size()) silent = options.size() - 1;
-          commit(beat, options[silent], time_cycle);
+          commit(beat, options[silent], time_cycle, options);
         end
       end
     endfunction
 
+    // CRC_ERROR_COUNT was read on a quiet link, short of the model by deficit
+    // (at most crc_unsure), and the model takes it.
+    function void settle_crc_count(int unsigned deficit);
+      state.crc_errors -= deficit;
+      crc_unsure = 0;
+    endfunction
+
     // At a link reset: packets that may have been accepted in the beats not
     // yet answered, in order.
     function void reset_pending(ref closed_t maybe[$]);
@@ -853,6 +904,15 @@
       message = judge_beat(state, items, 1'b0, placeable, verdicts);
       if (message != {1'b1, 1'b0, 12'd3} || verdicts[0] != V_ACCEPT || state.crc_errors != 2) failures += fault(`__LINE__);
 
+      // at the edge of a write of bit 0 it is accepted and not counted
+      begin
+        checker_state_t edge_state;
+        edge_state = state;
+        items[0].packet.seq = 4;
+        message = judge_beat(edge_state, items, 1'b0, placeable, verdicts, 1'b0);
+        if (message != {1'b1, 1'b0, 12'd4} || verdicts[0] != V_ACCEPT || edge_state.crc_errors != 2) failures += fault(`__LINE__);
+      end
+
       // no room: drop with nak
       item.crc_match = 1'b1;
       item.packet.seq = 4;
diff -ruN a/tb/rpe_tb.sv b/tb/rpe_tb.sv
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -1346,6 +1346,12 @@
     end
     expected_register(address, expected, mask);
     if (error_flag) fail($sformatf("read of register %h set the error bit", address));
+
+    // a count that a write of bit 0 left unsure is taken from the block
+    if (address == CRC_ERROR_COUNT && link.crc_unsure > 0 && expected - result <= link.crc_unsure) begin
+      link.settle_crc_count(expected - result);
+      return;
+    end
     if ((result & mask) != (expected & mask))
       fail($sformatf("register %h reads %h, expected %h", address, result, expected));
   endtask
@@ -1891,14 +1897,21 @@
     if (error_flag) fail($sformatf("read of register %h set the error bit", address));
   endtask
 
-  // On a quiet link CRC_ERROR_COUNT has moved by exactly the number of packets
-  // sent with a CRC mismatch since the last look.
+  // On a quiet link CRC_ERROR_COUNT has moved by the number of packets sent
+  // with a CRC mismatch since the last look. A packet judged at the edge where
+  // a write of bit 0 lands is not counted, so where the model could not tell
+  // whether a beat was judged there, the count may fall short by that beat's
+  // mismatches.
   task automatic check_crc_count(string phase, bit baseline = 1'b0);
     logic [31:0] value;
+    int unsigned deficit;
     ring_read(CRC_ERROR_COUNT, value);
-    if (!baseline && value - crc_count_read != crc_injected - crc_count_sent)
-      fail($sformatf("%s: CRC_ERROR_COUNT moved by %0d for %0d packets with a CRC mismatch", phase,
-                     value - crc_count_read, crc_injected - crc_count_sent));
+    deficit = (crc_injected - crc_count_sent) - (value - crc_count_read);
+    if (!baseline && deficit > link.crc_unsure)
+      fail($sformatf("%s: CRC_ERROR_COUNT moved by %0d for %0d packets with a CRC mismatch, %0d of them unsure",
+                     phase, value - crc_count_read, crc_injected - crc_count_sent, link.crc_unsure));
+    else if (!baseline && deficit > 0)
+      link.settle_crc_count(deficit);
     crc_count_read = value;
     crc_count_sent = crc_injected;
   endtask
@@ -2002,6 +2015,80 @@
     check_registers();
   endtask
 
+  // Every beat ends two replays of 16 bytes with a CRC mismatch, from well
+  // before a write of bit 0 to well after it, so one beat is judged at the edge
+  // where the write lands. That beat is acked as a replay and not counted, and
+  // the others are counted. The model follows the acks and naks, but cannot
+  // tell the edge's ack from its neighbour's, so the count is checked here.
+  task automatic crc_write_stream(bit value);
+    int          beat_mismatches [int];
+    int          source_first;
+    int          sent_before;
+    int          deficit;
+    bit          found;
+    bit          streaming;
+    bit          previous;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    string       phase;
+
+    phase = $sformatf("LNK_CTRL written to %0d under a stream of mismatches", value);
+    previous = link.crc_enable;
+    set_traffic(1, 1, 1, 0, 0, 0, 0, 0);
+    quiet_start(0);
+    ring_read(CRC_ERROR_COUNT, count_before);
+    crc_victims.delete();
+    sent_before = crc_injected;
+    source_first = tx_sources + 1;
+    inject(INJ_ALIGN, 0);
+    streaming = 1'b1;
+    fork
+      while (streaming) begin
+        if (inject_q.size() < 4) begin
+          inject(INJ_STRAY, INJ_CRC);
+          inject(INJ_STRAY, INJ_CRC);
+        end
+        @(negedge clk_lnk);
+      end
+      begin
+        wait_cycles(40);
+        ring_write(LNK_CTRL, value, 1'b0);
+        wait_cycles(40);
+        streaming = 1'b0;
+      end
+    join
+    wait_injects();
+    wait_cycles(40);
+    drain();
+
+    // mismatches per beat of the stream
+    foreach (mismatch_beat[source]) begin
+      if (source >= source_first) begin
+        if (!beat_mismatches.exists(mismatch_beat[source])) beat_mismatches[mismatch_beat[source]] = 0;
+        beat_mismatches[mismatch_beat[source]]++;
+      end
+    end
+
+    ring_read(CRC_ERROR_COUNT, count_after);
+    deficit = (crc_injected - sent_before) - int'(count_after - count_before);
+    found = 1'b0;
+    foreach (beat_mismatches[beat]) begin
+      if (beat >= link.check_first && beat <= link.check_last && beat_mismatches[beat] == deficit) found = 1'b1;
+    end
+    if (deficit <= 0 || !found)
+      fail($sformatf("%s: CRC_ERROR_COUNT moved by %0d for %0d packets with a mismatch, short by %0d, not by the mismatches of one beat that ended while the write landed",
+                     phase, count_after - count_before, crc_injected - sent_before, deficit));
+    else if (deficit > link.crc_unsure)
+      fail($sformatf("%s: CRC_ERROR_COUNT short by %0d where the acks and naks allow %0d", phase, deficit,
+                     link.crc_unsure));
+    else
+      link.settle_crc_count(deficit);
+    $display("%s (%0d to %0d): %0d mismatches in %0d beats, CRC_ERROR_COUNT +%0d", phase, previous, value,
+             crc_injected - sent_before, beat_mismatches.size(), count_after - count_before);
+    crc_count_read = count_after;
+    crc_count_sent = crc_injected;
+  endtask
+
   task automatic run_crc_count();
     inject_kind_t kinds[$];
     logic [31:0] naks_before;
@@ -2103,6 +2190,10 @@
     check_crc_count("LNK_CTRL written under traffic");
     check_registers();
 
+    // LNK_CTRL written, on and back off, while every beat ends in replays with
+    // a mismatch
+    for (int value = 1; value >= 0; value--) crc_write_stream(value[0]);
+
     // CRC_ERROR_COUNT written while back-to-back packets, each with a
     // mismatch, are counted. It counts on from the written value, and an event
     // in the cycle of the write is not counted.
diff -ruN a/tb/unit/rpe_eco1_edges_tb.sv b/tb/unit/rpe_eco1_edges_tb.sv
--- a/tb/unit/rpe_eco1_edges_tb.sv
+++ b/tb/unit/rpe_eco1_edges_tb.sv
@@ -165,6 +165,7 @@
   bit          model_on = 1'b0;
   int          ring_latency = 3;
   logic        expect_enable = 1'b1;
+  logic        enable_before = 1'b1;
   logic [31:0] expect_count [COUNTERS];
   int          expect_add [HORIZON][COUNTERS];
   logic [SLOTS-1:0] expect_ev_accept [HORIZON];
@@ -196,7 +197,8 @@
     end
   endtask
 
-  // Judge a beat by the rule, with bit 0 as the register holds it from this edge.
+  // Judge a beat by the rule, with bit 0 as the register holds it from this edge
+  // and as it held it in the cycle before.
   task automatic judge_beat(int now);
     logic [SLOTS-1:0] accept_mask;
     logic [SLOTS-1:0] crc_mask;
@@ -220,8 +222,8 @@
           frame_mask[k] = 1'b1;
           bad = 1'b1;
         end else begin
-          crc_mask[k] = packet.mismatch;
-          bad = packet.mismatch && expect_enable;
+          crc_mask[k] = packet.mismatch && (enable_before == expect_enable);
+          bad = packet.mismatch && enable_before && expect_enable;
         end
         behind = expect_seq_number - packet.seq;
         if (bad) begin
@@ -271,6 +273,7 @@
     end
 
     // a ring write loaded at this edge replaces the count of this edge
+    enable_before = expect_enable;
     if (edge_index == load_edge && load_index == 0) begin
       expect_enable = load_data[0];
     end
@@ -460,7 +463,7 @@
   endfunction
 
   // 1 and 2: a LNK_CTRL write whose new value arrives at edge M
-  task automatic enable_write_case(int number, logic from_value, int offset);
+  task automatic enable_write_case(int number, logic from_value, int offset, int mismatches);
     packet_t [SLOTS-1:0] packets;
     int          start;
     int          verdict_edge;
@@ -470,6 +473,7 @@
     logic [31:0] accept_before;
     logic [31:0] crc_before;
     logic        bad;
+    logic        counted;
     int          accept_seen;
     int          crc_seen;
     int          nak_seen;
@@ -484,7 +488,9 @@
     verdict_edge  = start + ring_latency + 3;
     arrive_edge   = verdict_edge - offset;
     packets       = '0;
-    packets[0]    = make_packet(expect_seq_number, 1'b1, 1'b0);
+    for (int k = 0; k < mismatches; k++) begin
+      packets[k] = make_packet(expect_seq_number + 12'(k), 1'b1, 1'b0);
+    end
     run(arrive_edge - ring_latency, 0, 32'(!from_value), verdict_edge, packets, verdict_edge + 8);
 
     if (crc_check_en !== !from_value) begin
@@ -495,17 +501,21 @@
     crc_seen    = int'(u_regs.lnk_count[CRC_ERROR_COUNT] - crc_before);
     nak_seen    = nak_messages - naks_before;
 
-    // the packet sees the new value from edge M on
-    bad = (offset >= 0) ? !from_value : from_value;
-    check("accepted", 32'(accept_seen), 32'(!bad));
+    // The checker sees the new value from edge M on and its copy of the enable
+    // from M+1 on. A verdict loaded at M sees both values, so its packets are
+    // accepted and not counted.
+    bad     = (offset > 0) ? !from_value : ((offset < 0) ? from_value : 1'b0);
+    counted = (offset != 0);
+    check("accepted", 32'(accept_seen), bad ? 32'd0 : 32'(mismatches));
     check("nak'd", 32'(nak_seen), 32'(bad));
-    check("CRC_ERROR_COUNT step", 32'(crc_seen), 32'd1);
+    check("CRC_ERROR_COUNT step", 32'(crc_seen), counted ? 32'(mismatches) : 32'd0);
 
     clear_nak();
     idle(2);
-    $display("case %0d  LNK_CTRL %0d->%0d arrives at M, verdict at M%s: accept %0d nak %0d CRC_ERROR_COUNT +%0d (expected accept %0d nak %0d +1)  %s",
-             number, from_value, !from_value, offset_text(offset), accept_seen, nak_seen, crc_seen,
-             !bad, bad, verdict_text(errors == errors_before));
+    $display("case %0d  LNK_CTRL %0d->%0d arrives at M, verdict at M%s, mismatches in %0d slot%s: accept %0d nak %0d CRC_ERROR_COUNT +%0d (expected accept %0d nak %0d +%0d)  %s",
+             number, from_value, !from_value, offset_text(offset), mismatches, plural(mismatches), accept_seen,
+             nak_seen, crc_seen, bad ? 0 : mismatches, bad, counted ? mismatches : 0,
+             verdict_text(errors == errors_before));
   endtask
 
   // 3: a CRC_ERROR_COUNT write loaded at edge n+offset
@@ -714,11 +724,13 @@
              ring_latency, verdict_text(errors == errors_before));
 
     for (int offset = -2; offset <= 2; offset++) begin
-      enable_write_case(1, 1'b0, offset);
+      enable_write_case(1, 1'b0, offset, 1);
     end
+    enable_write_case(1, 1'b0, 0, 3);
     for (int offset = -2; offset <= 2; offset++) begin
-      enable_write_case(2, 1'b1, offset);
+      enable_write_case(2, 1'b1, offset, 1);
     end
+    enable_write_case(2, 1'b1, 0, 3);
 
     for (int enable = 1; enable >= 0; enable--) begin
       for (int mismatches = 1; mismatches <= 3; mismatches += 2) begin
