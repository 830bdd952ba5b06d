// Reset synchronizer: the pin is asynchronous, the output is a synchronous
// active-high reset of the domain. In test mode the pin drives the reset
// directly, so that scan controls it.
module rpe_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= ~rst_in_n;
    held <= meta;
  end

  assign rst_out = test_mode ? ~rst_in_n : held;

endmodule
