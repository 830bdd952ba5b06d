// Staging buffer. A packet that can still be valid takes one of 16 entries when
// its header arrives, and its payload segments take ring positions only as they
// arrive, in stream order, so each packet's payload is contiguous in the ring and
// its span (the segments actually written) is stored with the entry. The slot
// cycle allocates entries and ranks the beat's payload; the next cycle checks
// ring room, writes the ring and closes the spans. The checker later marks each
// entry kept or dropped, and the packer frees entries and spans in order.
module rpe_stage
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                                   clk,
  input  logic                                   test_enable,
  input  logic                                   quiesce,
  input  logic                                   mem_rst,
  input  logic                                   fab_rst,

  input  slot_t [SLOTS-1:0]                      slot,
  output logic [SLOTS-1:0]                       staged,
  output logic [SLOTS-1:0]                       staged_entry,
  output logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] staged_idx,

  input  logic [SLOTS-1:0]                       judge_valid,
  input  logic [SLOTS-1:0]                       judge_keep,
  input  logic [SLOTS-1:0][$clog2(STAGE_PACKETS)-1:0] judge_idx,

  output logic [STAGE_PACKETS-1:0][63:0]         entry_word,
  output logic [STAGE_PACKETS-1:0][3:0]          entry_span,
  output logic [STAGE_PACKETS-1:0]               entry_ended,
  output logic [STAGE_PACKETS-1:0]               entry_judged,
  output logic [STAGE_PACKETS-1:0]               entry_keep,
  output logic [BEAT_SEGS-1:0][STAGE_SEGMENTS/BEAT_SEGS-1:0][63:0] ring,

  input  logic [11:0]                            expected_seq,
  input  logic                                   expected_drop,

  input  logic                                   entry_release,
  input  logic [$clog2(STAGE_PACKETS)-1:0]      entry_release_idx,
  input  logic [3:0]                             segment_release
);

  localparam int ROWS       = STAGE_SEGMENTS / BEAT_SEGS;
  localparam int POS_BITS   = $clog2(STAGE_SEGMENTS);
  localparam int ROW_BITS   = $clog2(ROWS);
  localparam int FREE_BITS  = $clog2(STAGE_SEGMENTS + 1);
  localparam int IDX_BITS   = $clog2(STAGE_PACKETS);
  localparam int COUNT_BITS = $clog2(STAGE_PACKETS + 1);

  function automatic logic [POS_BITS-1:0] ring_add(logic [POS_BITS-1:0] position, logic [2:0] step);
    logic [POS_BITS:0] sum;
    sum = {1'b0, position} + (POS_BITS + 1)'(step);
    return (sum >= (POS_BITS + 1)'(STAGE_SEGMENTS)) ? POS_BITS'(sum - (POS_BITS + 1)'(STAGE_SEGMENTS))
                                                    : sum[POS_BITS-1:0];
  endfunction

  // row of the segment that a bank takes from four positions starting at position
  function automatic logic [ROWS-1:0] bank_row(logic [POS_BITS-1:0] position, int bank);
    logic [ROW_BITS-1:0] row;
    row = position[POS_BITS-1:2];
    if (bank < int'(position[1:0])) begin
      row = (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
    end
    return ROWS'(1) << row;
  endfunction

  // open packet as seen by allocation, carried into the next beat
  logic                open_alloc;
  logic [IDX_BITS-1:0] open_idx;
  logic [3:0]          open_left;

  // allocation state
  logic [IDX_BITS-1:0]   tail_idx;
  logic [COUNT_BITS-1:0] free_packets;

  // After the expected packet is dropped, every packet behind it is dropped too
  // until its replay arrives, so those packets get no entry and the replay
  // finds room. The replay is the first fresh slot that carries the expected
  // sequence number.
  logic                  seeking;
  logic [SLOTS-1:0]      expected_here;
  logic [SLOTS-1:0]      admitted;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      expected_here[k] = slot[k].valid && slot[k].first && (slot[k].seg[0][19:8] == expected_seq);
      found            = found || expected_here[k];
      admitted[k]      = !seeking || found;
    end
  end

  // slot decode
  logic [SLOTS-1:0]      carried;
  logic [SLOTS-1:0]      fits;
  logic [SLOTS-1:0][3:0] hdr_len;
  logic                  carried_proper;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [2:0] count;
      logic [1:0] vc;
      logic       fresh;
      logic       proper;
      logic       legal;
      count      = slot[k].count;
      hdr_len[k] = slot[k].seg[0][27:24];
      vc         = slot[k].seg[0][21:20];
      carried[k] = (k == 0) && slot[k].valid && !slot[k].first;
      fresh      = slot[k].valid && slot[k].first;
      legal      = (hdr_len[k] <= 4'(MAX_PAYLOAD))
                   && ((vc != 2'd3) || (hdr_len[k] <= 4'(MGMT_PAYLOAD)));
      // the slot ends at the trailer position, or before it
      case (count)
        3'd1:    proper = !slot[k].last;
        3'd2:    proper = slot[k].last ? (hdr_len[k] == 4'd0) : (hdr_len[k] != 4'd0);
        3'd3:    proper = slot[k].last ? (hdr_len[k] == 4'd1) : (hdr_len[k] >= 4'd2);
        3'd4:    proper = slot[k].last ? (hdr_len[k] == 4'd2) : (hdr_len[k] >= 4'd3);
        default: proper = 1'b0;
      endcase
      fits[k] = fresh && legal && proper && admitted[k];
    end

    // A carried packet closed before its trailer position has a framing error,
    // so its segments of this beat are not written.
    carried_proper = !slot[0].last || ({1'b0, slot[0].count} == open_left + 4'd1);
  end

  // Entries in stream order, at most two new ones a beat. A slot gets an entry
  // if there are more free entries than fitting slots ahead of it, which equals
  // counting the entries taken ahead of it and keeps the allocation shallow.
  logic [SLOTS-1:0]                         entries_beyond;
  logic [SLOTS-1:0][IDX_BITS-1:0]           tail_plus;
  logic [SLOTS-1:0][STAGE_PACKETS-1:0]      tail_select;
  logic [SLOTS-1:0]                         alloc;
  logic [SLOTS-1:0][IDX_BITS-1:0]           alloc_idx;
  logic [SLOTS-1:0][STAGE_PACKETS-1:0]      alloc_entry;
  logic [1:0]                               taken_packets;

  always_comb begin
    logic [SLOTS-1:0] ahead;
    for (int n = 0; n < SLOTS; n++) begin
      entries_beyond[n] = (free_packets > COUNT_BITS'(n));
      tail_plus[n]      = tail_idx + IDX_BITS'(n);
      tail_select[n]    = STAGE_PACKETS'(1) << tail_plus[n];
    end
    ahead = SLOTS'(1);
    for (int k = 0; k < SLOTS; k++) begin
      alloc[k]       = fits[k] && !quiesce && (|(ahead & entries_beyond));
      alloc_idx[k]   = '0;
      alloc_entry[k] = '0;
      for (int n = 0; n < SLOTS; n++) begin
        if (ahead[n]) begin
          alloc_idx[k]   = alloc_idx[k] | tail_plus[n];
          alloc_entry[k] = alloc_entry[k] | tail_select[n];
        end
      end
      if (fits[k]) begin
        ahead = ahead << 1;
      end
    end
    taken_packets = '0;
    for (int k = 0; k < SLOTS; k++) begin
      taken_packets = taken_packets + 2'(alloc[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce) begin
      seeking <= 1'b0;
    end else begin
      seeking <= expected_drop || (seeking && !(|(expected_here & alloc)));
    end
  end

  // Payload of the beat, in stream order over the slots. At most two slots
  // carry payload, and a slot's payload always follows the one before it in the
  // ring. A carried packet that already missed room still counts its segments
  // here, so the ranks do not depend on the room check of the cycle before. The
  // ranks are laid out for every fitting slot, because a slot that finds no
  // entry can only follow the slots that got one.
  logic [SLOTS-1:0][2:0] payload_fit;
  logic [SLOTS-1:0][2:0] payload;
  logic [SLOTS-1:0][2:0] payload_upto;

  always_comb begin
    logic [2:0] sum;
    sum = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [2:0] count;
      count          = slot[k].count;
      payload_fit[k] = '0;
      if (carried[k]) begin
        if (open_alloc && carried_proper) begin
          payload_fit[k] = ({1'b0, count} < open_left) ? count : open_left[2:0];
        end
      end else if (fits[k]) begin
        payload_fit[k] = ({1'b0, count} <= hdr_len[k]) ? count - 3'd1 : hdr_len[k][2:0];
      end
      payload[k]      = (carried[k] || alloc[k]) ? payload_fit[k] : 3'd0;
      sum             = sum + payload[k];
      payload_upto[k] = sum;
    end
  end

  // The slots' segments packed in stream order, without the idle segments
  // between packets, with a mark on each payload segment of a fitting or open
  // packet. The positions come from the segment counts alone, so the wide
  // select does not wait for the packet checks.
  logic [BEAT_SEGS-1:0][63:0] packed_seg;
  logic [BEAT_SEGS-1:0]       packed_payload;

  always_comb begin
    logic [2:0] start;
    packed_seg     = '0;
    packed_payload = '0;
    start          = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [2:0] count;
      logic [2:0] skip;
      count = slot[k].valid ? slot[k].count : 3'd0;
      skip  = slot[k].first ? 3'd1 : 3'd0;
      for (int p = 0; p < BEAT_SEGS; p++) begin
        logic [2:0] index;
        logic       here;
        index = 3'(p) - start;
        here  = (3'(p) >= start) && (index < count);
        packed_seg[p]     = packed_seg[p] | ({64{here}} & slot[k].seg[index[1:0]]);
        packed_payload[p] = packed_payload[p]
                            | (here && (index >= skip) && (index - skip < payload_fit[k]));
      end
      start = start + count;
    end
  end

  // packet ends and open-packet updates as seen by allocation
  logic [SLOTS-1:0]                end_entry;
  logic [SLOTS-1:0][IDX_BITS-1:0] end_idx;
  logic [SLOTS-1:0]                tag_write;
  logic                            open_alloc_next;
  logic [IDX_BITS-1:0]             open_idx_next;
  logic [3:0]                      open_left_next;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (carried[k]) begin
        end_entry[k] = slot[k].last && open_alloc;
        end_idx[k]   = open_idx;
      end else begin
        end_entry[k] = slot[k].valid && slot[k].last && alloc[k];
        end_idx[k]   = alloc_idx[k];
      end
      tag_write[k] = end_entry[k] && (slot[k].count != 3'd0);
    end

    // a beat with no slot for the open packet leaves it open
    open_alloc_next = open_alloc;
    open_idx_next   = open_idx;
    open_left_next  = open_left;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot[k].valid && slot[k].last) begin
        open_alloc_next = 1'b0;
      end
      if (slot[k].valid && !slot[k].last) begin
        if (carried[k]) begin
          open_alloc_next = open_alloc;
          open_left_next  = ({1'b0, slot[k].count} > open_left) ? 4'd0
                            : open_left - 4'(slot[k].count);
        end else begin
          open_alloc_next = alloc[k];
          open_idx_next   = alloc_idx[k];
          open_left_next  = hdr_len[k] + 4'd1 - 4'(slot[k].count);
        end
      end
    end
  end

  // entry counts after zero to three allocations, chosen late
  logic [3:0][IDX_BITS-1:0]   tail_idx_step;
  logic [3:0][COUNT_BITS-1:0] free_packets_step;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      tail_idx_step[n]     = tail_idx + IDX_BITS'(n);
      free_packets_step[n] = free_packets + COUNT_BITS'(entry_release) - COUNT_BITS'(n);
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce) begin
      open_alloc   <= 1'b0;
      tail_idx     <= '0;
      free_packets <= COUNT_BITS'(STAGE_PACKETS);
    end else begin
      open_alloc   <= open_alloc_next;
      tail_idx     <= tail_idx_step[taken_packets];
      free_packets <= free_packets_step[taken_packets];
    end
    open_idx  <= open_idx_next;
    open_left <= open_left_next;
  end

  // Headers and tags. Allocations and ends of one beat take consecutive entries,
  // at most two, so one write port for even and one for odd entries is enough. A
  // tag is written at every end with segments, staged or not, because a packet
  // that is not staged is dropped and its tag never read.
  logic [1:0][55:0]         hdr_port;
  logic [1:0][7:0]          tag_port;
  logic [STAGE_PACKETS-1:0] hdr_write;
  logic [STAGE_PACKETS-1:0] tag_write_entry;

  always_comb begin
    hdr_port        = '0;
    tag_port        = '0;
    hdr_write       = '0;
    tag_write_entry = '0;
    for (int k = 0; k < SLOTS; k++) begin
      // Fitting slots take consecutive entries, so their headers never share
      // a port, and the port data need not wait for the free-entry check.
      if (fits[k]) begin
        hdr_port[alloc_idx[k][0]] = hdr_port[alloc_idx[k][0]] | slot[k].seg[0][63:8];
      end
      if (alloc[k]) begin
        hdr_write = hdr_write | alloc_entry[k];
      end
      if (tag_write[k]) begin
        tag_port[end_idx[k][0]]     = tag_port[end_idx[k][0]]
                                      | slot[k].seg[2'(slot[k].count - 3'd1)][7:0];
        tag_write_entry[end_idx[k]] = 1'b1;
      end
    end
  end

  // Each entry's header bits and tag bits take a clock gate of their own.
  for (genvar i = 0; i < STAGE_PACKETS; i++) begin : g_header
    logic header_clk;
    logic tag_clk;

    rpe_clkgate u_gate (
      .clk         (clk),
      .enable      (hdr_write[i]),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      entry_word[i][63:8] <= hdr_port[i % 2];
    end

    rpe_clkgate u_tag_gate (
      .clk         (clk),
      .enable      (tag_write_entry[i]),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      entry_word[i][7:0] <= tag_port[i % 2];
    end
  end

  // slot results to the room cycle
  logic [BEAT_SEGS-1:0][63:0]      packed_seg_q;
  logic [BEAT_SEGS-1:0]            packed_payload_q;
  logic [SLOTS-1:0][2:0]           payload_q;
  logic [SLOTS-1:0][2:0]           payload_upto_q;
  logic [SLOTS-1:0]                carried_q;
  logic                            carried_proper_q;
  logic [SLOTS-1:0]                alloc_q;
  logic [SLOTS-1:0]                continues_q;
  logic [SLOTS-1:0]                end_entry_q;
  logic [SLOTS-1:0][IDX_BITS-1:0] end_idx_q;
  logic                            span_carry_q;

  always_ff @(posedge clk) begin
    if (quiesce) begin
      carried_q    <= '0;
      alloc_q      <= '0;
      continues_q  <= '0;
      end_entry_q  <= '0;
      span_carry_q <= 1'b0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        carried_q[k]   <= carried[k];
        alloc_q[k]     <= alloc[k];
        continues_q[k] <= slot[k].valid && !slot[k].last;
      end
      end_entry_q  <= end_entry;
      span_carry_q <= carried[0] && open_alloc;
    end
    packed_seg_q     <= packed_seg;
    packed_payload_q <= packed_payload;
    payload_q        <= payload;
    payload_upto_q   <= payload_upto;
    carried_proper_q <= carried_proper;
    end_idx_q        <= end_idx;
  end

  // Room cycle. The ring takes the beat's payload as a prefix of its ranks, so
  // every slot whose running payload fits in the free count is written.
  logic [FREE_BITS-1:0] free_segments;
  logic [POS_BITS-1:0]  tail_pos;
  logic [3:0]           released;
  logic                 open_ok;
  logic [3:0]           open_span;

  logic [7:0]       room_for;
  logic [SLOTS-1:0] slot_written;
  logic [3:0]       rank_written;
  logic [4:0]       written_is;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      room_for[n] = (free_segments >= FREE_BITS'(n));
    end
    rank_written = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_written[k] = room_for[payload_upto_q[k]];
      for (int r = 0; r < BEAT_SEGS; r++) begin
        if (slot_written[k] && (3'(r) < payload_upto_q[k])) begin
          rank_written[r] = 1'b1;
        end
      end
    end
    written_is[0] = !rank_written[0];
    for (int n = 1; n < BEAT_SEGS; n++) begin
      written_is[n] = rank_written[n - 1] && !rank_written[n];
    end
    written_is[BEAT_SEGS] = rank_written[BEAT_SEGS-1];
  end

  // spans and staged results
  logic [SLOTS-1:0]      end_staged;
  logic [SLOTS-1:0][3:0] end_span;
  logic                  open_ok_next;
  logic [3:0]            open_span_next;

  always_comb begin
    open_ok_next   = open_ok;
    open_span_next = open_span;
    for (int k = 0; k < SLOTS; k++) begin
      logic [3:0] part;
      part = slot_written[k] ? 4'(payload_q[k]) : 4'd0;
      if (carried_q[k]) begin
        end_staged[k] = end_entry_q[k] && carried_proper_q && open_ok && slot_written[k];
        end_span[k]   = open_span + part;
      end else begin
        end_staged[k] = end_entry_q[k] && slot_written[k];
        end_span[k]   = part;
      end
      if (continues_q[k]) begin
        if (carried_q[k]) begin
          open_ok_next   = open_ok && slot_written[k];
          open_span_next = end_span[k];
        end else if (alloc_q[k]) begin
          open_ok_next   = slot_written[k];
          open_span_next = end_span[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce) begin
      staged       <= '0;
      staged_entry <= '0;
    end else begin
      staged       <= end_staged;
      staged_entry <= end_entry_q;
    end
    staged_idx <= end_idx_q;
    open_ok    <= open_ok_next;
    open_span  <= open_span_next;
  end

  // A span is written when its entry's header has been allocated and is then
  // kept up to date by each beat of the open packet.
  logic [1:0][3:0]          span_port;
  logic [STAGE_PACKETS-1:0] span_write;
  logic [STAGE_PACKETS-1:0] span_update;

  always_comb begin
    span_port   = '0;
    span_write  = '0;
    span_update = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (alloc_q[k]) begin
        span_port[end_idx_q[k][0]] = span_port[end_idx_q[k][0]] | end_span[k];
        span_write[end_idx_q[k]]   = 1'b1;
      end
    end
    if (span_carry_q) begin
      span_update[end_idx_q[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_PACKETS; i++) begin
      if (span_write[i]) begin
        entry_span[i] <= span_port[i % 2];
      end else if (span_update[i]) begin
        entry_span[i] <= end_span[0];
      end
    end
  end

  // The free count moves by one of five steps, prepared ahead of the late
  // written count. Freed segments arrive registered, a cycle after the packer
  // passed them.
  logic [4:0][POS_BITS-1:0]  tail_step;
  logic [4:0][FREE_BITS-1:0] free_step;
  logic [POS_BITS-1:0]       tail_next;
  logic [FREE_BITS-1:0]      free_next;

  always_comb begin
    tail_next = '0;
    free_next = '0;
    for (int n = 0; n <= BEAT_SEGS; n++) begin
      tail_step[n] = ring_add(tail_pos, 3'(n));
      free_step[n] = free_segments + FREE_BITS'(released) - FREE_BITS'(n);
      if (written_is[n]) begin
        tail_next = tail_next | tail_step[n];
        free_next = free_next | free_step[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce) begin
      tail_pos      <= '0;
      free_segments <= FREE_BITS'(STAGE_SEGMENTS);
      released      <= '0;
    end else begin
      tail_pos      <= tail_next;
      free_segments <= free_next;
      released      <= segment_release;
    end
  end

  // Ring write. Bank b takes the payload segment of rank b - tail_pos. The
  // ring is stored true: synthesis already folds the flop's inverted output
  // into one inverting select per bit, and a stored complement cost about
  // 2,000 more cells.
  logic [BEAT_SEGS-1:0][1:0]      packed_rank;
  logic [BEAT_SEGS-1:0][63:0]     bank_data;
  logic [BEAT_SEGS-1:0]           bank_write;
  logic [BEAT_SEGS-1:0][ROWS-1:0] bank_rows;

  always_comb begin
    logic [1:0] below;
    below = '0;
    for (int p = 0; p < BEAT_SEGS; p++) begin
      packed_rank[p] = below;
      below          = below + 2'(packed_payload_q[p]);
    end
    for (int b = 0; b < BEAT_SEGS; b++) begin
      logic [1:0] rank;
      rank          = 2'(b) - tail_pos[1:0];
      bank_data[b]  = '0;
      for (int p = 0; p < BEAT_SEGS; p++) begin
        if (packed_payload_q[p] && (packed_rank[p] == rank)) begin
          bank_data[b] = bank_data[b] | packed_seg_q[p];
        end
      end
      bank_write[b] = !quiesce && rank_written[rank];
      bank_rows[b]  = bank_row(tail_pos, b);
    end
  end

  // Write data by group of four rows. A group's data stays at zero unless one
  // of its rows is written, so the flops of the other rows see no data toggle
  // behind their stopped clocks.
  localparam int GROUPS = ROWS / 4;

  logic [BEAT_SEGS-1:0][GROUPS-1:0][63:0] group_data;

  always_comb begin
    for (int b = 0; b < BEAT_SEGS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_data[b][g] = (bank_write[b] && (|bank_rows[b][4 * g +: 4])) ? bank_data[b] : '0;
      end
    end
  end

  // one clock gate per ring segment
  for (genvar b = 0; b < BEAT_SEGS; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic segment_clk;

      rpe_clkgate u_gate (
        .clk         (clk),
        .enable      (bank_write[b] && bank_rows[b][r]),
        .test_enable (test_enable),
        .gated_clk   (segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        ring[b][r] <= group_data[b][r / 4];
      end
    end
  end

  // An entry is ended once its last segments are in the ring, one cycle after
  // the slot that closed it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_PACKETS; i++) begin
      if (quiesce || (entry_release && (entry_release_idx == IDX_BITS'(i)))) begin
        entry_ended[i] <= 1'b0;
      end else begin
        for (int k = 0; k < SLOTS; k++) begin
          if (end_entry_q[k] && (end_idx_q[k] == IDX_BITS'(i))) begin
            entry_ended[i] <= 1'b1;
          end
        end
      end
    end
  end

  // entry marks; a drain-side reset drops every kept packet of its channels
  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_PACKETS; i++) begin
      logic judged_next;
      logic keep_next;
      logic [1:0] vc;
      judged_next = entry_judged[i];
      keep_next   = entry_keep[i];
      vc          = entry_word[i][21:20];
      if (entry_release && (entry_release_idx == IDX_BITS'(i))) begin
        judged_next = 1'b0;
        keep_next   = 1'b0;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (judge_valid[k] && (judge_idx[k] == IDX_BITS'(i))) begin
          judged_next = 1'b1;
          keep_next   = judge_keep[k];
        end
      end
      if ((vc == 2'd3) ? fab_rst : mem_rst) begin
        keep_next = 1'b0;
      end
      if (quiesce) begin
        entry_judged[i] <= 1'b0;
        entry_keep[i]   <= 1'b0;
      end else begin
        entry_judged[i] <= judged_next;
        entry_keep[i]   <= keep_next;
      end
    end
  end

  // Simulation may start from any state, so the checks arm at the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (quiesce) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (quiesce) checks_armed |-> payload_upto[SLOTS-1] <= 3'(BEAT_SEGS));
  assert property (@(posedge clk) disable iff (quiesce) checks_armed |-> taken_packets <= 2'd2);
  assert property (@(posedge clk) disable iff (quiesce) checks_armed |-> $countones(tag_write) <= 2);
  assert property (@(posedge clk) disable iff (quiesce) checks_armed |-> $onehot(written_is));
  assert property (@(posedge clk) disable iff (quiesce) checks_armed |->
    free_packets <= COUNT_BITS'(STAGE_PACKETS) && free_segments <= FREE_BITS'(STAGE_SEGMENTS));

endmodule
