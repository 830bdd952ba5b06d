// Control registers and event counters of the register ring. Each group
// lives in its home domain (clk_lnk, clk_mem, clk_fab) under that domain's
// reset, and is reached from the ring node through one toggle handshake per
// domain. The ring node holds index, write flag and data stable while a
// request is pending, so they are read here without further synchronization.
module rpe_regs #(
  parameter int SLOTS = 3
) (
  input  logic                  clk_lnk,
  input  logic                  clk_mem,
  input  logic                  clk_fab,
  input  logic                  lnk_rst,
  input  logic                  mem_rst,
  input  logic                  fab_rst,

  // ring node crossing
  input  logic [2:0]            req_toggle,
  input  logic [2:0]            req_write,
  input  logic [3:0]            req_index,
  input  logic [31:0]           req_wdata,
  output logic [2:0]            ack_toggle,
  output logic [2:0]            resp_error,
  output logic [2:0][31:0]      resp_data,

  // link side
  input  logic [SLOTS-1:0]      ev_accept,
  input  logic [SLOTS-1:0]      ev_crc_err,
  input  logic [SLOTS-1:0]      ev_frame_err,
  input  logic [SLOTS-1:0]      ev_seq_ahead,
  input  logic [SLOTS-1:0]      ev_dup,
  input  logic [SLOTS-1:0]      ev_drop,
  input  logic                  ev_nak,
  input  logic [11:0]           lnk_expected_seq,
  input  logic                  lnk_nak_pending,
  output logic                  lnk_crc_check_en,

  // DRAM side
  input  logic [2:0]            ev_dram_sent,
  output logic [2:0]            mem_chan_en,

  // fabric side
  input  logic                  ev_fab_sent,
  output logic                  fab_en
);

  // clk_lnk: LNK_CTRL 0x00, LNK_STATUS 0x01, counters 0x02 to 0x08

  logic        lnk_access;
  logic [31:0] lnk_read;
  logic        lnk_ctrl_write;

  rpe_reg_port u_lnk_port (
    .clk        (clk_lnk),
    .rst        (lnk_rst),
    .req_toggle (req_toggle[0]),
    .read_value (lnk_read),
    .access     (lnk_access),
    .ack_toggle (ack_toggle[0]),
    .resp_error (resp_error[0]),
    .resp_data  (resp_data[0])
  );

  assign lnk_ctrl_write = lnk_access & req_write[0] & (req_index == 4'd0);

  always_ff @(posedge clk_lnk) begin
    if (lnk_rst) begin
      lnk_crc_check_en <= 1'b1;
    end else if (lnk_ctrl_write) begin
      lnk_crc_check_en <= req_wdata[0];
    end
  end

  // link counters, in address order from 0x02
  localparam int LNK_COUNTERS = 7;

  logic [LNK_COUNTERS-1:0][SLOTS-1:0] lnk_events;
  logic [LNK_COUNTERS-1:0][31:0]      lnk_count;
  logic [LNK_COUNTERS-1:0]            lnk_load;

  assign lnk_events[0] = ev_accept;
  assign lnk_events[1] = ev_crc_err;
  assign lnk_events[2] = ev_frame_err;
  assign lnk_events[3] = ev_seq_ahead;
  assign lnk_events[4] = ev_dup;
  assign lnk_events[5] = ev_drop;
  assign lnk_events[6] = SLOTS'(ev_nak);

  for (genvar i = 0; i < LNK_COUNTERS; i++) begin : g_lnk_count
    localparam int EVENTS = (i == LNK_COUNTERS - 1) ? 1 : SLOTS;

    assign lnk_load[i] = lnk_access & req_write[0] & (req_index == 4'(i + 2));

    rpe_counter #(
      .EVENTS (EVENTS)
    ) u_count (
      .clk        (clk_lnk),
      .rst        (lnk_rst),
      .event_in   (lnk_events[i][EVENTS-1:0]),
      .load       (lnk_load[i]),
      .load_value (req_wdata),
      .count      (lnk_count[i])
    );
  end

  always_comb begin
    case (req_index)
      4'd0:    lnk_read = {31'd0, lnk_crc_check_en};
      4'd1:    lnk_read = {19'd0, lnk_nak_pending, lnk_expected_seq};
      4'd2:    lnk_read = lnk_count[0];
      4'd3:    lnk_read = lnk_count[1];
      4'd4:    lnk_read = lnk_count[2];
      4'd5:    lnk_read = lnk_count[3];
      4'd6:    lnk_read = lnk_count[4];
      4'd7:    lnk_read = lnk_count[5];
      4'd8:    lnk_read = lnk_count[6];
      default: lnk_read = '0;
    endcase
  end

  // clk_mem: MEM_CTRL 0x40, DRAM_SENT_COUNT0 to 2 at 0x41 to 0x43

  logic           mem_access;
  logic [31:0]    mem_read;
  logic           mem_ctrl_write;
  logic [2:0][31:0] dram_count;

  rpe_reg_port u_mem_port (
    .clk        (clk_mem),
    .rst        (mem_rst),
    .req_toggle (req_toggle[1]),
    .read_value (mem_read),
    .access     (mem_access),
    .ack_toggle (ack_toggle[1]),
    .resp_error (resp_error[1]),
    .resp_data  (resp_data[1])
  );

  assign mem_ctrl_write = mem_access & req_write[1] & (req_index[1:0] == 2'd0);

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      mem_chan_en <= 3'b111;
    end else if (mem_ctrl_write) begin
      mem_chan_en <= req_wdata[2:0];
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_dram_count
    rpe_counter #(
      .EVENTS (1)
    ) u_count (
      .clk        (clk_mem),
      .rst        (mem_rst),
      .event_in   (ev_dram_sent[c]),
      .load       (mem_access & req_write[1] & (req_index[1:0] == 2'(c + 1))),
      .load_value (req_wdata),
      .count      (dram_count[c])
    );
  end

  always_comb begin
    case (req_index[1:0])
      2'd0:    mem_read = {29'd0, mem_chan_en};
      2'd1:    mem_read = dram_count[0];
      2'd2:    mem_read = dram_count[1];
      default: mem_read = dram_count[2];
    endcase
  end

  // clk_fab: FAB_CTRL 0x80, FAB_SENT_COUNT 0x81

  logic        fab_access;
  logic [31:0] fab_read;
  logic        fab_ctrl_write;
  logic [31:0] fab_count;

  rpe_reg_port u_fab_port (
    .clk        (clk_fab),
    .rst        (fab_rst),
    .req_toggle (req_toggle[2]),
    .read_value (fab_read),
    .access     (fab_access),
    .ack_toggle (ack_toggle[2]),
    .resp_error (resp_error[2]),
    .resp_data  (resp_data[2])
  );

  assign fab_ctrl_write = fab_access & req_write[2] & ~req_index[0];

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      fab_en <= 1'b1;
    end else if (fab_ctrl_write) begin
      fab_en <= req_wdata[0];
    end
  end

  rpe_counter #(
    .EVENTS (1)
  ) u_fab_count (
    .clk        (clk_fab),
    .rst        (fab_rst),
    .event_in   (ev_fab_sent),
    .load       (fab_access & req_write[2] & req_index[0]),
    .load_value (req_wdata),
    .count      (fab_count)
  );

  assign fab_read = req_index[0] ? fab_count : {31'd0, fab_en};

endmodule
