// Staging buffer. A packet that can still be valid takes one of 16 entries when
// its header arrives, and its payload segments take ring positions only as they
// arrive, in stream order, so each packet's payload is contiguous in the ring and
// its span (the segments actually written) is stored with the entry when it
// closes. The checker later marks each entry kept or dropped, and the packer frees
// entries and spans in order. The ring is banked by position modulo 4, so the
// segments written in one beat, and the four read in one pull, never share a bank.
module rpe_stage
  import rpe_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                                   clk,
  input  logic                                   quiesce,
  input  logic                                   mem_rst,
  input  logic                                   fab_rst,

  input  slot_t [SLOTS-1:0]                      slot,
  output logic [SLOTS-1:0]                       staged,
  output logic [SLOTS-1:0]                       staged_entry,
  output logic [SLOTS-1:0][3:0]                  staged_idx,

  input  logic [SLOTS-1:0]                       judge_valid,
  input  logic [SLOTS-1:0]                       judge_keep,
  input  logic [SLOTS-1:0][3:0]                  judge_idx,

  output logic [STAGE_PACKETS-1:0][63:0]         entry_word,
  output logic [STAGE_PACKETS-1:0][3:0]          entry_span,
  output logic [STAGE_PACKETS-1:0]               entry_ended,
  output logic [STAGE_PACKETS-1:0]               entry_judged,
  output logic [STAGE_PACKETS-1:0]               entry_keep,
  output logic [BEAT_SEGS-1:0][STAGE_SEGMENTS/BEAT_SEGS-1:0][63:0] ring,

  input  logic                                   entry_release,
  input  logic [3:0]                             entry_release_idx,
  input  logic [3:0]                             segment_release
);

  localparam int ROWS = STAGE_SEGMENTS / BEAT_SEGS;

  function automatic logic [5:0] ring_add(logic [5:0] position, logic [2:0] step);
    logic [6:0] sum;
    sum = {1'b0, position} + {4'b0, step};
    return (sum >= 7'(STAGE_SEGMENTS)) ? 6'(sum - 7'(STAGE_SEGMENTS)) : sum[5:0];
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
  logic       open_ok;
  logic [3:0] open_idx;
  logic [3:0] open_left;
  logic [3:0] open_span;

  // allocation state
  logic [3:0] tail_idx;
  logic [5:0] tail_pos;
  logic [4:0] free_packets;
  logic [5:0] free_segments;
  logic [3:0] released;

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
      if (slot[k].last) begin
        proper = ({1'b0, count} == hdr_len[k] + 4'd2);
      end else begin
        proper = ({1'b0, count} <= hdr_len[k] + 4'd1);
      end
      fits[k] = fresh && legal && proper;
    end

    // A carried packet closed before its trailer position has a framing error,
    // so its segments of this beat are not written.
    carried_proper = !slot[0].last || ({1'b0, slot[0].count} == open_left + 4'd1);
  end

  // entries in stream order, at most two new ones a beat
  logic [SLOTS-1:0]      alloc;
  logic [SLOTS-1:0][3:0] alloc_idx;
  logic [1:0]            taken_packets;

  always_comb begin
    taken_packets = '0;
    for (int k = 0; k < SLOTS; k++) begin
      alloc[k]     = fits[k] && !quiesce && (free_packets > 5'(taken_packets));
      alloc_idx[k] = tail_idx + 4'(taken_packets);
      if (alloc[k]) begin
        taken_packets = taken_packets + 2'd1;
      end
    end
  end

  // Payload of the beat, in stream order over the slots. At most two slots
  // carry payload, and a slot's payload always follows the one before it in the
  // ring.
  logic [SLOTS-1:0][2:0] payload;
  logic [SLOTS-1:0][2:0] payload_upto;

  always_comb begin
    logic [2:0] sum;
    sum = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [2:0] count;
      count      = slot[k].count;
      payload[k] = '0;
      if (carried[k]) begin
        if (open_alloc && open_ok && carried_proper) begin
          payload[k] = ({1'b0, count} < open_left) ? count : open_left[2:0];
        end
      end else if (alloc[k]) begin
        payload[k] = ({1'b0, count} <= hdr_len[k]) ? count - 3'd1 : hdr_len[k][2:0];
      end
      sum             = sum + payload[k];
      payload_upto[k] = sum;
    end
  end

  // room for the payload, from the free count of the last cycle
  logic [4:0]       room_for;
  logic [SLOTS-1:0] slot_written;
  logic [2:0]       written;

  always_comb begin
    for (int n = 0; n <= BEAT_SEGS; n++) begin
      room_for[n] = (free_segments >= 6'(n));
    end
    written = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_written[k] = room_for[payload_upto[k]];
      if (slot_written[k]) begin
        written = payload_upto[k];
      end
    end
  end

  // Packet ends, to the checker. A packet closed early still holds its entry,
  // which must be marked dropped before the packer can pass it.
  logic [SLOTS-1:0]      end_entry;
  logic [SLOTS-1:0]      end_staged;
  logic [SLOTS-1:0][3:0] end_idx;
  logic [SLOTS-1:0][3:0] end_span;
  logic [SLOTS-1:0]      tag_write;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (carried[k]) begin
        end_entry[k]  = slot[k].last && open_alloc;
        end_staged[k] = end_entry[k] && carried_proper && open_ok && slot_written[k];
        end_idx[k]    = open_idx;
        end_span[k]   = open_span + (slot_written[k] ? 4'(payload[k]) : 4'd0);
      end else begin
        end_entry[k]  = slot[k].valid && slot[k].last && alloc[k];
        end_staged[k] = end_entry[k] && slot_written[k];
        end_idx[k]    = alloc_idx[k];
        end_span[k]   = slot_written[k] ? 4'(payload[k]) : 4'd0;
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

  // open packet
  logic       open_alloc_next;
  logic       open_ok_next;
  logic [3:0] open_idx_next;
  logic [3:0] open_left_next;
  logic [3:0] open_span_next;

  // a beat with no slot for the open packet leaves it open
  always_comb begin
    open_alloc_next = open_alloc;
    open_ok_next    = open_ok;
    open_idx_next   = open_idx;
    open_left_next  = open_left;
    open_span_next  = open_span;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot[k].valid && slot[k].last) begin
        open_alloc_next = 1'b0;
      end
      if (slot[k].valid && !slot[k].last) begin
        if (carried[k]) begin
          open_alloc_next = open_alloc;
          open_ok_next    = open_ok && slot_written[k];
          open_left_next  = ({1'b0, slot[k].count} > open_left) ? 4'd0
                            : open_left - 4'(slot[k].count);
          open_span_next  = end_span[k];
        end else begin
          open_alloc_next = alloc[k];
          open_ok_next    = slot_written[k];
          open_idx_next   = alloc_idx[k];
          open_left_next  = hdr_len[k] + 4'd1 - 4'(slot[k].count);
          open_span_next  = end_span[k];
        end
      end
    end
  end

  // The free count moves by one of five steps, prepared ahead of the late
  // written count. Freed segments arrive registered, a cycle after the packer
  // passed them.
  logic [4:0][5:0] tail_step;
  logic [4:0][5:0] free_step;

  always_comb begin
    for (int n = 0; n <= BEAT_SEGS; n++) begin
      tail_step[n] = ring_add(tail_pos, 3'(n));
      free_step[n] = free_segments + 6'(released) - 6'(n);
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce) begin
      open_alloc    <= 1'b0;
      tail_idx      <= '0;
      tail_pos      <= '0;
      free_packets  <= 5'(STAGE_PACKETS);
      free_segments <= 6'(STAGE_SEGMENTS);
      released      <= '0;
    end else begin
      open_alloc    <= open_alloc_next;
      tail_idx      <= tail_idx + 4'(taken_packets);
      tail_pos      <= tail_step[written];
      free_packets  <= free_packets - 5'(taken_packets) + 5'(entry_release);
      free_segments <= free_step[written];
      released      <= segment_release;
    end
    open_ok   <= open_ok_next;
    open_idx  <= open_idx_next;
    open_left <= open_left_next;
    open_span <= open_span_next;
  end

  // Payload to the banks. Bank b takes the payload segment of rank b - tail_pos
  // in the beat.
  logic [3:0][63:0]     rank_data;
  logic [3:0][63:0]     bank_data;
  logic [3:0]           bank_write;
  logic [3:0][ROWS-1:0] bank_rows;

  always_comb begin
    for (int r = 0; r < BEAT_SEGS; r++) begin
      rank_data[r] = '0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        logic [1:0] below;
        logic [1:0] skip;
        below = payload_upto[k][1:0] - payload[k][1:0];
        skip  = slot[k].first ? 2'd1 : 2'd0;
        if (3'(r) < payload_upto[k]) begin
          rank_data[r] = slot[k].seg[2'(r) - below + skip];
        end
      end
    end
    for (int b = 0; b < BEAT_SEGS; b++) begin
      logic [1:0] rank;
      rank          = 2'(b) - tail_pos[1:0];
      bank_data[b]  = rank_data[rank];
      bank_write[b] = ({1'b0, rank} < written);
      bank_rows[b]  = bank_row(tail_pos, b);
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

  // ring write, one cycle after the slot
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
  // one write port for even and one for odd entries is enough. A span is written
  // with the header and then kept up to date by each beat of the open packet; a
  // packet closed by a START alone (a slot without segments) leaves it as it is.
  logic [1:0][55:0] hdr_port;
  logic [1:0][7:0]  tag_port;
  logic [1:0][3:0]  span_port;
  logic [STAGE_PACKETS-1:0] hdr_write;
  logic [STAGE_PACKETS-1:0] tag_write_entry;
  logic [STAGE_PACKETS-1:0] span_update;

  always_comb begin
    hdr_port        = '0;
    tag_port        = '0;
    span_port       = '0;
    hdr_write       = '0;
    tag_write_entry = '0;
    span_update     = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (alloc[k]) begin
        hdr_port[alloc_idx[k][0]]  = hdr_port[alloc_idx[k][0]] | slot[k].seg[0][63:8];
        span_port[alloc_idx[k][0]] = span_port[alloc_idx[k][0]] | end_span[k];
        hdr_write[alloc_idx[k]]    = 1'b1;
      end
      if (tag_write[k]) begin
        tag_port[end_idx[k][0]]     = tag_port[end_idx[k][0]]
                                      | slot[k].seg[2'(slot[k].count - 3'd1)][7:0];
        tag_write_entry[end_idx[k]] = 1'b1;
      end
    end
    if (carried[0] && open_alloc && (slot[0].count != 3'd0)) begin
      span_update[open_idx] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_PACKETS; i++) begin
      if (hdr_write[i]) begin
        entry_word[i][63:8] <= hdr_port[i % 2];
        entry_span[i]       <= span_port[i % 2];
      end else if (span_update[i]) begin
        entry_span[i] <= end_span[0];
      end
      if (tag_write_entry[i]) begin
        entry_word[i][7:0] <= tag_port[i % 2];
      end
    end
  end

  // An entry is ended once its last segments are in the ring, one cycle after
  // the slot that closed it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_PACKETS; i++) begin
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
    for (int i = 0; i < STAGE_PACKETS; i++) begin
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

  assert property (@(posedge clk) disable iff (quiesce) payload_upto[SLOTS-1] <= 3'(BEAT_SEGS));
  assert property (@(posedge clk) disable iff (quiesce) taken_packets <= 2'd2);
  assert property (@(posedge clk) disable iff (quiesce) $countones(tag_write) <= 2);
  assert property (@(posedge clk) disable iff (quiesce)
    free_packets <= 5'(STAGE_PACKETS) && free_segments <= 6'(STAGE_SEGMENTS));

endmodule
