// Parallel CRC-32 of the packets in each beat, from per-segment partials. Each
// segment's partial is taken from the input register (cycle 1) with the START
// seed, the zeroed framing bytes and the received CRC folded in, so that a good
// packet sums to zero. The partials are shifted and summed from each START on
// (cycle 2), each slot picks its sum and adds the state carried from earlier
// beats (cycle 3), and the sum is tested for zero (cycle 4).
module rpe_crc
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [255:0]          beat_data,
  input  logic [31:0]           beat_ctl,
  input  logic [3:0]            seg_start,

  input  slot_t [SLOTS-1:0]     slot,
  input  logic [SLOTS-1:0][3:0] slot_end,
  input  logic [SLOTS-1:0]      slot_frame_err,

  output verdict_t [SLOTS-1:0]  verdict
);

  localparam int SEGS = BEAT_SEGS;
  localparam logic [31:0] POLY = 32'h04C11DB7;

  // GF(2) maps of the CRC register

  function automatic logic [31:0] crc_bit(input logic [31:0] state, input logic data);
    return {state[30:0], 1'b0} ^ ((state[31] ^ data) ? POLY : 32'h0);
  endfunction

  // Row i lists the segment bits that reach register bit i from a zero start.
  // Bytes go in stream order, most significant bit first.
  function automatic logic [31:0][63:0] segment_map(input logic [63:0] keep);
    logic [31:0][63:0] rows;
    logic [31:0]       state;
    rows = '0;
    for (int k = 0; k < 64; k++) begin
      state = '0;
      for (int p = 0; p < 64; p++) begin
        state = crc_bit(state, 8 * (p / 8) + 7 - p % 8 == k);
      end
      for (int i = 0; i < 32; i++) begin
        rows[i][k] = state[i] && keep[k];
      end
    end
    return rows;
  endfunction

  // Row i lists the register bits that reach bit i after the given zero bits.
  function automatic logic [31:0][31:0] shift_map(input int bits);
    logic [31:0][31:0] rows;
    logic [31:0]       state;
    for (int j = 0; j < 32; j++) begin
      state = 32'h1 << j;
      for (int p = 0; p < bits; p++) begin
        state = crc_bit(state, 1'b0);
      end
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = state[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] apply_segment(input logic [31:0][63:0] rows, input logic [63:0] data);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[i] & data);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_shift(input logic [31:0][31:0] rows, input logic [31:0] state);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[i] & state);
    end
    return result;
  endfunction

  localparam logic [31:0][63:0] LOW_MAP  = segment_map(64'h0000_0000_00FF_FFFF);
  localparam logic [31:0][63:0] HIGH_MAP = segment_map(64'hFFFF_FFFF_FF00_0000);

  localparam logic [31:0][31:0] SHIFT_1 = shift_map(64);
  localparam logic [31:0][31:0] SHIFT_2 = shift_map(128);
  localparam logic [31:0][31:0] SHIFT_3 = shift_map(192);
  localparam logic [31:0][31:0] SHIFT_4 = shift_map(256);

  // A header starts from 0xFFFFFFFF with its START byte taken as zero. Both
  // are constant, so one offset stands for them in the header's partial.
  localparam logic [31:0] HEADER_SEED = apply_shift(SHIFT_1, 32'hFFFF_FFFF)
                                      ^ apply_segment(LOW_MAP, {56'h0, SYM_START});

  function automatic logic [31:0] shift_by(input int segments, input logic [31:0] state);
    case (segments)
      1:       return apply_shift(SHIFT_1, state);
      2:       return apply_shift(SHIFT_2, state);
      3:       return apply_shift(SHIFT_3, state);
      default: return apply_shift(SHIFT_4, state);
    endcase
  endfunction

  // Segment partials
  // A trailer's CRC and END bytes count as zero. Its received CRC goes in
  // complemented instead, so the packet's sum is zero when the CRC matches.

  logic [SEGS-1:0][31:0] partial;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGS; s++) begin
      logic [63:0] data;
      logic [31:0] upper;
      data = beat_data[64*s +: 64];
      upper = beat_ctl[8*s+7] ? ~data[55:24] : apply_segment(HIGH_MAP, data);
      partial[s] <= apply_segment(LOW_MAP, data)
                  ^ upper
                  ^ (beat_ctl[8*s] ? HEADER_SEED : 32'h0);
    end
  end

  // Sums from the last START

  logic [SEGS-1:0][31:0] run_sum;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGS; s++) begin
      logic [31:0] sum;
      logic        reach;
      sum = partial[s];
      reach = !seg_start[s];
      for (int t = s - 1; t >= 0; t--) begin
        if (reach) begin
          sum = sum ^ shift_by(s - t, partial[t]);
        end
        reach = reach && !seg_start[t];
      end
      run_sum[s] <= sum;
    end
  end

  // Slot sums with the carried state

  logic [31:0]            carry_sum;
  logic [SEGS:1][31:0]    carry_shifted;
  logic [SLOTS-1:0][31:0] slot_sum;
  logic                   carry_in_slot;
  logic                   carry_through;
  logic                   open_at_end;

  always_comb begin
    for (int c = 1; c <= SEGS; c++) begin
      carry_shifted[c] = shift_by(c, carry_sum);
    end
    carry_in_slot = slot[0].valid && !slot[0].first;
    carry_through = carry_in_slot && !slot[0].last;
    open_at_end = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_sum[k] = '0;
      for (int e = 0; e < SEGS; e++) begin
        if (slot_end[k][e]) begin
          slot_sum[k] = slot_sum[k] | run_sum[e];
        end
        if (k == 0 && carry_in_slot && slot_end[k][e]) begin
          slot_sum[k] = slot_sum[k] ^ carry_shifted[e+1];
        end
      end
      open_at_end = open_at_end || (slot[k].valid && !slot[k].last);
    end
  end

  always_ff @(posedge clk) begin
    if (open_at_end) begin
      carry_sum <= run_sum[SEGS-1] ^ (carry_through ? carry_shifted[SEGS] : 32'h0);
    end
  end

  // Header fields of the packet in flight

  logic [11:0] carry_seq;
  logic [1:0]  carry_vc;
  logic [3:0]  carry_len;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (slot[k].valid && !slot[k].last && slot[k].first) begin
        carry_seq <= {slot[k].seg[0][19:16], slot[k].seg[0][15:8]};
        carry_vc  <= slot[k].seg[0][21:20];
        carry_len <= slot[k].seg[0][27:24];
      end
    end
  end

  // Combine register

  logic [SLOTS-1:0]       sum_valid;
  logic [SLOTS-1:0]       sum_frame_err;
  logic [SLOTS-1:0][31:0] sum_residue;
  logic [SLOTS-1:0][11:0] sum_seq;
  logic [SLOTS-1:0][1:0]  sum_vc;
  logic [SLOTS-1:0][3:0]  sum_len;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (rst) begin
        sum_valid[k] <= 1'b0;
      end else begin
        sum_valid[k] <= slot[k].valid && slot[k].last;
      end
      sum_frame_err[k] <= slot_frame_err[k];
      sum_residue[k]   <= slot_sum[k];
      if (slot[k].first) begin
        sum_seq[k] <= {slot[k].seg[0][19:16], slot[k].seg[0][15:8]};
        sum_vc[k]  <= slot[k].seg[0][21:20];
        sum_len[k] <= slot[k].seg[0][27:24];
      end else begin
        sum_seq[k] <= carry_seq;
        sum_vc[k]  <= carry_vc;
        sum_len[k] <= carry_len;
      end
    end
  end

  // Verdict

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      verdict[k].seq <= sum_seq[k];
      verdict[k].vc  <= sum_vc[k];
      verdict[k].len <= sum_len[k];
      if (rst || !sum_valid[k]) begin
        verdict[k].valid     <= 1'b0;
        verdict[k].crc_err   <= 1'b0;
        verdict[k].frame_err <= 1'b0;
      end else begin
        verdict[k].valid     <= 1'b1;
        verdict[k].crc_err   <= !sum_frame_err[k] && sum_residue[k] != 32'h0;
        verdict[k].frame_err <= sum_frame_err[k];
      end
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

  slot_end_onehot: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    !slot[0].valid || !slot[0].last || slot_frame_err[0] || $onehot(slot_end[0]));

endmodule
