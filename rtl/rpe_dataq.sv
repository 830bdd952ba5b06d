// Data queue: eight 128x64 macros side by side as 128 lines of 512 bits
module rpe_dataq
  import rpe_pkg::*;
(
  input  logic           clk_mem,
  input  logic           mem_rst,

  // write side, from clk_lnk registers
  input  logic [2:0]     dq_wen,
  input  logic [511:0]   dq_wdata,

  // read side
  input  logic           dq_ren,
  input  logic [6:0]     dq_raddr,
  output logic [511:0]   dq_rdata
);

  localparam logic [2:0][6:0] FIRST = {7'(DQ_BASE2), 7'(DQ_BASE1), 7'(DQ_BASE0)};
  localparam logic [2:0][6:0] LAST  = {7'(DQ_BASE2 + DQ_SIZE2 - 1),
                                       7'(DQ_BASE1 + DQ_SIZE1 - 1),
                                       7'(DQ_BASE0 + DQ_SIZE0 - 1)};

  // write line per channel, kept as an absolute line number
  logic [2:0][6:0] line_wptr;

  for (genvar c = 0; c < 3; c++) begin : g_wptr
    always_ff @(posedge clk_mem) begin
      if (mem_rst) begin
        line_wptr[c] <= FIRST[c];
      end else if (dq_wen[c]) begin
        if (line_wptr[c] == LAST[c]) begin
          line_wptr[c] <= FIRST[c];
        end else begin
          line_wptr[c] <= line_wptr[c] + 7'd1;
        end
      end
    end
  end

  // write address
  logic       wen;
  logic [6:0] waddr;

  assign wen = |dq_wen;

  always_comb begin
    waddr = line_wptr[2];
    if (dq_wen[0]) begin
      waddr = line_wptr[0];
    end else if (dq_wen[1]) begin
      waddr = line_wptr[1];
    end
  end

  // macros
  for (genvar m = 0; m < 8; m++) begin : g_ram
    rpe_ram_128x64 u_ram (
      .wclk  (clk_mem),
      .wen   (wen),
      .waddr (waddr),
      .wdata (dq_wdata[64*m +: 64]),
      .rclk  (clk_mem),
      .ren   (dq_ren),
      .raddr (dq_raddr),
      .rdata (dq_rdata[64*m +: 64])
    );
  end

endmodule
