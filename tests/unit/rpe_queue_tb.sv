`timescale 1ps/1ps
// Unit testbench of the queues and both dispatchers
module rpe_queue_tb;

  import rpe_pkg::*;

  // clocks
  logic clk_lnk = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_fab = 1'b0;
  int   lnk_count = 0;

  always begin
    #500;
    clk_lnk = 1'b1;
    clk_mem = (lnk_count % 2) == 0;
    clk_fab = (lnk_count % 4) < 2;
    lnk_count++;
    #500;
    clk_lnk = 1'b0;
  end

  // design
  logic             mem_rst = 1'b1;
  logic             fab_rst = 1'b1;
  logic [3:0]       hq_wen = '0;
  logic [63:0]      hq_wdata = '0;
  logic             hq3_word = 1'b0;
  logic             hq3_last = 1'b0;
  logic [2:0]       dq_wen = '0;
  logic [511:0]     dq_wdata = '0;
  logic [2:0]       mem_chan_en = 3'b111;
  logic             fab_en = 1'b1;
  logic [2:0]       dram_ready = '0;
  logic             fab_ready = 1'b0;

  logic [2:0][6:0]  hq_wptr;
  logic [2:0]       hq_ren;
  logic [2:0][5:0]  hq_raddr;
  logic [2:0][63:0] hq_rdata;
  logic [5:0]       hq3_wptr;
  logic             hq3_ren;
  logic [5:0]       hq3_raddr;
  logic [63:0]      hq3_rdata;
  logic             dq_ren;
  logic [6:0]       dq_raddr;
  logic [511:0]     dq_rdata;

  logic [2:0]       dram_valid;
  logic [63:0]      dram_hdr;
  logic [511:0]     dram_data;
  logic             fab_valid;
  logic             fab_last;
  logic [63:0]      fab_data;
  logic [2:0]       hq_free;
  logic [2:0]       dq_free;
  logic             hq3_free;
  logic [2:0][6:0]  hq_used;
  logic [2:0][5:0]  dq_used;
  logic [5:0]       hq3_used;
  logic [2:0]       ev_dram_sent;
  logic             ev_fab_sent;

  rpe_hdrq u_hdrq (
    .clk_mem   (clk_mem),
    .clk_fab   (clk_fab),
    .mem_rst   (mem_rst),
    .fab_rst   (fab_rst),
    .hq_wen    (hq_wen),
    .hq_wdata  (hq_wdata),
    .hq3_word  (hq3_word),
    .hq3_last  (hq3_last),
    .hq_wptr   (hq_wptr),
    .hq_ren    (hq_ren),
    .hq_raddr  (hq_raddr),
    .hq_rdata  (hq_rdata),
    .hq3_wptr  (hq3_wptr),
    .hq3_ren   (hq3_ren),
    .hq3_raddr (hq3_raddr),
    .hq3_rdata (hq3_rdata)
  );

  rpe_dataq u_dataq (
    .clk_mem  (clk_mem),
    .mem_rst  (mem_rst),
    .dq_wen   (dq_wen),
    .dq_wdata (dq_wdata),
    .dq_ren   (dq_ren),
    .dq_raddr (dq_raddr),
    .dq_rdata (dq_rdata)
  );

  rpe_memdisp u_memdisp (
    .clk_mem      (clk_mem),
    .mem_rst      (mem_rst),
    .hq_wen       (hq_wen[2:0]),
    .dq_wen       (dq_wen),
    .hq_wptr      (hq_wptr),
    .hq_ren       (hq_ren),
    .hq_raddr     (hq_raddr),
    .hq_rdata     (hq_rdata),
    .dq_ren       (dq_ren),
    .dq_raddr     (dq_raddr),
    .dq_rdata     (dq_rdata),
    .mem_chan_en  (mem_chan_en),
    .dram_ready   (dram_ready),
    .dram_valid   (dram_valid),
    .dram_hdr     (dram_hdr),
    .dram_data    (dram_data),
    .hq_free      (hq_free),
    .dq_free      (dq_free),
    .hq_used      (hq_used),
    .dq_used      (dq_used),
    .ev_dram_sent (ev_dram_sent)
  );

  rpe_fabdisp u_fabdisp (
    .clk_fab     (clk_fab),
    .fab_rst     (fab_rst),
    .hq3_wptr    (hq3_wptr),
    .hq3_ren     (hq3_ren),
    .hq3_raddr   (hq3_raddr),
    .hq3_rdata   (hq3_rdata),
    .fab_en      (fab_en),
    .fab_ready   (fab_ready),
    .fab_valid   (fab_valid),
    .fab_last    (fab_last),
    .fab_data    (fab_data),
    .hq3_free    (hq3_free),
    .hq3_used    (hq3_used),
    .ev_fab_sent (ev_fab_sent)
  );

  // reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // stimulus settings, changed between phases at clk_mem falling edges
  typedef enum int {READY_OFF, READY_ON, READY_HOLD, READY_WILD} ready_mode_t;

  logic [3:0]  write_mask = '0;
  int          write_rate = 0;
  ready_mode_t ready_mode = READY_OFF;
  logic [2:0]  ready_stuck_low = '0;
  int          fab_ready_rate = 0;
  bit          enables_random = 0;
  bit          resets_random = 0;
  bit          round_check = 0;
  int          mem_rst_hold = 4;
  int          fab_rst_hold = 2;

  // reference state
  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          first;
  } fab_word_t;

  // Per-channel expectations are rings with counters, not arrays of queues,
  // because Verilator 5.046 empties a queue element popped under a loop index.
  logic [63:0]  expect_hdr[3][256];
  logic [511:0] expect_line[3][256];
  int           expect_head[3] = '{0, 0, 0};
  int           expect_tail[3] = '{0, 0, 0};
  fab_word_t    expect_fab[$];

  function automatic int queued(int channel);
    return expect_tail[channel] - expect_head[channel];
  endfunction

  localparam int HDR_TOKENS[4] = '{64, 64, 64, 32};
  localparam int DAT_TOKENS[3] = '{DQ_SIZE0, DQ_SIZE1, DQ_SIZE2};

  int hdr_tokens[4] = '{64, 64, 64, 32};
  int dat_tokens[3] = '{DQ_SIZE0, DQ_SIZE1, DQ_SIZE2};
  int hdr_model[3] = '{0, 0, 0};
  int dat_model[3] = '{0, 0, 0};
  int rec_written = 0;
  int rec_written_seen = 0;
  int rec_freed = 0;

  bit          ch3_open = 0;
  logic [63:0] ch3_header;
  logic [63:0] ch3_payload;
  logic [3:0]  force_mask = '0;

  logic [2:0]  ready_before = '0;
  logic [2:0]  enable_before = '0;
  bit          fab_enable_before = 0;
  bit          fab_held = 0;
  bit          fab_open = 0;
  logic [63:0] fab_held_data;
  bit          fab_held_last;

  // measurements
  int mem_cycle = 0;
  int fab_cycle = 0;
  int sent[3] = '{0, 0, 0};
  int dram_count = 0;
  int dram_first = -1;
  int dram_last = -1;
  int fab_count = 0;
  int fab_first = -1;
  int fab_last_cycle = -1;
  int round_prev = -1;
  int round_time = -1;
  int serial = 0;
  int withdrawn = 0;
  int mem_resets = 0;
  int fab_resets = 0;
  int fab_stalls = 0;

  always @(posedge clk_mem) begin
    bit        fab_edge;
    bit        round_full;
    bit        mem_rst_next;
    bit        fab_rst_next;
    logic [2:0] ready_next;
    int        candidates[$];
    int        chan;
    int        len;
    logic [63:0]  header;
    logic [511:0] line;

    fab_edge = clk_fab;
    mem_cycle++;
    candidates.delete();

    // Rotation is strict only while every channel has packets beyond the two in
    // the stage and port registers.
    round_full = queued(0) >= 3 && queued(1) >= 3 && queued(2) >= 3;

    // DRAM port
    if (!$onehot0(dram_valid)) begin
      fail($sformatf("dram_valid %b has more than one bit", dram_valid));
    end
    if (dram_valid == '0 && (dram_hdr != '0 || dram_data != '0)) begin
      fail("dram_hdr or dram_data not zero without valid");
    end
    for (int c = 0; c < 3; c++) begin
      if (dram_valid[c]) begin
        if (!ready_before[c]) begin
          fail($sformatf("channel %0d offered without ready in the previous cycle", c));
        end
        if (!enable_before[c]) begin
          fail($sformatf("channel %0d offered while disabled", c));
        end
        if (queued(c) == 0) begin
          fail($sformatf("channel %0d offered with nothing queued", c));
        end else if (dram_hdr != expect_hdr[c][expect_head[c] % 256]
                     || dram_data != expect_line[c][expect_head[c] % 256]) begin
          fail($sformatf("channel %0d offers %h, expected %h", c, dram_hdr, expect_hdr[c][expect_head[c] % 256]));
        end
        if (!dram_ready[c]) begin
          withdrawn++;
        end
        if (dram_ready[c] && queued(c) != 0) begin
          expect_head[c]++;
          sent[c]++;
          dram_count++;
          if (dram_first < 0) begin
            dram_first = mem_cycle;
          end
          dram_last = mem_cycle;
          if (round_check) begin
            if (round_prev >= 0 && round_full && (c != (round_prev + 1) % 3 || mem_cycle != round_time + 1)) begin
              fail($sformatf("round robin sent %0d after %0d at cycle %0d", c, round_prev, mem_cycle));
            end
            round_prev = c;
            round_time = mem_cycle;
          end
        end
      end
    end
    if (ev_dram_sent != hq_free) begin
      fail("ev_dram_sent differs from hq_free");
    end
    ready_before  = dram_ready;
    enable_before = mem_chan_en;

    // entries in use and tokens, memory channels
    for (int c = 0; c < 3; c++) begin
      hdr_model[c] -= hq_free[c];
      dat_model[c] -= dq_free[c];
      if (int'(hq_used[c]) != hdr_model[c]) begin
        fail($sformatf("hq_used[%0d] is %0d, expected %0d", c, hq_used[c], hdr_model[c]));
      end
      if (int'(dq_used[c]) != dat_model[c]) begin
        fail($sformatf("dq_used[%0d] is %0d, expected %0d", c, dq_used[c], dat_model[c]));
      end
      hdr_tokens[c] += hq_free[c];
      dat_tokens[c] += dq_free[c];
      if (hdr_tokens[c] > HDR_TOKENS[c] || dat_tokens[c] > DAT_TOKENS[c]) begin
        fail($sformatf("channel %0d returned more tokens than it holds", c));
      end
      if (dq_free[c] && !hq_free[c]) begin
        fail("dq_free without hq_free");
      end
      if (mem_rst) begin
        hdr_model[c] = 0;
        dat_model[c] = 0;
        hdr_tokens[c] = HDR_TOKENS[c];
        dat_tokens[c] = DAT_TOKENS[c];
        expect_head[c] = expect_tail[c];
      end else begin
        hdr_model[c] += hq_wen[c];
        dat_model[c] += dq_wen[c];
      end
    end

    // fabric port
    if (fab_edge) begin
      fab_cycle++;
      if (!fab_rst) begin
        if (!fab_valid && (fab_data != '0 || fab_last)) begin
          fail("fab_data or fab_last not zero without valid");
        end
        if (fab_held && (!fab_valid || fab_data != fab_held_data || fab_last != fab_held_last)) begin
          fail("fabric word changed before fab_ready");
        end
        if (fab_open && !fab_valid) begin
          fail("payload word did not follow its header");
        end
        if (fab_valid) begin
          if (expect_fab.size() == 0) begin
            fail("fabric word with nothing queued");
          end else begin
            if (fab_data != expect_fab[0].data || fab_last != expect_fab[0].last) begin
              fail($sformatf("fabric word %h last %b, expected %h last %b",
                             fab_data, fab_last, expect_fab[0].data, expect_fab[0].last));
            end
            if (fab_held) begin
              fab_stalls++;
            end
            if (!fab_held && expect_fab[0].first && !fab_enable_before) begin
              fail("record started while fab_en was low");
            end
            if (fab_ready) begin
              void'(expect_fab.pop_front());
              fab_count++;
              if (fab_first < 0) begin
                fab_first = fab_cycle;
              end
              fab_last_cycle = fab_cycle;
            end
          end
        end
        if (ev_fab_sent != hq3_free) begin
          fail("ev_fab_sent differs from hq3_free");
        end
      end
      fab_open      = fab_valid && fab_ready && !fab_last && !fab_rst;
      fab_held      = fab_valid && !fab_ready && !fab_rst;
      fab_held_data = fab_data;
      fab_held_last = fab_last;
      fab_enable_before = fab_en;

      // hq3_used follows the record pointers of the previous clk_fab edge
      rec_freed += hq3_free;
      hdr_tokens[3] += hq3_free;
      if (int'(hq3_used) != rec_written_seen - rec_freed) begin
        fail($sformatf("hq3_used is %0d, expected %0d", hq3_used, rec_written_seen - rec_freed));
      end
      if (hdr_tokens[3] > HDR_TOKENS[3]) begin
        fail("channel 3 returned more tokens than it holds");
      end
      if (fab_rst) begin
        rec_written_seen = 0;
        rec_freed = 0;
        hdr_tokens[3] = HDR_TOKENS[3];
        expect_fab.delete();
      end else begin
        rec_written_seen = rec_written;
      end
    end

    if (fab_rst) begin
      rec_written = 0;
    end else begin
      rec_written += hq_wen[3] && hq3_last;
    end

    // resets
    mem_rst_next = mem_rst_hold > 0;
    if (mem_rst_hold > 0) begin
      mem_rst_hold--;
    end
    if (!mem_rst && mem_rst_next) begin
      mem_resets++;
    end
    if (mem_rst && !mem_rst_next) begin
      force_mask[2:0] = 3'b111;
    end
    mem_rst <= mem_rst_next;

    fab_rst_next = fab_rst;
    if (fab_edge) begin
      fab_rst_next = fab_rst_hold > 0;
      if (fab_rst_hold > 0) begin
        fab_rst_hold--;
      end
      if (!fab_rst && fab_rst_next) begin
        fab_resets++;
      end
      if (fab_rst && !fab_rst_next) begin
        force_mask[3] = 1'b1;
      end
      fab_rst <= fab_rst_next;
    end

    if (resets_random) begin
      if (mem_rst_hold == 0 && $urandom_range(999) < 2) begin
        mem_rst_hold = $urandom_range(6, 2);
      end
      if (fab_edge && fab_rst_hold == 0 && $urandom_range(999) < 4) begin
        fab_rst_hold = $urandom_range(3, 1);
      end
    end

    // DRAM controller
    for (int c = 0; c < 3; c++) begin
      case (ready_mode)
        READY_ON:   ready_next[c] = 1'b1;
        READY_HOLD: ready_next[c] = (dram_ready[c] && !dram_valid[c]) || $urandom_range(99) < 40;
        READY_WILD: ready_next[c] = $urandom_range(99) < 50;
        default:    ready_next[c] = 1'b0;
      endcase
    end
    dram_ready <= ready_next & ~ready_stuck_low;

    // fabric
    if (fab_edge) begin
      fab_ready <= $urandom_range(99) < fab_ready_rate;
      if (enables_random && $urandom_range(99) < 3) begin
        fab_en <= !fab_en;
      end
    end
    if (enables_random && $urandom_range(99) < 2) begin
      mem_chan_en[$urandom_range(2)] <= 1'($urandom_range(1));
    end

    // queue writes, as the link side would make them
    hq_wen   <= '0;
    dq_wen   <= '0;
    hq3_word <= 1'b0;
    hq3_last <= 1'b0;

    if (ch3_open) begin
      ch3_open = 0;
      if (!fab_rst_next) begin
        hq_wen   <= 4'b1000;
        hq_wdata <= ch3_payload;
        hq3_word <= 1'b1;
        hq3_last <= 1'b1;
        expect_fab.push_back('{ch3_header, 1'b0, 1'b1});
        expect_fab.push_back('{ch3_payload, 1'b1, 1'b0});
      end
    end else if ((force_mask & write_mask) != '0 || $urandom_range(99) < write_rate) begin
      // after a reset ends, write in the first cycle that its queues accept
      for (int c = 0; c < 3; c++) begin
        if (write_mask[c] && !mem_rst_next && hdr_tokens[c] > 0) begin
          candidates.push_back(c);
        end
      end
      if (write_mask[3] && !fab_rst_next && hdr_tokens[3] > 0) begin
        candidates.push_back(3);
      end
      if ((force_mask & write_mask) != '0) begin
        candidates = candidates.find(x) with (force_mask[x]);
      end
      force_mask = '0;
      if (candidates.size() > 0) begin
        chan = candidates[$urandom_range(candidates.size() - 1)];
        header = {$urandom, $urandom};
        header[63:48] = 16'(serial);
        serial++;
        if (chan == 3) begin
          len = $urandom_range(1);
        end else if (dat_tokens[chan] > 0) begin
          len = $urandom_range(8);
        end else begin
          len = 0;
        end
        header[27:24] = 4'(len);
        line = '0;
        for (int s = 0; s < len; s++) begin
          line[64*s +: 64] = {$urandom, $urandom};
        end
        hdr_tokens[chan]--;
        hq_wen[chan] <= 1'b1;
        hq_wdata     <= header;
        if (chan < 3) begin
          if (len > 0) begin
            dat_tokens[chan]--;
            dq_wen[chan] <= 1'b1;
            dq_wdata     <= line;
          end
          expect_hdr[chan][expect_tail[chan] % 256]  = header;
          expect_line[chan][expect_tail[chan] % 256] = line;
          expect_tail[chan]++;
        end else begin
          hq3_word <= 1'b0;
          hq3_last <= len == 0;
          if (len == 0) begin
            expect_fab.push_back('{header, 1'b1, 1'b1});
          end else begin
            ch3_open    = 1;
            ch3_header  = header;
            ch3_payload = line[63:0];
          end
        end
      end
    end
  end

  // phases
  task automatic settle(int cycles);
    repeat (cycles) @(negedge clk_mem);
  endtask

  task automatic clear_counts();
    dram_count = 0;
    dram_first = -1;
    dram_last = -1;
    fab_count = 0;
    fab_first = -1;
    fab_last_cycle = -1;
  endtask

  task automatic wait_empty(int channel, int limit);
    for (int i = 0; i < limit; i++) begin
      if (channel < 3 && queued(channel) == 0) begin
        return;
      end
      if (channel == 3 && expect_fab.size() == 0) begin
        return;
      end
      @(negedge clk_mem);
    end
    fail($sformatf("channel %0d did not drain", channel));
  endtask

  int sent_before[3];
  int filled;

  initial begin
    settle(10);
    fab_ready_rate = 100;

    // one channel, ready always high: one packet a cycle
    write_mask = 4'b0001;
    write_rate = 100;
    settle(80);
    write_rate = 0;
    settle(4);
    filled = queued(0);
    clear_counts();
    ready_mode = READY_ON;
    wait_empty(0, 200);
    settle(4);
    $display("single channel: %0d packets in %0d cycles", dram_count, dram_last - dram_first + 1);
    if (dram_count != filled || dram_last - dram_first + 1 != dram_count) begin
      fail("single channel did not send one packet a cycle");
    end

    // three backlogged channels: strict rotation, one packet a cycle
    ready_mode = READY_OFF;
    write_mask = 4'b0111;
    write_rate = 100;
    settle(60);
    write_rate = 0;
    settle(4);
    filled = queued(0) + queued(1) + queued(2);
    clear_counts();
    round_check = 1;
    ready_mode = READY_ON;
    settle(120);
    round_check = 0;
    $display("three channels: %0d packets in %0d cycles", dram_count, dram_last - dram_first + 1);
    if (dram_count != filled) begin
      fail("three channels did not drain");
    end

    // channel 0 stalled: channels 1 and 2 keep flowing
    sent_before = sent;
    ready_mode = READY_HOLD;
    ready_stuck_low = 3'b001;
    write_rate = 70;
    settle(800);
    $display("stalled channel 0: sent %0d, %0d, %0d", sent[0] - sent_before[0], sent[1] - sent_before[1], sent[2] - sent_before[2]);
    if (sent[0] != sent_before[0] || sent[1] - sent_before[1] < 100 || sent[2] - sent_before[2] < 100) begin
      fail("a stalled channel blocked the others");
    end
    ready_stuck_low = 3'b000;

    // management records, fabric ready: one word a cycle
    write_mask = 4'b1000;
    write_rate = 100;
    fab_ready_rate = 0;
    ready_mode = READY_ON;
    settle(100);
    write_rate = 0;
    settle(4);
    filled = expect_fab.size();
    clear_counts();
    fab_ready_rate = 100;
    wait_empty(3, 400);
    settle(8);
    $display("fabric: %0d words in %0d cycles", fab_count, fab_last_cycle - fab_first + 1);
    if (fab_count != filled || fab_last_cycle - fab_first + 1 != fab_count) begin
      fail("fabric did not send one word a cycle");
    end

    // random traffic, controller following its rules, enables and resets
    write_mask = 4'b1111;
    write_rate = 60;
    ready_mode = READY_HOLD;
    fab_ready_rate = 60;
    enables_random = 1;
    resets_random = 1;
    settle(5000);

    // ready falling early: offers are withdrawn
    ready_mode = READY_WILD;
    settle(4000);

    // drain
    resets_random = 0;
    enables_random = 0;
    write_rate = 0;
    settle(20);
    mem_chan_en = 3'b111;
    fab_en = 1'b1;
    ready_mode = READY_ON;
    fab_ready_rate = 100;
    settle(300);
    for (int c = 0; c < 3; c++) begin
      if (queued(c) != 0 || hq_used[c] != 0 || dq_used[c] != 0) begin
        fail($sformatf("channel %0d not empty at the end", c));
      end
      if (hdr_tokens[c] != HDR_TOKENS[c] || dat_tokens[c] != DAT_TOKENS[c]) begin
        fail($sformatf("channel %0d token balance %0d/%0d", c, hdr_tokens[c], dat_tokens[c]));
      end
    end
    if (expect_fab.size() != 0 || hq3_used != 0 || hdr_tokens[3] != HDR_TOKENS[3]) begin
      fail("channel 3 not empty at the end");
    end
    $display("sent on the DRAM port: %0d, %0d, %0d", sent[0], sent[1], sent[2]);
    $display("offers withdrawn %0d, fabric stalls %0d, resets %0d clk_mem and %0d clk_fab",
             withdrawn, fab_stalls, mem_resets, fab_resets);
    if (withdrawn == 0 || fab_stalls == 0 || mem_resets < 2 || fab_resets < 2) begin
      fail("random phases did not reach withdrawals, stalls and resets");
    end

    if (errors != 0) begin
      $error("rpe_queue_tb FAILED with %0d errors", errors);
    end else begin
      $display("rpe_queue_tb PASSED");
    end
    $finish;
  end

endmodule
