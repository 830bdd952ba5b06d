// Clock gate: the kit's integrated gate, a latch on the low phase and an AND.
// test_enable opens it for scan shift, whatever the enable.
module rpe_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
