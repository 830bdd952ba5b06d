// Clock gate enables in the four-state reset run, bound into every kit gate cell
`timescale 1ns / 1ps

package rpe_gate_xprobe_pkg;

  logic checking = 1'b0;
  int   gates = 0;
  int   clocked = 0;
  int   unclocked_shown = 0;
  int   unknown_gates = 0;
  int   unknown_samples = 0;

endpackage

module rpe_gate_xprobe (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  import rpe_gate_xprobe_pkg::*;

  string path;
  int    samples = 0;
  bit    seen_unknown = 1'b0;

  // The probe's own name is cut off, so the lines name the gate cell.
  initial begin
    path = $sformatf("%m");
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        path = path.substr(0, index - 1);
        break;
      end
    end
    gates++;
  end

  always @(posedge CLK) begin
    if (checking) begin
      if (samples == 0) begin
        clocked++;
      end
      samples++;
      if ($isunknown(ENA) || $isunknown(SE)) begin
        unknown_samples++;
        if (!seen_unknown) begin
          unknown_gates++;
          seen_unknown = 1'b1;
        end
        if (unknown_samples <= 10) begin
          $display("XCHECK unknown gate %s %s at %t", $isunknown(ENA) ? "enable" : "test enable", path, $realtime);
        end
      end
    end
  end

  final begin
    if (samples == 0 && unclocked_shown < 10) begin
      unclocked_shown++;
      $display("XCHECK gate %s never clocked after reset", path);
    end
  end

endmodule

// Verdict, bound into the testbench so that it samples in the bench's own window
module rpe_gate_xreport (
  input logic clk_lnk,
  input logic checking
);

  import rpe_gate_xprobe_pkg::*;

  int cycles = 0;
  int expected = 1;

  always @(checking) begin
    rpe_gate_xprobe_pkg::checking = checking;
  end

  always @(posedge clk_lnk) begin
    if (checking) begin
      cycles++;
    end
  end

  // At least one gate is always expected, so that a design without any fails.
  initial begin
    void'($value$plusargs("xcheck_gates=%d", expected));
    if (expected < 1) begin
      expected = 1;
    end
  end

  final begin
    if (cycles == 0) begin
      $error("XCHECK GATES FAIL: the check window never opened");
    end else if (gates == 0) begin
      $error("XCHECK GATES FAIL: no clock gates found, at least %0d expected", expected);
    end else if (gates < expected) begin
      $error("XCHECK GATES FAIL: %0d clock gates found, at least %0d expected", gates, expected);
    end else if (unknown_gates > 0) begin
      $error("XCHECK GATES FAIL: %0d of %0d clock gates had an unknown enable, in %0d samples", unknown_gates, gates, unknown_samples);
    end else if (clocked < gates) begin
      // A gate whose clock never rose in the window has not been checked.
      $error("XCHECK GATES FAIL: %0d of %0d clock gates were never clocked after reset", gates - clocked, gates);
    end else begin
      $display("XCHECK GATES PASS: %0d clock gates, no enable unknown for %0d clk_lnk cycles after reset", gates, cycles);
    end
  end

endmodule

// Every gate master of the kit, in all three flavours, since the flow may resize
// and swap the gate cells. The L and SL masters exist only as the copies that
// the check makes of the kit's RVT models.
`define RPE_GATE_XPROBE(size) \
  bind ICG``size``_ASAP7_75t_R  rpe_gate_xprobe u_xprobe (.CLK(CLK), .ENA(ENA), .SE(SE)); \
  bind ICG``size``_ASAP7_75t_L  rpe_gate_xprobe u_xprobe (.CLK(CLK), .ENA(ENA), .SE(SE)); \
  bind ICG``size``_ASAP7_75t_SL rpe_gate_xprobe u_xprobe (.CLK(CLK), .ENA(ENA), .SE(SE));

`RPE_GATE_XPROBE(x1)
`RPE_GATE_XPROBE(x2)
`RPE_GATE_XPROBE(x2p67DC)
`RPE_GATE_XPROBE(x3)
`RPE_GATE_XPROBE(x4)
`RPE_GATE_XPROBE(x4DC)
`RPE_GATE_XPROBE(x5)
`RPE_GATE_XPROBE(x5p33DC)
`RPE_GATE_XPROBE(x6p67DC)
`RPE_GATE_XPROBE(x8DC)

`undef RPE_GATE_XPROBE

bind rpe_xcheck_tb rpe_gate_xreport u_gate_xreport (.clk_lnk(clk_lnk), .checking(checking));
