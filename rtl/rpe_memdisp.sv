// DRAM port dispatcher for channels 0 to 2. A packet is picked one clk_mem
// cycle before it is offered, so its header can move into the stage register
// while its line is read, and both load the port registers at the next edge if
// the channel's ready is still high. Read pointers run ahead of the committed
// ones, which move only on a transfer, and a channel whose offer is withdrawn or
// whose staged packet cannot load falls back to its committed pointers.
module rpe_memdisp
  import rpe_pkg::*;
(
  input  logic             clk_mem,
  input  logic             mem_rst,

  // queue writes, counted here
  input  logic [2:0]       hq_wen,
  input  logic [2:0]       dq_wen,

  // header queues
  input  logic [2:0][6:0]  hq_wptr,
  output logic [2:0]       hq_ren,
  output logic [2:0][5:0]  hq_raddr,
  input  logic [2:0][63:0] hq_rdata,

  // data queue
  output logic             dq_ren,
  output logic [6:0]       dq_raddr,
  input  logic [511:0]     dq_rdata,

  // control
  input  logic [2:0]       mem_chan_en,

  // DRAM port
  input  logic [2:0]       dram_ready,
  output logic [2:0]       dram_valid,
  output logic [63:0]      dram_hdr,
  output logic [511:0]     dram_data,

  // tokens and counters
  output logic [2:0]       hq_free,
  output logic [2:0]       dq_free,
  output logic [2:0][6:0]  hq_used,
  output logic [2:0][5:0]  dq_used,
  output logic [2:0]       ev_dram_sent
);

  localparam logic [2:0][6:0] FIRST = {7'(DQ_BASE2), 7'(DQ_BASE1), 7'(DQ_BASE0)};
  localparam logic [2:0][6:0] LAST  = {7'(DQ_BASE2 + DQ_SIZE2 - 1),
                                       7'(DQ_BASE1 + DQ_SIZE1 - 1),
                                       7'(DQ_BASE0 + DQ_SIZE0 - 1)};

  localparam logic [2:0][5:0] LINES = {6'(DQ_SIZE2), 6'(DQ_SIZE1), 6'(DQ_SIZE0)};

  // transfer, load and fall-back
  logic [2:0]  stage_pick;
  logic        stage_payload;
  logic [63:0] stage_hdr;
  logic        port_payload;
  logic [2:0]  transfer;
  logic [2:0]  load;
  logic [2:0]  rollback;

  assign transfer = dram_valid & dram_ready;
  assign load     = stage_pick & dram_ready & mem_chan_en;
  assign rollback = (stage_pick & ~load) | (dram_valid & ~dram_ready);

  // head of each channel
  logic [2:0] head_valid;
  logic [2:0] head_payload;

  for (genvar c = 0; c < 3; c++) begin : g_head
    assign head_payload[c] = |hq_rdata[c][27:24];
  end

  // round robin
  // The pick is for the next cycle's offer, so it counts the staged channel as
  // the last one sent when it loads now.
  logic [2:0] last_sent;
  logic [2:0] base;
  logic [2:0] eligible;
  logic [2:0] pick;

  assign eligible = dram_ready & mem_chan_en & head_valid;

  always_comb begin
    if (|load) begin
      base = stage_pick;
    end else if (|transfer) begin
      base = dram_valid;
    end else begin
      base = last_sent;
    end
  end

  always_comb begin
    pick = 3'b000;
    case (base)
      3'b001: begin
        if (eligible[1]) begin
          pick = 3'b010;
        end else if (eligible[2]) begin
          pick = 3'b100;
        end else if (eligible[0]) begin
          pick = 3'b001;
        end
      end
      3'b010: begin
        if (eligible[2]) begin
          pick = 3'b100;
        end else if (eligible[0]) begin
          pick = 3'b001;
        end else if (eligible[1]) begin
          pick = 3'b010;
        end
      end
      default: begin
        if (eligible[0]) begin
          pick = 3'b001;
        end else if (eligible[1]) begin
          pick = 3'b010;
        end else if (eligible[2]) begin
          pick = 3'b100;
        end
      end
    endcase
  end

  // read pointers
  logic [2:0][6:0] hdr_spec_ptr;
  logic [2:0][6:0] hdr_spec_next;
  logic [2:0][6:0] hdr_commit_ptr;
  logic [2:0][6:0] hdr_commit_next;
  logic [2:0][6:0] line_spec_ptr;
  logic [2:0][6:0] line_spec_next;
  logic [2:0][6:0] line_commit_ptr;
  logic [2:0][6:0] line_commit_next;
  logic [2:0][6:0] line_spec_step;
  logic [2:0][6:0] line_commit_step;

  for (genvar c = 0; c < 3; c++) begin : g_ptr

    assign line_spec_step[c]   = (line_spec_ptr[c] == LAST[c]) ? FIRST[c] : line_spec_ptr[c] + 7'd1;
    assign line_commit_step[c] = (line_commit_ptr[c] == LAST[c]) ? FIRST[c] : line_commit_ptr[c] + 7'd1;

    assign hdr_commit_next[c]  = transfer[c] ? hdr_commit_ptr[c] + 7'd1 : hdr_commit_ptr[c];
    assign line_commit_next[c] = (transfer[c] && port_payload) ? line_commit_step[c] : line_commit_ptr[c];

    always_comb begin
      hdr_spec_next[c]  = hdr_spec_ptr[c];
      line_spec_next[c] = line_spec_ptr[c];
      if (pick[c]) begin
        hdr_spec_next[c] = hdr_spec_ptr[c] + 7'd1;
        if (head_payload[c]) begin
          line_spec_next[c] = line_spec_step[c];
        end
      end else if (rollback[c]) begin
        hdr_spec_next[c]  = hdr_commit_next[c];
        line_spec_next[c] = line_commit_next[c];
      end
    end

    // The head is read again whenever its pointer moves or the entry was not yet
    // written, because a read in the cycle of the write returns the old word.
    assign hq_ren[c]   = pick[c] | rollback[c] | ~head_valid[c];
    assign hq_raddr[c] = hdr_spec_next[c][5:0];

    always_ff @(posedge clk_mem) begin
      if (mem_rst) begin
        hdr_spec_ptr[c]    <= '0;
        hdr_commit_ptr[c]  <= '0;
        line_spec_ptr[c]   <= FIRST[c];
        line_commit_ptr[c] <= FIRST[c];
        head_valid[c]      <= 1'b0;
      end else begin
        hdr_spec_ptr[c]    <= hdr_spec_next[c];
        hdr_commit_ptr[c]  <= hdr_commit_next[c];
        line_spec_ptr[c]   <= line_spec_next[c];
        line_commit_ptr[c] <= line_commit_next[c];
        head_valid[c]      <= hdr_spec_next[c] != hq_wptr[c];
      end
    end

  end

  // line read
  logic pick_payload;

  assign pick_payload = |(pick & head_payload);
  assign dq_ren       = pick_payload;

  assign dq_raddr = ({7{pick[0]}} & line_spec_ptr[0])
                  | ({7{pick[1]}} & line_spec_ptr[1])
                  | ({7{pick[2]}} & line_spec_ptr[2]);

  // stage
  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      stage_pick    <= '0;
      stage_payload <= 1'b0;
    end else begin
      stage_pick    <= pick;
      stage_payload <= pick_payload;
    end
  end

  always_ff @(posedge clk_mem) begin
    stage_hdr <= ({64{pick[0]}} & hq_rdata[0])
               | ({64{pick[1]}} & hq_rdata[1])
               | ({64{pick[2]}} & hq_rdata[2]);
  end

  // port registers
  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      dram_valid   <= '0;
      dram_hdr     <= '0;
      dram_data    <= '0;
      port_payload <= 1'b0;
    end else begin
      dram_valid   <= load;
      dram_hdr     <= (|load) ? stage_hdr : '0;
      dram_data    <= (|load && stage_payload) ? dq_rdata : '0;
      port_payload <= |load && stage_payload;
    end
  end

  // free pulses and entries in use
  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      hq_free   <= '0;
      dq_free   <= '0;
      last_sent <= 3'b100;
    end else begin
      hq_free <= transfer;
      dq_free <= transfer & {3{port_payload}};
      if (|transfer) begin
        last_sent <= dram_valid;
      end
    end
  end

  assign ev_dram_sent = hq_free;

  // Simulation may start from any state, so the checks arm at the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_used
    always_ff @(posedge clk_mem) begin
      if (mem_rst) begin
        hq_used[c] <= '0;
        dq_used[c] <= '0;
      end else begin
        case ({hq_wen[c], transfer[c]})
          2'b10:   hq_used[c] <= hq_used[c] + 7'd1;
          2'b01:   hq_used[c] <= hq_used[c] - 7'd1;
          default: hq_used[c] <= hq_used[c];
        endcase
        case ({dq_wen[c], transfer[c] && port_payload})
          2'b10:   dq_used[c] <= dq_used[c] + 6'd1;
          2'b01:   dq_used[c] <= dq_used[c] - 6'd1;
          default: dq_used[c] <= dq_used[c];
        endcase
      end
    end

    // invariants
    assert property (@(posedge clk_mem) disable iff (mem_rst) checks_armed |->
      hq_used[c] == hq_wptr[c] - hdr_commit_ptr[c]);

    assert property (@(posedge clk_mem) disable iff (mem_rst)
      checks_armed && hq_wen[c] |-> hq_used[c] < 7'd64);

    assert property (@(posedge clk_mem) disable iff (mem_rst)
      checks_armed && dq_wen[c] |-> dq_used[c] < LINES[c]);
  end

  assert property (@(posedge clk_mem) disable iff (mem_rst) checks_armed |->
    $onehot0(dram_valid));

  assert property (@(posedge clk_mem) disable iff (mem_rst) checks_armed |->
    $onehot0(stage_pick));

  assert property (@(posedge clk_mem) disable iff (mem_rst) checks_armed |->
    !(|(pick & rollback)));

endmodule
