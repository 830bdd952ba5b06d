// Wrapping 32-bit event counter with a ring load port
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

  localparam int STEP_BITS = $clog2(EVENTS + 1);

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
  logic [STEP_BITS-1:0] step;

  always_comb begin
    step = '0;
    for (int i = 0; i < EVENTS; i++) begin
      step = step + STEP_BITS'(event_q[i]);
    end
  end

  // A ring write wins over the events of its cycle, which are lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (load) begin
      count <= load_value;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
