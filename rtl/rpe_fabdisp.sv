// Fabric port dispatcher for channel 3. Records leave as a header word and, when
// the header's len is 1, a payload word. The macro's read register holds the next
// word, so a word moves to the port registers while the one after it is read. A
// header tells whether the next read is its payload or the next record, so that
// choice waits for the header to come out of the macro.
module rpe_fabdisp (
  input  logic        clk_fab,
  input  logic        fab_rst,

  // channel 3 header queue
  input  logic [5:0]  hq3_wptr,
  output logic        hq3_ren,
  output logic [5:0]  hq3_raddr,
  input  logic [63:0] hq3_rdata,

  // control
  input  logic        fab_en,

  // fabric port
  input  logic        fab_ready,
  output logic        fab_valid,
  output logic        fab_last,
  output logic [63:0] fab_data,

  // tokens and counters
  output logic        hq3_free,
  output logic [5:0]  hq3_used,
  output logic        ev_fab_sent
);

  // word in the macro's read register
  logic held_valid;
  logic held_word;
  logic held_payload;

  assign held_payload = |hq3_rdata[27:24];

  // port
  // A new record starts only while fab_en is set; its payload word follows anyway.
  logic port_free;
  logic move;

  assign port_free = ~fab_valid | fab_ready;
  assign move      = held_valid & port_free & (held_word | fab_en);

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      fab_valid <= 1'b0;
      fab_last  <= 1'b0;
      fab_data  <= '0;
    end else if (move) begin
      fab_valid <= 1'b1;
      fab_last  <= held_word | ~held_payload;
      fab_data  <= hq3_rdata;
    end else if (port_free) begin
      fab_valid <= 1'b0;
      fab_last  <= 1'b0;
      fab_data  <= '0;
    end
  end

  // next read
  logic [5:0] read_rec;
  logic       read_word;
  logic       read_pending;
  logic [5:0] next_rec;
  logic       next_word;
  logic       next_ready;
  logic       issue;

  always_comb begin
    next_rec  = read_rec;
    next_word = read_word;
    if (read_pending) begin
      if (held_payload) begin
        next_word = 1'b1;
      end else begin
        next_rec  = read_rec + 6'd1;
        next_word = 1'b0;
      end
    end
  end

  // hq3_wptr is a clk_mem register, timed into clk_fab at 2 ns
  assign next_ready = next_word | (next_rec != hq3_wptr);
  assign issue      = (~held_valid | move) & next_ready;
  assign hq3_ren    = issue;
  assign hq3_raddr  = {next_rec[4:0], next_word};

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      held_valid   <= 1'b0;
      held_word    <= 1'b0;
      read_rec     <= '0;
      read_word    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      held_valid   <= issue | (held_valid & ~move);
      read_pending <= issue & ~next_word;
      if (issue) begin
        held_word <= next_word;
      end
      if (issue && next_word) begin
        read_rec  <= next_rec + 6'd1;
        read_word <= 1'b0;
      end else begin
        read_rec  <= next_rec;
        read_word <= next_word;
      end
    end
  end

  // records freed
  logic [5:0] commit_rec;
  logic [5:0] commit_next;
  logic       done;

  assign done        = fab_valid & fab_ready & fab_last;
  assign commit_next = done ? commit_rec + 6'd1 : commit_rec;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      commit_rec <= '0;
      hq3_free   <= 1'b0;
      hq3_used   <= '0;
    end else begin
      commit_rec <= commit_next;
      hq3_free   <= done;
      hq3_used   <= hq3_wptr - commit_next;
    end
  end

  assign ev_fab_sent = hq3_free;

  // invariants
  // Simulation may start from any state, so the checks arm at the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      checks_armed <= 1'b1;
    end
  end

  // The antecedent samples fab_rst too, because disable iff sees the value after
  // the edge and misses a reset of a single clk_fab cycle.
  assert property (@(posedge clk_fab) disable iff (fab_rst)
    checks_armed && !fab_rst && fab_valid && !fab_ready |=> fab_valid && $stable(fab_data) && $stable(fab_last));

  assert property (@(posedge clk_fab) disable iff (fab_rst) checks_armed |->
    hq3_used <= 6'd32);

endmodule
