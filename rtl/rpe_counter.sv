// Wrapping 32-bit event counter with a ring load port. The count is held as
// two 16-bit halves, so no add is wider than 16 bits. A flag register marks a
// low half within three of its wrap, which makes the carry into the high half
// a two-input decision early in the cycle, and both halves stay exact in
// every cycle. Up to three events a cycle.
module rpe_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [EVENTS-1:0] event_in,
  input  logic              load,
  input  logic [31:0]       load_value,
  output logic [31:0]       count
);

  // event register
  logic [EVENTS-1:0] event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  // events this cycle
  logic [1:0] step;

  always_comb begin
    step = '0;
    for (int i = 0; i < EVENTS; i++) begin
      step = step + 2'(event_q[i]);
    end
  end

  // low half: two bits take the step, the upper fourteen its carry
  logic [15:0] low;
  logic [15:0] high;
  logic        low_top;
  logic [2:0]  low_sum;
  logic        low_carry;
  logic        low_below_top;
  logic        wrap;

  assign low_sum       = {1'b0, low[1:0]} + {1'b0, step};
  assign low_carry     = low_sum[2];
  assign low_below_top = low[15:2] == 14'h3ffe;
  assign wrap          = low_top & low_carry;

  // A ring write wins over the events of its cycle, which are lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      low     <= '0;
      high    <= '0;
      low_top <= 1'b0;
    end else if (load) begin
      low     <= load_value[15:0];
      high    <= load_value[31:16];
      low_top <= &load_value[15:2];
    end else begin
      low[1:0]  <= low_sum[1:0];
      low[15:2] <= low[15:2] + 14'(low_carry);
      high      <= high + 16'(wrap);
      if (low_carry) begin
        low_top <= low_below_top;
      end
    end
  end

  assign count = {high, low};

endmodule
