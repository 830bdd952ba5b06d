// Packet boundary scanner. The beat is registered at the pins (cycle 0) and its
// segments are decoded for START, END and stray control flags (cycle 1). Every
// START opens a packet whatever came before, so the fate of each START's packet
// and of the carried packet is worked out ahead of the carry, which then only
// picks among them and shifts the records into slots (cycle 2). A packet that
// finds no slot is closed as a framing error in slot 0 of the next valid beat.
module rpe_scanner
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [255:0]          phy_data,
  input  logic [31:0]           phy_ctl,
  input  logic                  phy_valid,

  output logic [255:0]          beat_data,
  output logic [31:0]           beat_ctl,
  output logic [3:0]            seg_start,

  output slot_t [SLOTS-1:0]     slot,
  output logic [SLOTS-1:0][3:0] slot_end,
  output logic [SLOTS-1:0]      slot_frame_err
);

  localparam int SEGS = BEAT_SEGS;

  // what a packet does inside one beat
  typedef struct packed {
    logic [2:0]      count;
    logic            last;
    logic            err;
    logic [SEGS-1:0] end_at;
  } fate_t;

  // Walk a packet over the segments from first_seg on. The trailer is due at
  // trailer_at (one-hot, zero when it lies beyond this beat).
  function automatic fate_t walk(
    input int              first_seg,
    input logic [SEGS-1:0] trailer_at,
    input fate_t           from,
    input logic [SEGS-1:0] clean,
    input logic [SEGS-1:0] end_ok
  );
    fate_t fate;
    logic  open;
    fate = from;
    open = 1'b1;
    for (int t = 0; t < SEGS; t++) begin
      if (t >= first_seg && open) begin
        if (trailer_at[t]) begin
          if (end_ok[t]) begin
            fate.count  = fate.count + 3'd1;
            fate.end_at = SEGS'(1) << t;
          end else begin
            fate.err = 1'b1;
          end
          fate.last = 1'b1;
          open = 1'b0;
        end else if (clean[t]) begin
          fate.count  = fate.count + 3'd1;
          fate.end_at = SEGS'(1) << t;
        end else begin
          fate.err  = 1'b1;
          fate.last = 1'b1;
          open = 1'b0;
        end
      end
    end
    return fate;
  endfunction

  // Input register

  logic beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= phy_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= phy_data;
    beat_ctl  <= phy_ctl;
  end

  // Segment decode

  logic [SEGS-1:0]      start;
  logic [SEGS-1:0]      clean;
  logic [SEGS-1:0]      end_ok;
  logic [SEGS-1:0]      header_ok;
  logic [SEGS-1:0][8:0] len_is;

  always_comb begin
    for (int s = 0; s < SEGS; s++) begin
      logic [7:0] ctl;
      logic [3:0] len;
      logic [1:0] vc;
      ctl = beat_ctl[8*s +: 8];
      len = beat_data[64*s+24 +: 4];
      vc  = beat_data[64*s+20 +: 2];
      start[s]     = ctl[0] && beat_data[64*s +: 8] == SYM_START;
      clean[s]     = ctl == 8'h00;
      end_ok[s]    = ctl == 8'h80 && beat_data[64*s+56 +: 8] == SYM_END;
      header_ok[s] = start[s] && ctl[7:1] == 7'h00 && len <= 4'(MAX_PAYLOAD)
                     && !(vc == 2'd3 && len > 4'(MGMT_PAYLOAD));
      for (int v = 0; v <= MAX_PAYLOAD; v++) begin
        len_is[s][v] = len == 4'(v);
      end
    end
  end

  // Fate of the packet opened at each START

  fate_t [SEGS-1:0]      opened;
  logic  [SEGS-1:0][9:1] opened_need;

  always_comb begin
    for (int j = 0; j < SEGS; j++) begin
      logic [SEGS-1:0] trailer_at;
      fate_t           header;
      trailer_at = '0;
      for (int t = j + 1; t < SEGS; t++) begin
        trailer_at[t] = len_is[j][t-j-1];
      end
      header.count  = 3'd1;
      header.last   = 1'b0;
      header.err    = 1'b0;
      header.end_at = SEGS'(1) << j;
      if (header_ok[j]) begin
        opened[j] = walk(j + 1, trailer_at, header, clean, end_ok);
      end else begin
        opened[j] = '{count: 3'd0, last: 1'b1, err: 1'b1, end_at: header.end_at};
      end

      // segments still due at the end of the beat, trailer included
      for (int n = 1; n <= 9; n++) begin
        if (n + SEGS - 2 - j >= 0 && n + SEGS - 2 - j <= MAX_PAYLOAD) begin
          opened_need[j][n] = len_is[j][n+SEGS-2-j];
        end else begin
          opened_need[j][n] = 1'b0;
        end
      end
    end
  end

  // Starts in stream order

  logic [SLOTS-1:0][SEGS-1:0] record_at;
  logic [SEGS-1:0]            last_start;
  logic [2:0]                 start_count;

  always_comb begin
    record_at     = '0;
    last_start = '0;
    start_count = 3'd0;
    for (int j = 0; j < SEGS; j++) begin
      for (int m = 0; m < SLOTS; m++) begin
        if (m <= j && start[j] && start_count == 3'(m)) begin
          record_at[m][j] = 1'b1;
        end
      end
      start_count = start_count + 3'(start[j]);
      last_start[j] = start[j];
      for (int t = j + 1; t < SEGS; t++) begin
        if (start[t]) begin
          last_start[j] = 1'b0;
        end
      end
    end
  end

  fate_t [SLOTS-1:0] record_fate;
  logic              tail_open;
  logic [9:1]        tail_need;

  always_comb begin
    record_fate  = '0;
    tail_open = 1'b0;
    tail_need = '0;
    for (int j = 0; j < SEGS; j++) begin
      for (int m = 0; m < SLOTS; m++) begin
        if (record_at[m][j]) begin
          record_fate[m] = record_fate[m] | opened[j];
        end
      end
      if (last_start[j]) begin
        tail_open = !opened[j].last;
        tail_need = opened_need[j];
      end
    end
  end

  // Decode register

  logic                       decoded_valid;
  logic [255:0]               decoded_data;
  logic [SEGS-1:0]            decoded_clean;
  logic [SEGS-1:0]            decoded_end_ok;
  logic [SLOTS-1:0][SEGS-1:0] decoded_record_at;
  fate_t [SLOTS-1:0]          decoded_record_fate;
  logic                       decoded_any_start;
  logic                       decoded_fill_start;
  logic                       decoded_over_start;
  logic                       decoded_tail_open;
  logic [9:1]                 decoded_tail_need;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    decoded_data       <= beat_data;
    decoded_clean      <= clean;
    decoded_end_ok     <= end_ok;
    seg_start      <= start;
    decoded_any_start  <= start_count != 3'd0;
    decoded_fill_start <= start_count >= 3'(SLOTS);
    decoded_over_start <= start_count > 3'(SLOTS);
    decoded_tail_open  <= tail_open;
    decoded_tail_need  <= tail_need;
  end

  // The m-th START lies at segment m or later, so its packet has at most
  // SEGS-m segments here. Bits that cannot be set get no register.
  function automatic fate_t fate_bits(input int m);
    fate_t bits;
    bits.count  = 3'((1 << $clog2(SEGS - m + 1)) - 1);
    bits.last   = 1'b1;
    bits.err    = 1'b1;
    bits.end_at = SEGS'({SEGS{1'b1}} << m);
    return bits;
  endfunction

  for (genvar m = 0; m < SLOTS; m++) begin : g_record
    localparam fate_t USED = fate_bits(m);
    for (genvar j = 0; j < SEGS; j++) begin : g_at
      if (m == 0 && j == 0) begin : g_start
        assign decoded_record_at[m][j] = seg_start[0];
      end else if (j >= m) begin : g_reg
        logic at;
        always_ff @(posedge clk) begin
          at <= record_at[m][j];
        end
        assign decoded_record_at[m][j] = at;
      end else begin : g_none
        assign decoded_record_at[m][j] = 1'b0;
      end
    end
    for (genvar b = 0; b < $bits(fate_t); b++) begin : g_fate
      if (USED[b]) begin : g_reg
        logic bit_q;
        always_ff @(posedge clk) begin
          bit_q <= record_fate[m][b];
        end
        assign decoded_record_fate[m][b] = bit_q;
      end else begin : g_none
        assign decoded_record_fate[m][b] = 1'b0;
      end
    end
  end

  // Carried packet

  logic       carry_open;
  logic       carry_doomed;
  logic       carry_any;
  logic [9:1] carry_need;

  fate_t held;

  always_comb begin
    if (carry_doomed) begin
      held = '{count: 3'd0, last: 1'b1, err: 1'b1, end_at: '0};
    end else begin
      held = walk(0, carry_need[SEGS:1], '0, decoded_clean, decoded_end_ok);
    end
  end

  // a record past the last slot
  logic overflow;

  assign overflow = carry_any ? decoded_fill_start : decoded_over_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_open   <= 1'b0;
      carry_doomed <= 1'b0;
      carry_any    <= 1'b0;
      carry_need   <= '0;
    end else if (decoded_valid) begin
      if (overflow) begin
        carry_open   <= 1'b0;
        carry_doomed <= 1'b1;
        carry_any    <= 1'b1;
      end else if (decoded_any_start) begin
        carry_open   <= decoded_tail_open;
        carry_doomed <= 1'b0;
        carry_any    <= decoded_tail_open;
        carry_need   <= decoded_tail_need;
      end else begin
        carry_open   <= carry_open && !held.last;
        carry_doomed <= 1'b0;
        carry_any    <= carry_open && !held.last;
        carry_need   <= {4'b0000, carry_need[9:SEGS+1]};
      end
    end
  end

  // Slot records

  slot_t [SLOTS-1:0]          slot_next;
  logic  [SLOTS-1:0][SEGS-1:0] slot_at;
  fate_t [SLOTS-1:0]          slot_fate;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      int previous;
      previous = (k == 0) ? 0 : k - 1;
      if (carry_any && k == 0) begin
        slot_at[k]         = SEGS'(1);
        slot_fate[k]       = held;
        slot_next[k].valid = decoded_valid;
        slot_next[k].first = carry_doomed;
      end else if (carry_any) begin
        slot_at[k]         = decoded_record_at[previous];
        slot_fate[k]       = decoded_record_fate[previous];
        slot_next[k].valid = decoded_valid && decoded_record_at[previous] != '0;
        slot_next[k].first = 1'b1;
      end else begin
        slot_at[k]         = decoded_record_at[k];
        slot_fate[k]       = decoded_record_fate[k];
        slot_next[k].valid = decoded_valid && decoded_record_at[k] != '0;
        slot_next[k].first = 1'b1;
      end
      slot_next[k].last  = slot_fate[k].last;
      slot_next[k].count = slot_fate[k].count;

      // align the packet's first segment of this beat to seg[0]
      for (int i = 0; i < SEGS; i++) begin
        slot_next[k].seg[i] = '0;
        for (int j = 0; j + i < SEGS; j++) begin
          if (slot_at[k][j]) begin
            slot_next[k].seg[i] = slot_next[k].seg[i] | decoded_data[64*(j+i) +: 64];
          end
        end
      end
    end
  end

  logic [SLOTS-1:0]                 slot_valid_q;
  logic                             slot_first_q;
  logic [SLOTS-1:0]                 slot_last_q;
  logic [SLOTS-1:0][2:0]            slot_count_q;
  logic [SLOTS-1:0][SEGS-1:0][63:0] slot_seg_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (rst || !slot_next[k].valid) begin
        slot_valid_q[k] <= 1'b0;
        slot_last_q[k]  <= 1'b0;
      end else begin
        slot_valid_q[k] <= 1'b1;
        slot_last_q[k]  <= slot_next[k].last;
      end
      slot_frame_err[k] <= slot_fate[k].err;
    end
  end

  // only slot 0 can hold a packet that started in an earlier beat
  always_ff @(posedge clk) begin
    if (rst || !slot_next[0].valid) begin
      slot_first_q <= 1'b0;
    end else begin
      slot_first_q <= slot_next[0].first;
    end
  end

  // Slot k above 0 holds a packet that starts at segment k-1 or later, so some
  // count and end bits and its last entries are never used and get no register.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    localparam fate_t USED = fate_bits(k == 0 ? 0 : k - 1);
    for (genvar b = 0; b < 3; b++) begin : g_count
      if (USED.count[b]) begin : g_reg
        logic bit_q;
        always_ff @(posedge clk) begin
          if (rst || !slot_next[k].valid) begin
            bit_q <= 1'b0;
          end else begin
            bit_q <= slot_next[k].count[b];
          end
        end
        assign slot_count_q[k][b] = bit_q;
      end else begin : g_none
        assign slot_count_q[k][b] = 1'b0;
      end
    end
    for (genvar e = 0; e < SEGS; e++) begin : g_end
      if (USED.end_at[e]) begin : g_reg
        logic bit_q;
        always_ff @(posedge clk) begin
          bit_q <= slot_fate[k].end_at[e];
        end
        assign slot_end[k][e] = bit_q;
      end else begin : g_none
        assign slot_end[k][e] = 1'b0;
      end
    end
    for (genvar i = 0; i < SEGS; i++) begin : g_entry
      if (k == 0 || i <= SEGS - k) begin : g_reg
        logic [63:0] seg;
        always_ff @(posedge clk) begin
          seg <= slot_next[k].seg[i];
        end
        assign slot_seg_q[k][i] = seg;
      end else begin : g_none
        assign slot_seg_q[k][i] = '0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot[k].valid = slot_valid_q[k];
      slot[k].first = (k == 0) ? slot_first_q : slot_valid_q[k];
      slot[k].last  = slot_last_q[k];
      slot[k].count = slot_count_q[k];
      slot[k].seg   = slot_seg_q[k];
    end
  end

  // Checks

  // Simulation may start from any state, so the checks arm at the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  carry_state_legal: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    !(carry_open && carry_doomed) && carry_any == (carry_open || carry_doomed)
    && (!carry_open || $onehot(carry_need)));

  slots_packed: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    ((slot_valid_q + 1'b1) & slot_valid_q) == '0);

  one_open_slot: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    $onehot0(slot_valid_q & ~slot_last_q));

endmodule
