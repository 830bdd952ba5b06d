// Header queues: one 64x64 macro per virtual channel, with the write pointers
module rpe_hdrq (
  input  logic             clk_mem,
  input  logic             clk_fab,
  input  logic             mem_rst,
  input  logic             fab_rst,

  // write side, from clk_lnk registers
  input  logic [3:0]       hq_wen,
  input  logic [63:0]      hq_wdata,
  input  logic             hq3_word,
  input  logic             hq3_last,

  // channels 0 to 2, read on clk_mem
  output logic [2:0][6:0]  hq_wptr,
  input  logic [2:0]       hq_ren,
  input  logic [2:0][5:0]  hq_raddr,
  output logic [2:0][63:0] hq_rdata,

  // channel 3, read on clk_fab
  output logic [5:0]       hq3_wptr,
  input  logic             hq3_ren,
  input  logic [5:0]       hq3_raddr,
  output logic [63:0]      hq3_rdata
);

  // memory channels
  for (genvar c = 0; c < 3; c++) begin : g_mem

    always_ff @(posedge clk_mem) begin
      if (mem_rst) begin
        hq_wptr[c] <= '0;
      end else if (hq_wen[c]) begin
        hq_wptr[c] <= hq_wptr[c] + 7'd1;
      end
    end

    rpe_ram_64x64 u_ram (
      .wclk  (clk_mem),
      .wen   (hq_wen[c]),
      .waddr (hq_wptr[c][5:0]),
      .wdata (hq_wdata),
      .rclk  (clk_mem),
      .ren   (hq_ren[c]),
      .raddr (hq_raddr[c]),
      .rdata (hq_rdata[c])
    );

  end

  // management channel
  // The record pointer is a clk_mem register under fab_rst, because channel 3
  // drains on clk_fab. fab_rst comes from a clk_fab register and is timed at 2 ns.
  always_ff @(posedge clk_mem) begin
    if (fab_rst) begin
      hq3_wptr <= '0;
    end else if (hq_wen[3] && hq3_last) begin
      hq3_wptr <= hq3_wptr + 6'd1;
    end
  end

  rpe_ram_64x64 u_ram3 (
    .wclk  (clk_mem),
    .wen   (hq_wen[3]),
    .waddr ({hq3_wptr[4:0], hq3_word}),
    .wdata (hq_wdata),
    .rclk  (clk_fab),
    .ren   (hq3_ren),
    .raddr (hq3_raddr),
    .rdata (hq3_rdata)
  );

endmodule
