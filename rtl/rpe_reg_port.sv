// Home-domain side of one register ring handshake
module rpe_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_toggle,
  input  logic [31:0] read_value,
  output logic        access,
  output logic        ack_toggle,
  output logic        resp_error,
  output logic [31:0] resp_data
);

  logic req_seen;
  logic pending;

  rpe_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (req_toggle),
    .q   (req_seen)
  );

  assign pending = req_seen ^ ack_toggle;
  assign access  = pending & ~rst;

  // The acknowledge follows the request in every cycle, in reset as well, so
  // a request that meets the domain reset is answered with the error flag and
  // the reset never leaves a stale request behind. It needs no reset value.
  always_ff @(posedge clk) begin
    ack_toggle <= req_seen;
  end

  // The response changes only together with the acknowledge, so it is stable
  // whenever the ring node samples it.
  always_ff @(posedge clk) begin
    if (pending) begin
      resp_error <= rst;
      resp_data  <= rst ? '0 : read_value;
    end
  end

endmodule
