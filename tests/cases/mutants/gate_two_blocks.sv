// Bad input for the gate rewrite: one gated clock drives two blocks
module gate_two_blocks (
  input  logic       clk,
  input  logic       load,
  input  logic [1:0] data,
  output logic [1:0] held
);

  logic held_clk;

  rpe_clkgate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (1'b0),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held[0] <= data[0];
  end

  always_ff @(posedge held_clk) begin
    held[1] <= data[1];
  end

endmodule
