// Token accounting for the four header queues and three data partitions
module rpe_tokens
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                  clk,
  input  logic                  quiesce,
  input  logic                  mem_phase,
  input  logic                  fab_phase,
  input  logic                  mem_rst,
  input  logic                  fab_rst,

  input  logic [3:0][1:0]       hdr_taken,
  input  logic [2:0][1:0]       dat_taken,
  output logic [3:0][2*SLOTS-1:0] hdr_room,
  output logic [2:0][2*SLOTS-1:0] dat_room,

  input  logic [2:0]            hq_free,
  input  logic [2:0]            dq_free,
  input  logic                  hq3_free,
  input  logic [2:0][6:0]       hq_used,
  input  logic [2:0][5:0]       dq_used,
  input  logic [5:0]            hq3_used,

  output logic [3:0]            tx_tok_hdr,
  output logic [2:0]            tx_tok_dat
);

  // reload once the link side leaves reset
  logic quiesce_q;
  logic reload;

  always_ff @(posedge clk) begin
    quiesce_q <= quiesce;
  end

  assign reload = quiesce_q && !quiesce;

  // The free pulses last a whole clk_mem or clk_fab cycle, so each one is
  // taken in the first clk_lnk cycle of that cycle only.
  logic mem_first;
  logic fab_first;

  assign mem_first = mem_phase;
  assign fab_first = mem_phase && fab_phase;

  // memory channels
  for (genvar c = 0; c < 3; c++) begin : g_mem
    rpe_token_count #(
      .WIDTH    (7),
      .CAPACITY (HDRQ_DEPTH),
      .SLOTS    (SLOTS)
    ) u_hdr (
      .clk       (clk),
      .hold      (quiesce),
      .reload    (reload),
      .used      (hq_used[c]),
      .drain_rst (mem_rst),
      .freed     (hq_free[c] && mem_first),
      .taken     (hdr_taken[c]),
      .room      (hdr_room[c]),
      .token     (tx_tok_hdr[c])
    );

    rpe_token_count #(
      .WIDTH    (6),
      .CAPACITY ((c == 0) ? DQ_SIZE0 : (c == 1) ? DQ_SIZE1 : DQ_SIZE2),
      .SLOTS    (SLOTS)
    ) u_dat (
      .clk       (clk),
      .hold      (quiesce),
      .reload    (reload),
      .used      (dq_used[c]),
      .drain_rst (mem_rst),
      .freed     (dq_free[c] && mem_first),
      .taken     (dat_taken[c]),
      .room      (dat_room[c]),
      .token     (tx_tok_dat[c])
    );
  end

  // management channel, one token per record
  rpe_token_count #(
    .WIDTH    (6),
    .CAPACITY (MGMTQ_RECORDS),
    .SLOTS    (SLOTS)
  ) u_hdr3 (
    .clk       (clk),
    .hold      (quiesce),
    .reload    (reload),
    .used      (hq3_used),
    .drain_rst (fab_rst),
    .freed     (hq3_free && fab_first),
    .taken     (hdr_taken[3]),
    .room      (hdr_room[3]),
    .token     (tx_tok_hdr[3])
  );

endmodule
