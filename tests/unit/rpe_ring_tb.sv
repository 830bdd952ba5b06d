// Unit testbench of the register ring node and the registers
`timescale 1ps / 1ps

module rpe_ring_tb;

  localparam int SLOTS = 3;

  // clocks: clk_lnk 1 ns, clk_mem 2 ns, clk_fab 4 ns, edges aligned; clk_ring
  // slightly off 5 ns with a random start, so its phase drifts
  logic clk_lnk = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_ring = 1'b0;
  int   seed;
  int   ring_half;

  always #500 clk_lnk = ~clk_lnk;
  always #1000 clk_mem = ~clk_mem;
  always #2000 clk_fab = ~clk_fab;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_half = 2497 + $urandom_range(0, 12);
    #($urandom_range(0, 4999));
    forever begin
      #(ring_half) clk_ring = ~clk_ring;
    end
  end

  // resets
  logic rst_lnk_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic lnk_rst;
  logic mem_rst;
  logic fab_rst;
  logic ring_rst;

  rpe_rst_sync u_rst_lnk  (.clk(clk_lnk),  .rst_in_n(rst_lnk_n),  .test_mode(1'b0), .rst_out(lnk_rst));
  rpe_rst_sync u_rst_mem  (.clk(clk_mem),  .rst_in_n(rst_mem_n),  .test_mode(1'b0), .rst_out(mem_rst));
  rpe_rst_sync u_rst_fab  (.clk(clk_fab),  .rst_in_n(rst_fab_n),  .test_mode(1'b0), .rst_out(fab_rst));
  rpe_rst_sync u_rst_ring (.clk(clk_ring), .rst_in_n(rst_ring_n), .test_mode(1'b0), .rst_out(ring_rst));

  // design under test
  logic             ring_in_valid = 1'b0;
  logic [31:0]      ring_in_data = '0;
  logic             ring_out_valid;
  logic [31:0]      ring_out_data;
  logic [2:0]       req_toggle;
  logic [2:0]       req_write;
  logic [3:0]       req_index;
  logic [31:0]      req_wdata;
  logic [2:0]       ack_toggle;
  logic [2:0]       resp_error;
  logic [2:0][31:0] resp_data;

  logic [SLOTS-1:0] ev_accept = '0;
  logic [SLOTS-1:0] ev_crc_err = '0;
  logic [SLOTS-1:0] ev_frame_err = '0;
  logic [SLOTS-1:0] ev_seq_ahead = '0;
  logic [SLOTS-1:0] ev_dup = '0;
  logic [SLOTS-1:0] ev_drop = '0;
  logic             ev_nak = 1'b0;
  logic [11:0]      lnk_expected_seq = 12'h5a5;
  logic             lnk_nak_pending = 1'b1;
  logic             lnk_crc_check_en;
  logic [2:0]       ev_dram_sent = '0;
  logic [2:0]       mem_chan_en;
  logic             ev_fab_sent = 1'b0;
  logic             fab_en;

  rpe_ring u_ring (
    .clk_ring       (clk_ring),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .domain_rst     ({fab_rst, mem_rst, lnk_rst}),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_index      (req_index),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .resp_error     (resp_error),
    .resp_data      (resp_data)
  );

  rpe_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk_lnk          (clk_lnk),
    .clk_mem          (clk_mem),
    .clk_fab          (clk_fab),
    .lnk_rst          (lnk_rst),
    .mem_rst          (mem_rst),
    .fab_rst          (fab_rst),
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
    .lnk_expected_seq (lnk_expected_seq),
    .lnk_nak_pending  (lnk_nak_pending),
    .lnk_crc_check_en (lnk_crc_check_en),
    .ev_dram_sent     (ev_dram_sent),
    .mem_chan_en      (mem_chan_en),
    .ev_fab_sent      (ev_fab_sent),
    .fab_en           (fab_en)
  );

  // register map
  localparam logic [7:0] LNK_CTRL     = 8'h00;
  localparam logic [7:0] LNK_STATUS   = 8'h01;
  localparam logic [7:0] ACCEPT_COUNT = 8'h02;
  localparam logic [7:0] NAK_COUNT    = 8'h08;
  localparam logic [7:0] MEM_CTRL     = 8'h40;
  localparam logic [7:0] DRAM_SENT0   = 8'h41;
  localparam logic [7:0] FAB_CTRL     = 8'h80;
  localparam logic [7:0] FAB_SENT     = 8'h81;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // ring words as the neighbours see them, with the clk_ring edge number
  typedef struct {
    logic [31:0] data;
    int          cycle;
  } word_t;

  word_t in_log[$];
  word_t out_log[$];
  int    cycle = 0;
  int    first_cycle_words = 0;
  logic  ring_rst_was = 1'b1;

  // The node's state is arbitrary until its reset has acted once, which
  // matters when the simulation starts from random values.
  logic  ring_rst_seen = 1'b0;

  always @(posedge clk_ring) begin
    cycle <= cycle + 1;
    ring_rst_was <= ring_rst;
    if (ring_rst === 1'b1) begin
      ring_rst_seen <= 1'b1;
    end
    if (ring_in_valid && !ring_rst && ring_rst_was) begin
      first_cycle_words++;
    end
    if (ring_in_valid && !ring_rst) begin
      in_log.push_back('{ring_in_data, cycle});
    end
    if (ring_out_valid && ring_rst_seen) begin
      out_log.push_back('{ring_out_data, cycle});
    end
    if (ring_rst && ring_rst_was && ring_out_valid) begin
      fail("ring_out_valid high in ring reset");
    end
  end

  // node internals
  // The hold register fills only while an answer's data word goes out and
  // drains at the next word that is not passed on, before any new access.
  a_hold_only_when_idle : assert property (@(posedge clk_ring) disable iff (!ring_rst_seen || ring_rst !== 1'b0)
    !u_ring.hold_valid || u_ring.state == u_ring.IDLE);

  a_data_follows_command : assert property (@(posedge clk_ring) disable iff (!ring_rst_seen || ring_rst !== 1'b0)
    u_ring.state != u_ring.DATA || u_ring.expect_data);

  function automatic logic [31:0] command(input logic write, input logic done, input logic [4:0] hops,
                                          input logic [7:0] address);
    logic [15:0] reserved;
    reserved = 16'($urandom);
    return {write, done, 1'b0, hops, reserved, address};
  endfunction

  // Inputs change 1 ps after a clk_ring edge, so that every simulator
  // samples them alike.
  task automatic tick();
    @(posedge clk_ring);
    #1;
  endtask

  // one word per clk_ring edge
  task automatic drive(input logic valid, input logic [31:0] data);
    ring_in_valid = valid;
    ring_in_data  = valid ? data : '0;
    tick();
  endtask

  task automatic send(input logic [31:0] cmd_word, input logic [31:0] data_word);
    drive(1'b1, cmd_word);
    drive(1'b1, data_word);
    drive(1'b0, '0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, '0);
    end
  endtask

  // next frame out of the node
  task automatic receive(output logic [31:0] cmd_word, output logic [31:0] data_word,
                         output int at, input int timeout);
    int waited = 0;
    while (out_log.size() < 2 && waited < timeout) begin
      tick();
      waited++;
    end
    if (out_log.size() < 2) begin
      fail($sformatf("no frame out within %0d clk_ring cycles", timeout));
      cmd_word  = 'x;
      data_word = 'x;
      at        = -1;
      return;
    end
    begin
      word_t first;
      word_t second;
      first  = out_log.pop_front();
      second = out_log.pop_front();
      if (second.cycle != first.cycle + 1) begin
        fail($sformatf("frame words out at cycles %0d and %0d", first.cycle, second.cycle));
      end
      cmd_word  = first.data;
      data_word = second.data;
      at        = first.cycle;
    end
  endtask

  // one access from the ring master, checked for the answer's form
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    logic [31:0] cmd_word;
    logic [31:0] answer;
    int          at;
    cmd_word = command(write, 1'b0, 5'd0, address);
    send(cmd_word, wdata);
    receive(answer, rdata, at, 60);
    error = answer[29];
    if ({answer[31], answer[28:0]} !== {cmd_word[31], cmd_word[28:0]} || answer[30] !== 1'b1) begin
      fail($sformatf("answer %h to command %h", answer, cmd_word));
    end
    if (write && rdata !== wdata) begin
      fail($sformatf("write answer data %h, sent %h", rdata, wdata));
    end
    idle(1);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic error_value);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, address, 'x, rdata, error);
    if (rdata !== value || error !== error_value) begin
      fail($sformatf("read %h: %h error %b, expected %h error %b", address, rdata, error, value, error_value));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic error_value);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, address, value, rdata, error);
    if (error !== error_value) begin
      fail($sformatf("write %h: error %b, expected %b", address, error, error_value));
    end
  endtask

  // event sources and their expected totals
  logic        events_on = 1'b0;
  logic [31:0] lnk_total [7];
  logic [31:0] dram_total [3];
  logic [31:0] fab_total;

  function automatic int ones(input logic [SLOTS-1:0] bits);
    int n = 0;
    for (int i = 0; i < SLOTS; i++) begin
      n += int'(bits[i]);
    end
    return n;
  endfunction

  always @(posedge clk_lnk) begin
    if (!lnk_rst) begin
      lnk_total[0] += ones(ev_accept);
      lnk_total[1] += ones(ev_crc_err);
      lnk_total[2] += ones(ev_frame_err);
      lnk_total[3] += ones(ev_seq_ahead);
      lnk_total[4] += ones(ev_dup);
      lnk_total[5] += ones(ev_drop);
      lnk_total[6] += 32'(ev_nak);
    end
    ev_accept    <= events_on ? SLOTS'($urandom) : '0;
    ev_crc_err   <= events_on ? SLOTS'($urandom) : '0;
    ev_frame_err <= events_on ? SLOTS'($urandom) : '0;
    ev_seq_ahead <= events_on ? SLOTS'($urandom) : '0;
    ev_dup       <= events_on ? SLOTS'($urandom) : '0;
    ev_drop      <= events_on ? SLOTS'($urandom) : '0;
    ev_nak       <= events_on ? 1'($urandom) : 1'b0;
  end

  always @(posedge clk_mem) begin
    if (!mem_rst) begin
      for (int c = 0; c < 3; c++) begin
        dram_total[c] += 32'(ev_dram_sent[c]);
      end
    end
    ev_dram_sent <= events_on ? 3'($urandom) : '0;
  end

  always @(posedge clk_fab) begin
    if (!fab_rst) begin
      fab_total += 32'(ev_fab_sent);
    end
    ev_fab_sent <= events_on ? 1'($urandom) : 1'b0;
  end

  // ACCEPT_COUNT followed cycle by cycle: a load at an edge replaces the
  // events added there, and a read at an edge sees the value before them
  logic [31:0]    accept_model;
  logic [SLOTS-1:0] accept_seen;
  logic [31:0]    accept_read_value;
  logic           accept_model_on = 1'b0;

  always @(posedge clk_lnk) begin
    if (lnk_rst) begin
      accept_model    <= '0;
      accept_seen     <= '0;
    end else begin
      accept_seen <= ev_accept;
      if (u_regs.lnk_access && req_index == 4'd2 && !req_write[0]) begin
        accept_read_value <= accept_model;
      end
      if (u_regs.lnk_load[0]) begin
        accept_model <= req_wdata;
      end else begin
        accept_model <= accept_model + 32'(ones(accept_seen));
      end
    end
  end

  always @(negedge clk_lnk) begin
    if (accept_model_on && u_regs.lnk_count[0] !== accept_model) begin
      fail($sformatf("ACCEPT_COUNT %h, model %h", u_regs.lnk_count[0], accept_model));
    end
  end

  // ring master scenarios

  task automatic check_resets_and_controls();
    expect_read(LNK_CTRL, 32'h1, 1'b0);
    expect_read(LNK_STATUS, 32'h15a5, 1'b0);
    for (int i = 0; i < 7; i++) begin
      expect_read(ACCEPT_COUNT + 8'(i), '0, 1'b0);
    end
    expect_read(MEM_CTRL, 32'h7, 1'b0);
    for (int c = 0; c < 3; c++) begin
      expect_read(DRAM_SENT0 + 8'(c), '0, 1'b0);
    end
    expect_read(FAB_CTRL, 32'h1, 1'b0);
    expect_read(FAB_SENT, '0, 1'b0);
    if (lnk_crc_check_en !== 1'b1 || mem_chan_en !== 3'b111 || fab_en !== 1'b1) begin
      fail("control outputs not at their reset values");
    end

    expect_write(LNK_CTRL, 32'hffff_fffe, 1'b0);
    expect_write(MEM_CTRL, 32'h0000_0005, 1'b0);
    expect_write(FAB_CTRL, 32'h0000_0000, 1'b0);
    expect_read(LNK_CTRL, 32'h0, 1'b0);
    expect_read(MEM_CTRL, 32'h5, 1'b0);
    expect_read(FAB_CTRL, 32'h0, 1'b0);
    if (lnk_crc_check_en !== 1'b0 || mem_chan_en !== 3'b101 || fab_en !== 1'b0) begin
      fail("control outputs do not follow the writes");
    end

    // status is read-only and its writes raise no error
    expect_write(LNK_STATUS, 32'h0, 1'b0);
    expect_read(LNK_STATUS, 32'h15a5, 1'b0);
  endtask

  task automatic check_unmapped();
    logic [7:0] holes [8] = '{8'h09, 8'h0f, 8'h10, 8'h3f, 8'h44, 8'h82, 8'hc0, 8'hff};
    foreach (holes[i]) begin
      expect_read(holes[i], '0, 1'b1);
      expect_write(holes[i], 32'($urandom), 1'b1);
    end
  endtask

  task automatic check_counters();
    logic [31:0] start;
    for (int i = 0; i < 7; i++) begin
      start = (i == 2) ? 32'hffff_fff0 : 32'($urandom);
      expect_write(ACCEPT_COUNT + 8'(i), start, 1'b0);
      expect_read(ACCEPT_COUNT + 8'(i), start, 1'b0);
      lnk_total[i] = start;
    end
    for (int c = 0; c < 3; c++) begin
      start = 32'($urandom);
      expect_write(DRAM_SENT0 + 8'(c), start, 1'b0);
      dram_total[c] = start;
    end
    start = 32'hffff_ffff;
    expect_write(FAB_SENT, start, 1'b0);
    fab_total = start;

    events_on = 1'b1;
    idle(60);
    events_on = 1'b0;
    idle(3);

    for (int i = 0; i < 7; i++) begin
      expect_read(ACCEPT_COUNT + 8'(i), lnk_total[i], 1'b0);
    end
    for (int c = 0; c < 3; c++) begin
      expect_read(DRAM_SENT0 + 8'(c), dram_total[c], 1'b0);
    end
    expect_read(FAB_SENT, fab_total, 1'b0);

    // control writes leave the counters alone
    expect_write(LNK_CTRL, 32'h0, 1'b0);
    expect_write(MEM_CTRL, 32'h5, 1'b0);
    expect_write(FAB_CTRL, 32'h0, 1'b0);
    for (int i = 0; i < 7; i++) begin
      expect_read(ACCEPT_COUNT + 8'(i), lnk_total[i], 1'b0);
    end
    for (int c = 0; c < 3; c++) begin
      expect_read(DRAM_SENT0 + 8'(c), dram_total[c], 1'b0);
    end
    expect_read(FAB_SENT, fab_total, 1'b0);
  endtask

  // reads and writes of ACCEPT_COUNT while events run
  task automatic check_counter_races();
    logic [31:0] rdata;
    logic        error;
    accept_model_on = 1'b1;
    events_on = 1'b1;
    for (int n = 0; n < 24; n++) begin
      // every other write lands a few events short of a carry into the high half
      logic [31:0] start = 32'($urandom);
      if (n % 2 == 1) begin
        start[15:0] = 16'hfffa + 16'($urandom_range(0, 5));
      end
      access(1'b1, ACCEPT_COUNT, start, rdata, error);
      idle($urandom_range(0, 3));
      access(1'b0, ACCEPT_COUNT, 'x, rdata, error);
      if (rdata !== accept_read_value || error !== 1'b0) begin
        fail($sformatf("ACCEPT_COUNT read %h under events, value at the access %h", rdata, accept_read_value));
      end
    end
    events_on = 1'b0;
    idle(3);
    accept_model_on = 1'b0;
  endtask

  task automatic check_pass_through();
    logic [31:0] cmd_word;
    logic [31:0] data_word;
    logic [31:0] out_cmd;
    logic [31:0] out_data;
    int          at;
    int          sent_at;
    for (int n = 0; n < 20; n++) begin
      logic       done = 1'($urandom);
      logic [4:0] hops = done ? 5'($urandom) : 5'($urandom_range(1, 31));
      cmd_word  = command(1'($urandom), done, hops, 8'($urandom));
      cmd_word[29] = 1'($urandom);
      data_word = 32'($urandom);
      sent_at = cycle;
      send(cmd_word, data_word);
      receive(out_cmd, out_data, at, 10);
      if (hops != 0) begin
        cmd_word[28:24] = hops - 5'd1;
      end
      if (out_cmd !== cmd_word || out_data !== data_word || at != sent_at + 1) begin
        fail($sformatf("passed frame %h %h at %0d, expected %h %h at %0d",
                       out_cmd, out_data, at, cmd_word, data_word, sent_at + 1));
      end
    end
  endtask

  // domain in reset: answered at once, reads zero, writes dropped
  task automatic check_domain_in_reset(input int domain);
    logic [7:0]  ctrl = (domain == 0) ? LNK_CTRL : (domain == 1) ? MEM_CTRL : FAB_CTRL;
    logic [31:0] reset_value = (domain == 1) ? 32'h7 : 32'h1;
    logic [31:0] out_cmd;
    logic [31:0] out_data;
    int          at;
    int          sent_at;

    case (domain)
      0: rst_lnk_n = 1'b0;
      1: rst_mem_n = 1'b0;
      default: rst_fab_n = 1'b0;
    endcase
    idle(6);

    sent_at = cycle;
    send(command(1'b0, 1'b0, 5'd0, ctrl), 32'hdead_beef);
    receive(out_cmd, out_data, at, 20);
    if (out_cmd[30:29] !== 2'b11 || out_data !== '0 || at > sent_at + 4) begin
      fail($sformatf("read in reset of domain %0d: %h %h at %0d, sent at %0d", domain, out_cmd, out_data, at, sent_at));
    end
    expect_write(ctrl, 32'h0, 1'b1);

    // other domains go on
    case (domain)
      0: expect_read(MEM_CTRL, 32'h5, 1'b0);
      1: expect_read(FAB_CTRL, 32'h0, 1'b0);
      default: expect_read(MEM_CTRL, 32'h7, 1'b0);
    endcase

    case (domain)
      0: rst_lnk_n = 1'b1;
      1: rst_mem_n = 1'b1;
      default: rst_fab_n = 1'b1;
    endcase
    idle(6);
    expect_read(ctrl, reset_value, 1'b0);
  endtask

  // ring reset in the middle of a write: the register holds the old or the
  // new value, and the node works again afterwards
  task automatic check_ring_reset_in_write(input int domain, input int delay);
    logic [7:0]  counter = (domain == 0) ? ACCEPT_COUNT : (domain == 1) ? DRAM_SENT0 : FAB_SENT;
    logic [31:0] old_value = 32'($urandom);
    logic [31:0] new_value = ~old_value;
    logic [31:0] rdata;
    logic        error;

    expect_write(counter, old_value, 1'b0);
    drive(1'b1, command(1'b1, 1'b0, 5'd0, counter));
    drive(1'b1, new_value);
    idle(delay);
    rst_ring_n = 1'b0;
    idle(4 + delay % 3);
    rst_ring_n = 1'b1;
    idle(4);
    out_log.delete();

    access(1'b0, counter, 'x, rdata, error);
    if ((rdata !== old_value && rdata !== new_value) || error !== 1'b0) begin
      fail($sformatf("ring reset at %0d in a write to %h: read %h, old %h, new %h",
                     delay, counter, rdata, old_value, new_value));
    end
  endtask

  // domain reset while its access is in flight: one answer, no hang
  task automatic check_domain_reset_in_flight(input int domain, input int delay);
    logic [7:0]  ctrl = (domain == 0) ? LNK_CTRL : (domain == 1) ? MEM_CTRL : FAB_CTRL;
    logic [31:0] out_cmd;
    logic [31:0] out_data;
    int          at;

    send(command(1'b0, 1'b0, 5'd0, ctrl), 32'h0);
    repeat (delay) @(posedge clk_lnk);
    case (domain)
      0: rst_lnk_n = 1'b0;
      1: rst_mem_n = 1'b0;
      default: rst_fab_n = 1'b0;
    endcase
    receive(out_cmd, out_data, at, 30);
    if (out_cmd[30] !== 1'b1 || (out_cmd[29] === 1'b1 && out_data !== '0)) begin
      fail($sformatf("domain %0d reset in flight: answer %h %h", domain, out_cmd, out_data));
    end
    idle(8);
    if (out_log.size() != 0) begin
      fail($sformatf("domain %0d reset in flight: %0d more words out", domain, out_log.size()));
      out_log.delete();
    end
    case (domain)
      0: rst_lnk_n = 1'b1;
      1: rst_mem_n = 1'b1;
      default: rst_fab_n = 1'b1;
    endcase
    idle(6);
    expect_read(ctrl, (domain == 1) ? 32'h7 : 32'h1, 1'b0);
  endtask

  // frames meeting an access: a frame for this node is refused, others pass
  // in one cycle, the answer follows in the first idle cycle and any word
  // that meets its data word is one cycle late until the input is idle
  task automatic check_meeting();
    logic [31:0] access_cmd = command(1'b1, 1'b0, 5'd0, FAB_CTRL);
    logic [31:0] refused_cmd = command(1'b0, 1'b0, 5'd0, LNK_CTRL);
    logic [31:0] out_cmd;
    logic [31:0] out_data;
    logic [31:0] expected_cmd;
    int          at;
    int          sent_at;
    int          frames;
    int          answer_seen;
    int          index;
    int          late;
    word_t       word;

    drive(1'b1, access_cmd);
    drive(1'b1, 32'h1);
    drive(1'b0, '0);

    // refused while executing
    sent_at = cycle;
    send(refused_cmd, 32'h1234_5678);
    receive(out_cmd, out_data, at, 4);
    expected_cmd = refused_cmd;
    expected_cmd[30:29] = 2'b11;
    if (out_cmd !== expected_cmd || out_data !== 32'h1234_5678 || at != sent_at + 1) begin
      fail($sformatf("refused frame %h %h at %0d", out_cmd, out_data, at));
    end

    // back-to-back passing frames keep the answer waiting
    in_log.delete();
    frames = 12;
    for (int n = 0; n < frames; n++) begin
      drive(1'b1, command(1'b0, 1'b0, 5'd2, 8'(n)));
      drive(1'b1, 32'(n));
    end
    drive(1'b0, '0);
    for (int n = frames; n < frames + 4; n++) begin
      drive(1'b1, command(1'b0, 1'b0, 5'd2, 8'(n)));
      drive(1'b1, 32'(n));
    end
    idle(6);

    // every passing word in order, the answer inserted whole
    answer_seen = 0;
    index = 0;
    late = 0;
    while (out_log.size() > 0) begin
      word = out_log.pop_front();
      if (word.data[30] && word.data[7:0] == FAB_CTRL && word.data[28:24] == 5'd0) begin
        word_t data_word;
        data_word = out_log.pop_front();
        answer_seen++;
        if (data_word.data !== 32'h1 || data_word.cycle != word.cycle + 1 || word.data[29] !== 1'b0) begin
          fail($sformatf("answer %h %h at %0d and %0d", word.data, data_word.data, word.cycle, data_word.cycle));
        end
      end else begin
        word_t       sent;
        logic [31:0] expected;
        sent = in_log.pop_front();
        expected = sent.data;
        if (index % 2 == 0) begin
          expected[28:24] = expected[28:24] - 5'd1;
        end
        index++;
        if (word.cycle - sent.cycle == 2) begin
          late++;
        end else if (word.cycle - sent.cycle != 1) begin
          fail($sformatf("passing word %h out %0d cycles after it arrived", word.data, word.cycle - sent.cycle));
        end
        if (word.data !== expected) begin
          fail($sformatf("passing word %h, expected %h", word.data, expected));
        end
      end
    end
    if (index != 2 * (frames + 4) || late == 0) begin
      fail($sformatf("%0d passing words out, %0d of them held back", index, late));
    end
    if (answer_seen != 1) begin
      fail($sformatf("%0d answers for one access", answer_seen));
    end
    in_log.delete();
    expect_read(FAB_CTRL, 32'h1, 1'b0);
  endtask

  // a frame for this node without its data word
  task automatic check_cut_frame();
    logic [31:0] cmd_word = command(1'b1, 1'b0, 5'd0, MEM_CTRL);
    logic [31:0] out_cmd;
    logic [31:0] out_data;
    int          at;
    expect_write(MEM_CTRL, 32'h2, 1'b0);
    drive(1'b1, cmd_word);
    idle(2);
    receive(out_cmd, out_data, at, 10);
    if (out_cmd[30:29] !== 2'b11 || out_data !== '0) begin
      fail($sformatf("cut frame answered %h %h", out_cmd, out_data));
    end
    expect_read(MEM_CTRL, 32'h2, 1'b0);
  endtask

  // a short clk_mem reset inside a ring reset, after a write: the crossing
  // is cleared then, and must not repeat the write once clk_mem is out
  task automatic check_joint_reset(input int pulse);
    expect_write(MEM_CTRL, 32'h2, 1'b0);
    if (req_toggle[1] !== 1'b1) begin
      expect_write(MEM_CTRL, 32'h2, 1'b0);
    end
    rst_ring_n = 1'b0;
    while (!ring_rst) begin
      idle(1);
    end
    rst_mem_n = 1'b0;
    repeat (pulse) @(posedge clk_mem);
    #1;
    rst_mem_n = 1'b1;
    idle(8);
    rst_ring_n = 1'b1;
    idle(8);
    expect_read(MEM_CTRL, 32'h7, 1'b0);
    expect_read(FAB_CTRL, 32'h1, 1'b0);
  endtask

  // words running through the end of a ring reset are dropped up to an idle
  // cycle
  task automatic check_ring_reset_edges();
    rst_ring_n = 1'b0;
    while (!ring_rst) begin
      idle(1);
    end
    for (int n = 0; n < 8; n++) begin
      if (n == 2) begin
        rst_ring_n = 1'b1;
      end
      drive(1'b1, command(1'b1, 1'b0, 5'd0, LNK_CTRL));
      drive(1'b1, 32'h0);
    end
    idle(10);
    if (out_log.size() != 0) begin
      fail($sformatf("%0d words out of frames cut by the ring reset", out_log.size()));
      out_log.delete();
    end
    expect_read(LNK_CTRL, 32'h1, 1'b0);
  endtask

  // a frame in the first cycle after the ring reset ends is executed
  task automatic check_first_cycle();
    int words_seen;
    rst_ring_n = 1'b0;
    while (!ring_rst) begin
      idle(1);
    end
    idle(3);
    rst_ring_n = 1'b1;
    idle(2);
    words_seen = first_cycle_words;
    expect_read(MEM_CTRL, 32'h2, 1'b0);
    if (first_cycle_words != words_seen + 1) begin
      fail("the frame missed the first cycle after the ring reset");
    end
  endtask

  int reset_cycles;

  initial begin
    fab_total = '0;
    for (int i = 0; i < 7; i++) begin
      lnk_total[i] = '0;
    end
    for (int c = 0; c < 3; c++) begin
      dram_total[c] = '0;
    end

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 10;
    end
    repeat (reset_cycles) tick();
    rst_lnk_n  = 1'b1;
    rst_mem_n  = 1'b1;
    rst_fab_n  = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) tick();

    // four-state start: the crossing and every control output are known
    if ((^{req_toggle, req_write, ack_toggle}) === 1'bx || ring_out_valid !== 1'b0
        || (^{lnk_crc_check_en, mem_chan_en, fab_en}) === 1'bx) begin
      fail("unknown crossing or control output after reset");
    end

    check_resets_and_controls();
    check_unmapped();
    check_counters();
    check_counter_races();
    check_pass_through();
    for (int d = 0; d < 3; d++) begin
      check_domain_in_reset(d);
    end
    expect_write(LNK_CTRL, 32'h0, 1'b0);
    for (int d = 0; d < 3; d++) begin
      for (int delay = 0; delay < 6; delay++) begin
        check_ring_reset_in_write(d, delay);
      end
    end
    for (int d = 0; d < 3; d++) begin
      for (int delay = 0; delay < 24; delay += 3) begin
        check_domain_reset_in_flight(d, delay);
      end
    end
    check_meeting();
    for (int pulse = 1; pulse < 8; pulse++) begin
      check_joint_reset(pulse);
    end
    check_cut_frame();
    check_first_cycle();
    check_ring_reset_edges();

    if (errors == 0) begin
      $display("PASS rpe_ring_tb seed %0d, %0d clk_ring cycles", seed, cycle);
    end else begin
      $display("FAIL rpe_ring_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("time-out");
    $finish;
  end

endmodule
