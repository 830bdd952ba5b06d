// Packer. The line writer walks the staged packets in order and builds each
// payload line in two pulls of four segments, one per clk_lnk cycle, ready for
// the next clk_mem edge. The header writer follows it with one header word per
// clk_mem edge and never passes it, so a header is written after its line. A line
// whose header is still waiting when the link side is reset gets that header
// before the link side restarts, because the data queue cannot take a line back.
// The queue write registers change only at clk_lnk edges where clk_mem falls and
// hold through the next clk_mem rising edge, so clk_mem never samples them as
// they change.
module rpe_packer
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  lnk_rst,
  input  logic                  mem_phase,
  input  logic                  mem_rst,
  input  logic                  fab_rst,
  output logic                  quiesce,

  input  logic [STAGE_PACKETS-1:0][63:0] entry_word,
  input  logic [STAGE_PACKETS-1:0][3:0]  entry_span,
  input  logic [STAGE_PACKETS-1:0]       entry_ended,
  input  logic [STAGE_PACKETS-1:0]       entry_judged,
  input  logic [STAGE_PACKETS-1:0]       entry_keep,
  input  logic [BEAT_SEGS-1:0][STAGE_SEGMENTS/BEAT_SEGS-1:0][63:0] ring,
  input  logic [SLOTS-1:0]      judge_valid,
  input  logic [SLOTS-1:0]      judge_keep,
  input  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] judge_idx,
  output logic                  entry_release,
  output logic [$clog2(STAGE_PACKETS)-1:0] entry_release_idx,
  output logic [3:0]            segment_release,

  output logic [3:0]            hq_wen,
  output logic [63:0]           hq_wdata,
  output logic                  hq3_word,
  output logic                  hq3_last,
  output logic [2:0]            dq_wen,
  output logic [511:0]          dq_wdata
);

  localparam int ROWS     = STAGE_SEGMENTS / BEAT_SEGS;
  localparam int POS_BITS = $clog2(STAGE_SEGMENTS);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int IDX_BITS = $clog2(STAGE_PACKETS);

  function automatic logic [POS_BITS-1:0] ring_add(logic [POS_BITS-1:0] position, logic [3:0] step);
    logic [POS_BITS:0] sum;
    sum = {1'b0, position} + (POS_BITS + 1)'(step);
    return (sum >= (POS_BITS + 1)'(STAGE_SEGMENTS)) ? POS_BITS'(sum - (POS_BITS + 1)'(STAGE_SEGMENTS))
                                                    : sum[POS_BITS-1:0];
  endfunction

  function automatic logic [3:0][ROWS-1:0] pull_rows(logic [POS_BITS-1:0] position);
    for (int b = 0; b < BEAT_SEGS; b++) begin
      logic [ROW_BITS-1:0] row;
      row = position[POS_BITS-1:2];
      if (b < int'(position[1:0])) begin
        row = (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
      end
      pull_rows[b] = ROWS'(1) << row;
    end
  endfunction

  // link reset with lines still owed their headers
  logic [STAGE_PACKETS-1:0] owed;
  logic        flushing;

  always_ff @(posedge clk) begin
    flushing <= lnk_rst || (flushing && (|owed));
  end

  assign quiesce = lnk_rst || flushing;

  // line writer
  logic [IDX_BITS:0]   line_ptr;
  logic [POS_BITS-1:0] line_pos;
  logic [3:0][ROWS-1:0] line_rows;
  logic                 second_pull;
  logic                 mgmt_full;
  logic [63:0]          mgmt_word;

  logic [1:0]  line_vc;
  logic [3:0]  line_len;
  logic [3:0]  line_span;
  logic        line_ended;
  logic        line_judged;
  logic        line_keep;

  assign line_vc     = entry_word[line_ptr[IDX_BITS-1:0]][21:20];
  assign line_len    = entry_word[line_ptr[IDX_BITS-1:0]][27:24];
  assign line_span   = entry_span[line_ptr[IDX_BITS-1:0]];

  // a decision made this cycle is seen before it reaches the entry marks
  assign line_ended = entry_ended[line_ptr[IDX_BITS-1:0]];

  always_comb begin
    line_judged = entry_judged[line_ptr[IDX_BITS-1:0]];
    line_keep   = entry_keep[line_ptr[IDX_BITS-1:0]];
    for (int k = 0; k < SLOTS; k++) begin
      if (judge_valid[k] && (judge_idx[k] == line_ptr[IDX_BITS-1:0])) begin
        line_judged = 1'b1;
        line_keep   = judge_keep[k];
      end
    end
  end

  // four segments from the ring, in stream order
  logic [3:0][63:0] bank_out;
  logic [3:0][63:0] pull_lane;

  always_comb begin
    for (int b = 0; b < BEAT_SEGS; b++) begin
      logic [ROWS-1:0] rows;
      rows        = second_pull ? {line_rows[b][ROWS-2:0], line_rows[b][ROWS-1]} : line_rows[b];
      bank_out[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        bank_out[b] = bank_out[b] | ({64{rows[r]}} & ring[b][r]);
      end
    end
    for (int i = 0; i < BEAT_SEGS; i++) begin
      logic [2:0] lane;
      lane         = {second_pull, 2'(i)};
      pull_lane[i] = (4'(lane) < line_len) ? bank_out[2'(i) + line_pos[1:0]] : '0;
    end
  end

  // The first pull of a line may start before the packet is judged, once its
  // segments are in the ring; the second pull writes the line only if the
  // packet is kept, and waits for the next clk_mem edge if it is not judged yet.
  logic line_domain_rst;
  logic line_skip;
  logic line_start;
  logic line_finish;
  logic line_mgmt;
  logic low_load;
  logic mgmt_load;
  logic line_advance;
  logic line_write;
  logic [POS_BITS-1:0] line_pos_next;

  always_comb begin
    line_domain_rst = (line_vc == 2'd3) ? fab_rst : mem_rst;
    // An entry without payload in the ring is passed as soon as it ends.
    line_skip       = !second_pull
                      && ((line_ended && (line_span == 4'd0))
                          || (line_judged && (!line_keep || line_domain_rst)));
    line_start      = !second_pull && !mem_phase && (line_judged ? line_keep : line_ended)
                      && !line_domain_rst && (line_vc != 2'd3) && (line_span != 4'd0);
    line_finish     = second_pull && mem_phase && line_judged;
    line_mgmt       = !second_pull && line_judged && line_keep && !line_domain_rst
                      && (line_vc == 2'd3) && (line_span != 4'd0) && !mgmt_full;
    // The clock gates load as the pulls do, whatever the domain resets say,
    // so that no gate enable comes from a clk_mem or clk_fab register. The
    // extra loads land while the register holds nothing that is read.
    low_load        = !second_pull && !mem_phase && (line_judged ? line_keep : line_ended)
                      && (line_vc != 2'd3) && (line_span != 4'd0);
    mgmt_load       = !second_pull && line_judged && line_keep
                      && (line_vc == 2'd3) && (line_span != 4'd0) && !mgmt_full;
    line_advance    = line_finish || line_skip || line_mgmt;
    line_write      = line_finish && line_keep && !mem_rst;
    line_pos_next   = ring_add(line_pos, line_span);
    // The first pull frees the four segments that it has read. The rest stay
    // until the second pull, which can wait a clk_mem cycle for the verdict.
    segment_release = '0;
    if (!quiesce) begin
      if (line_skip || line_mgmt) begin
        segment_release = line_span;
      end else if (line_start) begin
        segment_release = (line_span > 4'd4) ? 4'd4 : line_span;
      end else if (line_finish) begin
        segment_release = (line_span > 4'd4) ? line_span - 4'd4 : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce) begin
      line_ptr        <= '0;
      line_pos        <= '0;
      line_rows       <= pull_rows('0);
      second_pull     <= 1'b0;
    end else begin
      second_pull     <= line_start || (second_pull && !line_finish);
      if (line_advance) begin
        line_ptr  <= line_ptr + 1'b1;
        line_pos  <= line_pos_next;
        line_rows <= pull_rows(line_pos_next);
      end
    end
  end

  // The first pull waits in line_low, and the whole line loads at the second
  // pull, so every path to the macros gets 1 ns.
  logic [3:0][63:0] line_low;

  // One clock gate per 64-bit lane, so each gate sits by its lane's flops. The
  // lanes of dq_wdata follow the data macros.
  for (genvar lane = 0; lane < 4; lane++) begin : g_low
    logic low_clk;

    rpe_clkgate u_gate (
      .clk         (clk),
      .enable      (low_load),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      line_low[lane] <= pull_lane[lane];
    end
  end

  logic [511:0] line_next;

  assign line_next = {pull_lane, line_low};

  for (genvar lane = 0; lane < 8; lane++) begin : g_line
    logic line_clk;

    rpe_clkgate u_gate (
      .clk         (clk),
      .enable      (line_finish),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      dq_wdata[64 * lane +: 64] <= line_next[64 * lane +: 64];
    end
  end

  logic mgmt_clk;

  rpe_clkgate u_mgmt_gate (
    .clk         (clk),
    .enable      (mgmt_load),
    .test_enable (test_enable),
    .gated_clk   (mgmt_clk)
  );

  always_ff @(posedge mgmt_clk) begin
    mgmt_word <= pull_lane[0];
  end

  always_ff @(posedge clk) begin
    if (mem_phase) begin
      dq_wen <= (line_write && !quiesce) ? 3'(1 << line_vc) : 3'd0;
    end
  end

  // header writer
  logic [IDX_BITS:0] head_ptr;
  logic       mgmt_second;

  logic [63:0] head_word;
  logic [1:0]  head_vc;
  logic [3:0]  head_len;
  logic        head_judged;
  logic        head_keep;
  logic        head_passed;
  logic        head_domain_rst;

  assign head_word       = entry_word[head_ptr[IDX_BITS-1:0]];
  assign head_vc         = head_word[21:20];
  assign head_len        = head_word[27:24];
  assign head_judged     = entry_judged[head_ptr[IDX_BITS-1:0]];
  assign head_keep       = entry_keep[head_ptr[IDX_BITS-1:0]];
  assign head_passed     = head_ptr != line_ptr;
  assign head_domain_rst = (head_vc == 2'd3) ? fab_rst : mem_rst;

  logic head_advance;
  logic head_write;
  logic mgmt_write;
  logic word_load;
  logic word_mgmt;
  logic mgmt_next;

  always_comb begin
    head_advance = 1'b0;
    head_write   = 1'b0;
    mgmt_write   = 1'b0;
    word_load    = 1'b0;
    word_mgmt    = 1'b0;
    mgmt_next    = mgmt_second;
    if (quiesce) begin
      mgmt_next = 1'b0;
      if ((|owed) && owed[head_ptr[IDX_BITS-1:0]]) begin
        if (mem_phase) begin
          head_write   = !mem_rst;
          word_load    = 1'b1;
          head_advance = 1'b1;
        end
      end else if (|owed) begin
        head_advance = 1'b1;
      end
    end else if (mgmt_second) begin
      if (mem_phase) begin
        mgmt_write   = !fab_rst;
        word_load    = 1'b1;
        word_mgmt    = 1'b1;
        head_advance = 1'b1;
        mgmt_next    = 1'b0;
      end
    end else if (head_judged && head_passed) begin
      word_load = mem_phase && head_keep;
      if (!head_keep || head_domain_rst) begin
        head_advance = 1'b1;
      end else if (mem_phase) begin
        head_write = 1'b1;
        if ((head_vc == 2'd3) && (head_len != 4'd0)) begin
          mgmt_next = 1'b1;
        end else begin
          head_advance = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce && !(|owed)) begin
      head_ptr <= '0;
    end else if (head_advance) begin
      head_ptr <= head_ptr + 1'b1;
    end
    mgmt_second <= mgmt_next;
  end

  assign entry_release     = head_advance && !quiesce;
  assign entry_release_idx = head_ptr[IDX_BITS-1:0];

  // queue write registers; the write lands at the clk_mem edge that ends the next cycle
  always_ff @(posedge clk) begin
    if (mem_phase) begin
      hq_wen <= '0;
    end
    if (head_write) begin
      hq_wen   <= 4'(1 << head_vc);
      hq3_word <= 1'b0;
      hq3_last <= (head_len == 4'd0);
    end else if (mgmt_write) begin
      hq_wen   <= 4'b1000;
      hq3_word <= 1'b1;
      hq3_last <= 1'b1;
    end
  end

  // The header word's gate opens for every write the header writer attempts,
  // also one that a domain reset then drops, so that its enable comes from
  // clk_lnk registers alone. A dropped write sets no write enable.
  logic header_clk;

  rpe_clkgate u_header_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hq_wdata <= word_mgmt ? mgmt_word : head_word;
  end

  // management payload word, handed from the line writer to the header writer
  always_ff @(posedge clk) begin
    if (quiesce || fab_rst || mgmt_write) begin
      mgmt_full <= 1'b0;
    end else if (line_mgmt) begin
      mgmt_full <= 1'b1;
    end
  end

  // lines written and headers owed
  always_ff @(posedge clk) begin
    if (mem_rst) begin
      owed <= '0;
    end else begin
      if (line_write && !quiesce) begin
        owed[line_ptr[IDX_BITS-1:0]] <= 1'b1;
      end
      if (head_write) begin
        owed[head_ptr[IDX_BITS-1:0]] <= 1'b0;
      end
    end
  end

  // Queue writes change only where clk_mem falls. The registers' stability is
  // a rule of the functional clocks: in scan shift both divided clocks are
  // clk_lnk and test_enable opens the gates, so the gated registers load at
  // every clk_lnk edge.
  assert property (@(posedge clk) (head_write || mgmt_write || line_write) |-> mem_phase);
  assert property (@(posedge clk) disable iff (test_enable)
                   !mem_phase |=> $stable(hq_wen) && $stable(hq_wdata) && $stable(hq3_word)
                   && $stable(hq3_last) && $stable(dq_wen) && $stable(dq_wdata));
  assert property (@(posedge clk) mem_phase |=> $onehot0(hq_wen) && $onehot0(dq_wen));

endmodule
