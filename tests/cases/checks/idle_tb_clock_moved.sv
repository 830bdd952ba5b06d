// Idle testbench whose clk_lnk is driven from a parameter, so no half cycle can be set
`timescale 1ns / 1ps

module rpe_idle_tb;

  parameter real HALF_CYCLE = 0.5;

  logic clk_lnk = 1'b0;

  always #(HALF_CYCLE) clk_lnk = ~clk_lnk;

endmodule
