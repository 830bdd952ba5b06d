// Clock gate wrapper for the mutant proofs, whose readers take no kit cell:
// the kit gate's function, a latch open while the clock is low, then an AND
module rpe_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable || test_enable;
    end
  end

  assign gated_clk = clk && open_q;

endmodule
