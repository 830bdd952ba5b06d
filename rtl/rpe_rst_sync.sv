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

  logic rst_pin;

  assign rst_pin = ~rst_in_n;

  rpe_clkmux u_bypass (
    .clk_func  (held),
    .clk_test  (rst_pin),
    .test_mode (test_mode),
    .clk_out   (rst_out)
  );

endmodule
