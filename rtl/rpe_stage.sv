// Staging buffer. A packet that can still be valid takes a packet entry and
// reserves its payload length in a 40-segment ring when its header arrives, and
// its payload is written as it arrives. The checker later marks the entry kept
// or dropped, and the packer frees entries and segments in order. The ring is
// banked by position modulo 4, so the segments written in one beat, and the four
// read in one pull, always fall in different banks.
module rpe_stage
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                  clk,
  input  logic                  quiesce,
  input  logic                  mem_rst,
  input  logic                  fab_rst,

  input  slot_t [SLOTS-1:0]     slot,
  output logic [SLOTS-1:0]      staged,
  output logic [SLOTS-1:0]      staged_entry,
  output logic [SLOTS-1:0][3:0] staged_idx,

  input  logic [SLOTS-1:0]      judge_valid,
  input  logic [SLOTS-1:0]      judge_keep,
  input  logic [SLOTS-1:0][3:0] judge_idx,

  output logic [15:0][63:0]     entry_word,
  output logic [15:0]           entry_ended,
  output logic [15:0]           entry_judged,
  output logic [15:0]           entry_keep,
  output logic [3:0][9:0][63:0] ring,

  input  logic                  entry_release,
  input  logic [3:0]            entry_release_idx,
  input  logic [3:0]            segment_release
);

  localparam int PACKETS  = 16;
  localparam int SEGMENTS = 40;
  localparam int ROWS     = SEGMENTS / BEAT_SEGS;

  function automatic logic [5:0] ring_add(logic [5:0] position, logic [5:0] step);
    logic [6:0] sum;
    sum = {1'b0, position} + {1'b0, step};
    return (sum >= 7'(SEGMENTS)) ? 6'(sum - 7'(SEGMENTS)) : sum[5:0];
  endfunction

  // row of the segment that a bank takes from four positions starting at position
  function automatic logic [ROWS-1:0] bank_row(logic [5:0] position, int bank);
    logic [3:0] row;
    row = position[5:2];
    if (bank < int'(position[1:0])) begin
      row = (row == 4'(ROWS - 1)) ? 4'd0 : row + 4'd1;
    end
    return ROWS'(1) << row;
  endfunction

  // open packet, carried into the next beat
  logic       open_alloc;
  logic [3:0] open_idx;
  logic [3:0] open_left;
  logic [5:0] open_pos;

  // allocation state
  logic [3:0] tail_idx;
  logic [5:0] tail_pos;
  logic [4:0] free_packets;
  logic [5:0] free_segments;

  // slot decode
  logic [SLOTS-1:0]            carried;
  logic [SLOTS-1:0]            fits;
  logic [SLOTS-1:0][3:0]       hdr_len;
  logic [SLOTS-1:0][3:0]       fresh_mask;
  logic [3:0]                  carried_mask;
  logic                        carried_proper;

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
      if (slot[k].last) begin
        proper = ({1'b0, count} == hdr_len[k] + 4'd2);
      end else begin
        proper = ({1'b0, count} <= hdr_len[k] + 4'd1);
      end
      fits[k] = fresh && legal && proper;
      for (int j = 0; j < BEAT_SEGS; j++) begin
        fresh_mask[k][j] = fits[k] && (j >= 1) && (4'(j) <= hdr_len[k]) && (3'(j) < count);
      end
    end

    // A carried packet closed before its trailer position has a framing error,
    // so its segments of this beat are not written.
    carried_proper = !slot[0].last || ({1'b0, slot[0].count} == open_left + 4'd1);
    for (int j = 0; j < BEAT_SEGS; j++) begin
      carried_mask[j] = carried[0] && open_alloc && carried_proper
                        && (3'(j) < slot[0].count) && (4'(j) < open_left);
    end
  end

  // allocation in stream order
  logic [SLOTS-1:0]      alloc;
  logic [SLOTS-1:0][3:0] alloc_idx;
  logic [SLOTS-1:0][5:0] alloc_pos;
  logic [1:0]            taken_packets;
  logic [5:0]            taken_segments;

  always_comb begin
    taken_packets  = '0;
    taken_segments = '0;
    for (int k = 0; k < SLOTS; k++) begin
      alloc[k]     = fits[k] && !quiesce
                     && (free_packets > 5'(taken_packets))
                     && (free_segments >= taken_segments + 6'(hdr_len[k]));
      alloc_idx[k] = tail_idx + 4'(taken_packets);
      alloc_pos[k] = ring_add(tail_pos, taken_segments);
      if (alloc[k]) begin
        taken_packets  = taken_packets + 2'd1;
        taken_segments = taken_segments + 6'(hdr_len[k]);
      end
    end
  end

  // Packet ends, to the checker. A packet closed early still holds its entry,
  // which must be marked dropped before the packer can pass it.
  logic [SLOTS-1:0]      end_entry;
  logic [SLOTS-1:0]      end_staged;
  logic [SLOTS-1:0][3:0] end_idx;
  logic [SLOTS-1:0]      tag_write;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (carried[k]) begin
        end_entry[k]  = slot[k].last && open_alloc;
        end_staged[k] = end_entry[k] && carried_proper;
        end_idx[k]    = open_idx;
      end else begin
        end_entry[k]  = slot[k].valid && slot[k].last && alloc[k];
        end_staged[k] = end_entry[k];
        end_idx[k]    = alloc_idx[k];
      end
      tag_write[k] = end_staged[k] && (slot[k].count != 3'd0);
    end
  end

  logic [SLOTS-1:0]      staged_q;
  logic [SLOTS-1:0]      staged_entry_q;
  logic [SLOTS-1:0][3:0] staged_idx_q;

  always_ff @(posedge clk) begin
    if (quiesce) begin
      staged_q       <= '0;
      staged         <= '0;
      staged_entry_q <= '0;
      staged_entry   <= '0;
    end else begin
      staged_q       <= end_staged;
      staged         <= staged_q;
      staged_entry_q <= end_entry;
      staged_entry   <= staged_entry_q;
    end
    staged_idx_q <= end_idx;
    staged_idx   <= staged_idx_q;
  end

  // open packet and allocation state
  logic       open_alloc_next;
  logic [3:0] open_idx_next;
  logic [3:0] open_left_next;
  logic [5:0] open_pos_next;

  // a beat with no slot for the open packet leaves it open
  always_comb begin
    open_alloc_next = open_alloc;
    open_idx_next   = open_idx;
    open_left_next  = open_left;
    open_pos_next   = open_pos;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot[k].valid && slot[k].last) begin
        open_alloc_next = 1'b0;
      end
      if (slot[k].valid && !slot[k].last) begin
        if (carried[k]) begin
          open_alloc_next = open_alloc;
          open_left_next  = ({1'b0, slot[k].count} > open_left) ? 4'd0
                            : open_left - 4'(slot[k].count);
          open_pos_next   = ring_add(open_pos, 6'(slot[k].count));
        end else begin
          open_alloc_next = alloc[k];
          open_idx_next   = alloc_idx[k];
          open_left_next  = hdr_len[k] + 4'd1 - 4'(slot[k].count);
          open_pos_next   = ring_add(alloc_pos[k], 6'(slot[k].count) - 6'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce) begin
      open_alloc    <= 1'b0;
      tail_idx      <= '0;
      tail_pos      <= '0;
      free_packets  <= 5'(PACKETS);
      free_segments <= 6'(SEGMENTS);
    end else begin
      open_alloc    <= open_alloc_next;
      tail_idx      <= tail_idx + 4'(taken_packets);
      tail_pos      <= ring_add(tail_pos, taken_segments);
      free_packets  <= free_packets - 5'(taken_packets) + 5'(entry_release);
      free_segments <= free_segments - taken_segments + 6'(segment_release);
    end
    open_idx  <= open_idx_next;
    open_left <= open_left_next;
    open_pos  <= open_pos_next;
  end

  // payload to the banks: the carried packet's segments continue at open_pos and
  // a new packet's start at tail_pos, and within a beat they never meet in a bank
  logic [3:0][63:0]     bank_data;
  logic [3:0]           bank_write;
  logic [3:0][ROWS-1:0] bank_rows;
  logic [3:0]           bank_carried;
  logic [3:0][SLOTS-1:0] bank_fresh;

  always_comb begin
    for (int b = 0; b < BEAT_SEGS; b++) begin
      logic [1:0] carried_seg;
      logic [2:0] fresh_seg;
      carried_seg     = 2'(b) - open_pos[1:0];
      fresh_seg       = {1'b0, 2'(b) - tail_pos[1:0]} + 3'd1;
      bank_carried[b] = carried_mask[carried_seg];
      bank_data[b]    = '0;
      bank_write[b]   = bank_carried[b];
      for (int k = 0; k < SLOTS; k++) begin
        bank_fresh[b][k] = (fresh_seg < 3'(BEAT_SEGS)) && fresh_mask[k][fresh_seg[1:0]];
        if (bank_fresh[b][k]) begin
          bank_data[b]  = bank_data[b] | slot[k].seg[fresh_seg[1:0]];
          bank_write[b] = bank_write[b] || alloc[k];
        end
      end
      if (bank_carried[b]) begin
        bank_data[b] = slot[0].seg[carried_seg];
        bank_rows[b] = bank_row(open_pos, b);
      end else begin
        bank_rows[b] = bank_row(tail_pos, b);
      end
    end
  end

  logic [3:0][63:0]     bank_data_q;
  logic [3:0]           bank_write_q;
  logic [3:0][ROWS-1:0] bank_rows_q;

  always_ff @(posedge clk) begin
    if (quiesce) begin
      bank_write_q <= '0;
    end else begin
      bank_write_q <= bank_write;
    end
    bank_data_q <= bank_data;
    bank_rows_q <= bank_rows;
  end

  // ring write, cycle 3
  always_ff @(posedge clk) begin
    for (int b = 0; b < BEAT_SEGS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (bank_write_q[b] && bank_rows_q[b][r]) begin
          ring[b][r] <= bank_data_q[b];
        end
      end
    end
  end

  // Allocations and ends of one beat take consecutive entries, at most two, so
  // one write port for even and one for odd entries is enough.
  logic [1:0][55:0] hdr_port;
  logic [1:0][7:0]  tag_port;
  logic [PACKETS-1:0] hdr_write;
  logic [PACKETS-1:0] tag_write_entry;

  always_comb begin
    hdr_port        = '0;
    tag_port        = '0;
    hdr_write       = '0;
    tag_write_entry = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (alloc[k]) begin
        hdr_port[alloc_idx[k][0]] = hdr_port[alloc_idx[k][0]] | slot[k].seg[0][63:8];
        hdr_write[alloc_idx[k]]   = 1'b1;
      end
      if (tag_write[k]) begin
        tag_port[end_idx[k][0]]   = tag_port[end_idx[k][0]]
                                    | slot[k].seg[2'(slot[k].count - 3'd1)][7:0];
        tag_write_entry[end_idx[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PACKETS; i++) begin
      if (hdr_write[i]) begin
        entry_word[i][63:8] <= hdr_port[i % 2];
      end
      if (tag_write_entry[i]) begin
        entry_word[i][7:0] <= tag_port[i % 2];
      end
    end
  end

  // An entry is ended once its last segments are in the ring, one cycle after
  // the slot that closed it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PACKETS; i++) begin
      if (quiesce || (entry_release && (entry_release_idx == 4'(i)))) begin
        entry_ended[i] <= 1'b0;
      end else begin
        for (int k = 0; k < SLOTS; k++) begin
          if (staged_entry_q[k] && (staged_idx_q[k] == 4'(i))) begin
            entry_ended[i] <= 1'b1;
          end
        end
      end
    end
  end

  // entry marks; a drain-side reset drops every kept packet of its channels
  always_ff @(posedge clk) begin
    for (int i = 0; i < PACKETS; i++) begin
      logic judged_next;
      logic keep_next;
      logic [1:0] vc;
      judged_next = entry_judged[i];
      keep_next   = entry_keep[i];
      vc          = entry_word[i][21:20];
      if (entry_release && (entry_release_idx == 4'(i))) begin
        judged_next = 1'b0;
        keep_next   = 1'b0;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (judge_valid[k] && (judge_idx[k] == 4'(i))) begin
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

  // bank and port conflicts
  for (genvar b = 0; b < BEAT_SEGS; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (quiesce)
      $countones({bank_carried[b], bank_fresh[b]}) <= 1);
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_start_check
    assert property (@(posedge clk) disable iff (quiesce)
      (alloc[k] && (|fresh_mask[k])) |-> alloc_pos[k] == tail_pos);
  end

  assert property (@(posedge clk) disable iff (quiesce) taken_packets <= 2'd2);
  assert property (@(posedge clk) disable iff (quiesce) $countones(tag_write) <= 2);
  assert property (@(posedge clk) disable iff (quiesce)
    free_packets <= 5'(PACKETS) && free_segments <= 6'(SEGMENTS));

endmodule
