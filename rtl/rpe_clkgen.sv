// Divide-by-2 and divide-by-4 clocks from clk_lnk, restarted by lnk_sync.
// The divider flops sit at the clock pin and run early; the phase registers
// repeat their state on the balanced clk_lnk tree, so logic reads the phase
// from there. clk_fab toggles only at clk_mem rising edges, so every clk_fab
// rising edge coincides with a clk_mem rising edge. In test mode the muxes
// pass clk_lnk to both divided trees.
module rpe_clkgen (
  input  logic clk_lnk,
  input  logic test_mode,
  input  logic lnk_sync,
  output logic clk_mem,
  output logic clk_fab,
  output logic mem_phase,
  output logic fab_phase
);

  // sync port register
  logic sync_q;

  always_ff @(posedge clk_lnk) begin
    sync_q <= lnk_sync;
  end

  // dividers
  logic mem_div;
  logic fab_div;

  always_ff @(posedge clk_lnk) begin
    if (sync_q) begin
      mem_div <= 1'b0;
      fab_div <= 1'b0;
    end else begin
      mem_div <= ~mem_div;
      fab_div <= fab_div ^ ~mem_div;
    end
  end

  // phase registers
  always_ff @(posedge clk_lnk) begin
    if (sync_q) begin
      mem_phase <= 1'b0;
      fab_phase <= 1'b0;
    end else begin
      mem_phase <= ~mem_phase;
      fab_phase <= fab_phase ^ ~mem_phase;
    end
  end

  // The phase registers must track the dividers from the first sync pulse on.
  // Before it both may hold anything, so the check is inductive. The phase of
  // the divided clocks against clk_lnk is a rule of functional mode: in test
  // mode both divided clocks are clk_lnk.
  phase_restart: assert property (@(posedge clk_lnk) disable iff (test_mode)
    sync_q |=> (mem_div == 1'b0 && fab_div == 1'b0 && mem_phase == 1'b0 && fab_phase == 1'b0));

  phase_tracks_divider: assert property (@(posedge clk_lnk) disable iff (test_mode)
    (mem_phase == mem_div && fab_phase == fab_div) |=> (mem_phase == mem_div && fab_phase == fab_div));

  // divider bypass
  rpe_clkmux u_mem_mux (
    .clk_func  (mem_div),
    .clk_test  (clk_lnk),
    .test_mode (test_mode),
    .clk_out   (clk_mem)
  );

  rpe_clkmux u_fab_mux (
    .clk_func  (fab_div),
    .clk_test  (clk_lnk),
    .test_mode (test_mode),
    .clk_out   (clk_fab)
  );

endmodule
