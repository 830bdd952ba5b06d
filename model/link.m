-- Receive link protocol: replay, cumulative ack and nak, tokens, single-domain resets

const
  SEQ_MOD: 8;
  REPLAY_SPAN: 4;
  WINDOW: 3;
  CHANNELS: 2;
  HDR_CAP: 2;
  DAT_CAP: 1;
  STAGE_CAP: 2;
  LINK_CAP: 2;
  ACK_CAP: 1;
  TAG_MOD: 4;

type
  seq_t: 0..SEQ_MOD-1;
  channel_t: 0..CHANNELS-1;
  tag_t: 0..TAG_MOD-1;
  hdr_count_t: 0..HDR_CAP;
  dat_count_t: 0..DAT_CAP;
  window_count_t: 0..WINDOW;
  window_index_t: 0..WINDOW-1;
  stage_count_t: 0..STAGE_CAP;
  stage_index_t: 0..STAGE_CAP-1;
  link_count_t: 0..LINK_CAP;
  link_index_t: 0..LINK_CAP-1;
  ack_count_t: 0..ACK_CAP;
  ack_index_t: 0..ACK_CAP-1;
  hdr_index_t: 0..HDR_CAP-1;
  dat_index_t: 0..DAT_CAP-1;

  -- Channel 0 drains to the DRAM port (clk_mem) and every one of its packets
  -- carries payload, so it takes a header entry and a data line. Channel 1
  -- drains to the fabric (clk_fab) and takes a header record only. The tag
  -- numbers the packets of one channel in the order the transmitter made them.
  entry_t: record
    channel: channel_t;
    tag: tag_t;
  end;

  -- A corrupt packet keeps no other field, because none of them is trusted
  packet_t: record
    corrupt: boolean;
    seq: seq_t;
    channel: channel_t;
    tag: tag_t;
  end;

  message_t: record
    nak: boolean;
    seq: seq_t;
  end;

var
  -- transmit engine, with sequence numbers counted from its oldest entry
  tx_count: window_count_t;
  tx_send: window_count_t;
  tx_buffer: array[window_index_t] of entry_t;
  tx_hdr_tokens: array[channel_t] of hdr_count_t;
  tx_dat_tokens: dat_count_t;
  tx_next_tag: array[channel_t] of tag_t;

  -- link, both directions
  fwd: array[link_index_t] of packet_t;
  fwd_count: link_count_t;
  back: array[ack_index_t] of message_t;
  back_count: ack_count_t;

  -- sequence checker and staging (clk_lnk)
  expected: seq_t;
  nak_pending: boolean;
  stage: array[stage_index_t] of entry_t;
  stage_count: stage_count_t;
  used_hdr: array[channel_t] of hdr_count_t;
  used_dat: dat_count_t;
  return_hdr: array[channel_t] of hdr_count_t;
  return_dat: dat_count_t;

  -- queues and dispatchers (clk_mem for channel 0, clk_fab for channel 1)
  queue: array[channel_t] of array[hdr_index_t] of entry_t;
  queue_count: array[channel_t] of hdr_count_t;
  lines: array[dat_index_t] of tag_t;
  line_count: dat_count_t;
  freed_hdr: array[channel_t] of hdr_count_t;
  freed_dat: dat_count_t;

  -- resets: the drain domain itself, and the link side's view of it
  link_reset: boolean;
  drain_reset: array[channel_t] of boolean;
  drain_seen: array[channel_t] of boolean;

  -- checker state, not hardware
  accept_next: array[channel_t] of tag_t;
  scoreboard: array[channel_t] of array[hdr_index_t] of tag_t;
  scoreboard_count: array[channel_t] of hdr_count_t;
  flushing: array[channel_t] of boolean;

function seq_add(a: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function seq_distance(older: seq_t; newer: seq_t): seq_t;
begin
  return (newer + SEQ_MOD - older) % SEQ_MOD;
end;

function tag_add(a: tag_t; n: 0..TAG_MOD): tag_t;
begin
  return (a + n) % TAG_MOD;
end;

function takes_line(channel: channel_t): boolean;
begin
  return channel = 0;
end;

function any_reset(): boolean;
begin
  return link_reset | exists c: channel_t do drain_reset[c] | drain_seen[c] end;
end;

-- Packets of the transmit buffer that the checker has not accepted yet
function unaccepted(c: channel_t; data: boolean): window_count_t;
var n: window_count_t;
begin
  n := 0;
  for i: window_index_t do
    if i >= expected & i < tx_count then
      if tx_buffer[i].channel = c & (!data | takes_line(tx_buffer[i].channel)) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Every accepted packet leaves once, by transfer or by a flush, in channel order
procedure leave(e: entry_t);
begin
  assert scoreboard_count[e.channel] > 0 & scoreboard[e.channel][0] = e.tag
    "packet leaves out of order, twice or never";
  for i: hdr_index_t do
    if i + 1 < scoreboard_count[e.channel] then
      scoreboard[e.channel][i] := scoreboard[e.channel][i + 1];
    end;
  end;
  undefine scoreboard[e.channel][HDR_CAP - 1];
  scoreboard_count[e.channel] := scoreboard_count[e.channel] - 1;
end;

-- A link reset discards staging, which holds the youngest accepted packets
procedure discard_youngest(e: entry_t);
begin
  assert scoreboard_count[e.channel] > 0 & scoreboard[e.channel][scoreboard_count[e.channel] - 1] = e.tag
    "discarded packet is not the youngest accepted";
  scoreboard_count[e.channel] := scoreboard_count[e.channel] - 1;
  undefine scoreboard[e.channel][scoreboard_count[e.channel]];
end;

procedure pop_fwd();
begin
  for i: link_index_t do
    if i < LINK_CAP - 1 then
      fwd[i] := fwd[i + 1];
    end;
  end;
  undefine fwd[LINK_CAP - 1];
  fwd_count := fwd_count - 1;
end;

procedure pop_stage();
begin
  for i: stage_index_t do
    if i < STAGE_CAP - 1 then
      stage[i] := stage[i + 1];
    end;
  end;
  undefine stage[STAGE_CAP - 1];
  stage_count := stage_count - 1;
end;

procedure push_message(nak: boolean; seq: seq_t);
begin
  -- The ack register holds one message and the newest supersedes a waiting
  -- one, because acks are cumulative and a nak acknowledges everything before
  -- its sequence number.
  if back_count = ACK_CAP then
    back_count := back_count - 1;
  end;
  back[back_count].nak := nak;
  back[back_count].seq := seq;
  back_count := back_count + 1;
end;

-- Judge one packet in stream order
procedure drop_with_nak(var any_nak: boolean);
begin
  if !nak_pending then
    any_nak := true;
  end;
  nak_pending := true;
end;

procedure judge(p: packet_t; var any_nak: boolean; var any_ack: boolean);
var room: boolean;
begin
  if p.corrupt then
    drop_with_nak(any_nak);
  elsif p.seq = expected then
    room := stage_count < STAGE_CAP
      & used_hdr[p.channel] < HDR_CAP
      & (!takes_line(p.channel) | used_dat < DAT_CAP)
      & !drain_seen[p.channel];
    if room then
      assert p.tag = accept_next[p.channel] "accepted packet is a duplicate or skips one";
      accept_next[p.channel] := tag_add(accept_next[p.channel], 1);
      assert scoreboard_count[p.channel] < HDR_CAP "more packets accepted than entries";
      scoreboard[p.channel][scoreboard_count[p.channel]] := p.tag;
      scoreboard_count[p.channel] := scoreboard_count[p.channel] + 1;
      stage[stage_count].channel := p.channel;
      stage[stage_count].tag := p.tag;
      stage_count := stage_count + 1;
      used_hdr[p.channel] := used_hdr[p.channel] + 1;
      if takes_line(p.channel) then
        used_dat := used_dat + 1;
      end;
      expected := seq_add(expected, 1);
      nak_pending := false;
      any_ack := true;
    else
      drop_with_nak(any_nak);
    end;
  elsif seq_distance(p.seq, expected) <= REPLAY_SPAN then
    any_ack := true;
  else
    drop_with_nak(any_nak);
  end;
end;

-- One message a beat. A nak carries the E left after the whole beat.
procedure receive(beat: 1..2);
var any_nak: boolean;
var any_ack: boolean;
begin
  any_nak := false;
  any_ack := false;
  for i := 1 to beat do
    judge(fwd[0], any_nak, any_ack);
    pop_fwd();
  end;
  if any_nak then
    push_message(true, expected);
  elsif any_ack then
    push_message(false, seq_add(expected, SEQ_MOD - 1));
  end;
end;

-- Sequence numbers and tags are kept relative to the oldest live packet.
-- They are only ever compared modulo their range, so the rotation is exact,
-- and it keeps one state from being counted up to 8 and 16 times over.
procedure rebase_sequence(n: seq_t);
begin
  expected := seq_add(expected, SEQ_MOD - n);
  for i: link_index_t do
    if i < fwd_count & !fwd[i].corrupt then
      fwd[i].seq := seq_add(fwd[i].seq, SEQ_MOD - n);
    end;
  end;
  for i: ack_index_t do
    if i < back_count then
      back[i].seq := seq_add(back[i].seq, SEQ_MOD - n);
    end;
  end;
end;

procedure rebase_tags();
var n: tag_t;
begin
  for c: channel_t do
    if scoreboard_count[c] > 0 then
      n := (TAG_MOD - scoreboard[c][0]) % TAG_MOD;
    else
      n := (TAG_MOD - accept_next[c]) % TAG_MOD;
    end;
    if n != 0 then
      accept_next[c] := tag_add(accept_next[c], n);
      tx_next_tag[c] := tag_add(tx_next_tag[c], n);
      for i: hdr_index_t do
        if i < scoreboard_count[c] then
          scoreboard[c][i] := tag_add(scoreboard[c][i], n);
        end;
        if i < queue_count[c] then
          queue[c][i].tag := tag_add(queue[c][i].tag, n);
        end;
      end;
      for i: window_index_t do
        if i < tx_count & tx_buffer[i].channel = c then
          tx_buffer[i].tag := tag_add(tx_buffer[i].tag, n);
        end;
      end;
      for i: link_index_t do
        if i < fwd_count & !fwd[i].corrupt & fwd[i].channel = c then
          fwd[i].tag := tag_add(fwd[i].tag, n);
        end;
      end;
      for i: stage_index_t do
        if i < stage_count & stage[i].channel = c then
          stage[i].tag := tag_add(stage[i].tag, n);
        end;
      end;
      if c = 0 then
        for i: dat_index_t do
          if i < line_count then
            lines[i] := tag_add(lines[i], n);
          end;
        end;
      end;
    end;
  end;
end;

startstate
begin
  tx_count := 0;
  tx_send := 0;
  undefine tx_buffer;
  for c: channel_t do
    tx_hdr_tokens[c] := HDR_CAP;
    tx_next_tag[c] := 0;
    used_hdr[c] := 0;
    return_hdr[c] := 0;
    queue_count[c] := 0;
    freed_hdr[c] := 0;
    drain_reset[c] := false;
    drain_seen[c] := false;
    flushing[c] := false;
    accept_next[c] := 0;
    scoreboard_count[c] := 0;
  end;
  tx_dat_tokens := DAT_CAP;
  undefine fwd;
  fwd_count := 0;
  undefine back;
  back_count := 0;
  expected := 0;
  nak_pending := false;
  undefine stage;
  stage_count := 0;
  used_dat := 0;
  return_dat := 0;
  undefine queue;
  undefine lines;
  line_count := 0;
  freed_dat := 0;
  link_reset := false;
  undefine scoreboard;
end;

-- Transmit engine

ruleset c: channel_t do
  rule "new packet"
    !link_reset
    & tx_count < WINDOW
    & tx_hdr_tokens[c] > 0
    & (!takes_line(c) | tx_dat_tokens > 0)
  ==>
  begin
    tx_buffer[tx_count].channel := c;
    tx_buffer[tx_count].tag := tx_next_tag[c];
    tx_next_tag[c] := tag_add(tx_next_tag[c], 1);
    tx_count := tx_count + 1;
    tx_hdr_tokens[c] := tx_hdr_tokens[c] - 1;
    if takes_line(c) then
      tx_dat_tokens := tx_dat_tokens - 1;
    end;
  end;
end;

rule "send"
  !link_reset & tx_send < tx_count & fwd_count < LINK_CAP
==>
begin
  fwd[fwd_count].seq := tx_send;
  fwd[fwd_count].channel := tx_buffer[tx_send].channel;
  fwd[fwd_count].tag := tx_buffer[tx_send].tag;
  fwd[fwd_count].corrupt := false;
  fwd_count := fwd_count + 1;
  tx_send := tx_send + 1;
end;

-- The timer is longer than the round trip, so it expires only on a quiet link
rule "replay timer"
  !link_reset & tx_send = tx_count & tx_count > 0 & fwd_count = 0 & back_count = 0
==>
begin
  tx_send := 0;
end;

rule "ack or nak arrives"
  !link_reset & back_count > 0
==>
var m: message_t;
var released: seq_t;
begin
  m := back[0];
  for i: ack_index_t do
    if i < ACK_CAP - 1 then
      back[i] := back[i + 1];
    end;
  end;
  undefine back[ACK_CAP - 1];
  back_count := back_count - 1;

  if m.nak then
    released := m.seq;
  else
    released := seq_add(m.seq, 1);
  end;
  assert released <= tx_count "ack or nak outside the transmit window";

  for i: window_index_t do
    if i + released < WINDOW then
      tx_buffer[i] := tx_buffer[i + released];
    else
      undefine tx_buffer[i];
    end;
  end;
  rebase_sequence(released);
  tx_count := tx_count - released;
  if m.nak | tx_send < released then
    tx_send := 0;
  else
    tx_send := tx_send - released;
  end;
end;

ruleset c: channel_t do
  rule "reset returns a header token"
    !link_reset & return_hdr[c] > 0
  ==>
  begin
    assert tx_hdr_tokens[c] < HDR_CAP "header tokens above capacity";
    return_hdr[c] := return_hdr[c] - 1;
    tx_hdr_tokens[c] := tx_hdr_tokens[c] + 1;
  end;
end;

rule "reset returns a data token"
  !link_reset & return_dat > 0
==>
begin
  assert tx_dat_tokens < DAT_CAP "data tokens above capacity";
  return_dat := return_dat - 1;
  tx_dat_tokens := tx_dat_tokens + 1;
end;

-- Link faults

rule "link drops a packet"
  fwd_count > 0
==>
begin
  pop_fwd();
end;

rule "link corrupts a packet"
  fwd_count > 0 & !fwd[0].corrupt
==>
begin
  undefine fwd[0];
  fwd[0].corrupt := true;
end;

rule "link drops an ack or nak"
  back_count > 0
==>
begin
  for i: ack_index_t do
    if i < ACK_CAP - 1 then
      back[i] := back[i + 1];
    end;
  end;
  undefine back[ACK_CAP - 1];
  back_count := back_count - 1;
end;

-- Sequence checker, one or two packets ending in a beat

ruleset beat: 1..2 do
  rule "beat arrives"
    !link_reset & fwd_count >= beat
  ==>
  begin
    receive(beat);
    rebase_tags();
  end;
end;

-- Packer and queues

rule "packer moves a packet"
  !link_reset & stage_count > 0
==>
var e: entry_t;
begin
  e := stage[0];
  pop_stage();
  if drain_reset[e.channel] then
    assert flushing[e.channel] "packet accepted during a drain-side reset is lost";
    leave(e);
  else
    assert queue_count[e.channel] < HDR_CAP "header queue overflow";
    queue[e.channel][queue_count[e.channel]] := e;
    queue_count[e.channel] := queue_count[e.channel] + 1;
    if takes_line(e.channel) then
      assert line_count < DAT_CAP "data queue overflow";
      lines[line_count] := e.tag;
      line_count := line_count + 1;
    end;
  end;
  rebase_tags();
end;

ruleset c: channel_t do
  rule "dispatcher transfers a packet"
    !drain_reset[c] & queue_count[c] > 0
  ==>
  var e: entry_t;
  begin
    e := queue[c][0];
    for i: hdr_index_t do
      if i < HDR_CAP - 1 then
        queue[c][i] := queue[c][i + 1];
      end;
    end;
    undefine queue[c][HDR_CAP - 1];
    queue_count[c] := queue_count[c] - 1;
    leave(e);
    assert freed_hdr[c] < HDR_CAP "free pulses above capacity";
    freed_hdr[c] := freed_hdr[c] + 1;
    if takes_line(e.channel) then
      assert line_count > 0 & lines[0] = e.tag "payload line does not match its header";
      undefine lines[0];
      line_count := line_count - 1;
      freed_dat := freed_dat + 1;
    end;
    rebase_tags();
  end;
end;

ruleset c: channel_t do
  rule "freed header entry returns a token"
    !link_reset & freed_hdr[c] > 0
  ==>
  begin
    assert used_hdr[c] > 0 "header in-use count below zero";
    assert tx_hdr_tokens[c] < HDR_CAP "header tokens above capacity";
    freed_hdr[c] := freed_hdr[c] - 1;
    used_hdr[c] := used_hdr[c] - 1;
    tx_hdr_tokens[c] := tx_hdr_tokens[c] + 1;
  end;
end;

rule "freed data line returns a token"
  !link_reset & freed_dat > 0
==>
begin
  assert used_dat > 0 "data in-use count below zero";
  assert tx_dat_tokens < DAT_CAP "data tokens above capacity";
  freed_dat := freed_dat - 1;
  used_dat := used_dat - 1;
  tx_dat_tokens := tx_dat_tokens + 1;
end;

-- Link reset: both ends of the link restart, and the queues keep draining

rule "link reset starts"
  !any_reset()
==>
begin
  link_reset := true;
  undefine fwd;
  fwd_count := 0;
  undefine back;
  back_count := 0;

  tx_count := 0;
  tx_send := 0;
  undefine tx_buffer;
  tx_dat_tokens := 0;
  expected := 0;
  nak_pending := false;
  for i := STAGE_CAP - 1 to 0 by -1 do
    if i < stage_count then
      discard_youngest(stage[i]);
    end;
  end;
  undefine stage;
  stage_count := 0;
  used_dat := 0;
  return_dat := 0;

  for c: channel_t do
    tx_hdr_tokens[c] := 0;
    used_hdr[c] := 0;
    return_hdr[c] := 0;
    accept_next[c] := tx_next_tag[c];
  end;
  rebase_tags();
end;

-- The occupancy is read and the free pulses in flight are dropped in the same
-- cycle, so an entry freed around the end of the reset is returned once.
rule "link reset ends"
  link_reset
==>
begin
  link_reset := false;
  for c: channel_t do
    used_hdr[c] := queue_count[c];
    return_hdr[c] := HDR_CAP - queue_count[c];
    freed_hdr[c] := 0;
  end;
  used_dat := line_count;
  return_dat := DAT_CAP - line_count;
  freed_dat := 0;
end;

-- Drain-side resets: the domain enters reset first, the link side sees it
-- later, and the link side's view ends no earlier than the domain's reset.

ruleset c: channel_t do
  rule "drain reset starts"
    !any_reset()
  ==>
  begin
    drain_reset[c] := true;
    flushing[c] := true;
    for i: hdr_index_t do
      if i < queue_count[c] then
        leave(queue[c][i]);
      end;
    end;
    undefine queue[c];
    queue_count[c] := 0;
    if c = 0 then
      undefine lines;
      line_count := 0;
    end;
    rebase_tags();
  end;

  rule "link side sees the drain reset"
    drain_reset[c] & !drain_seen[c]
  ==>
  var kept: stage_count_t;
  begin
    drain_seen[c] := true;
    flushing[c] := false;
    kept := 0;
    for i: stage_index_t do
      if i < stage_count then
        if stage[i].channel = c then
          leave(stage[i]);
        else
          stage[kept] := stage[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i: stage_index_t do
      if i >= kept then
        undefine stage[i];
      end;
    end;
    stage_count := kept;

    return_hdr[c] := return_hdr[c] + used_hdr[c];
    used_hdr[c] := 0;
    freed_hdr[c] := 0;
    if c = 0 then
      return_dat := return_dat + used_dat;
      used_dat := 0;
      freed_dat := 0;
    end;
    rebase_tags();
  end;

  rule "drain reset ends"
    drain_reset[c] & drain_seen[c]
  ==>
  begin
    drain_reset[c] := false;
  end;

  rule "link side sees the drain reset end"
    !drain_reset[c] & drain_seen[c]
  ==>
  begin
    drain_seen[c] := false;
  end;
end;

-- Properties

invariant "checker stays inside the transmit window"
  link_reset | expected <= tx_count;

invariant "header tokens balance"
  link_reset | forall c: channel_t do
    tx_hdr_tokens[c] + return_hdr[c] + used_hdr[c] + unaccepted(c, false) = HDR_CAP
  end;

invariant "data tokens balance"
  link_reset
  | tx_dat_tokens + return_dat + used_dat + unaccepted(0, true) = DAT_CAP;

invariant "quiet link returns every token"
  (any_reset() | tx_count > 0 | fwd_count > 0 | stage_count > 0
   | exists c: channel_t do queue_count[c] > 0 | freed_hdr[c] > 0 | return_hdr[c] > 0 end
   | freed_dat > 0 | return_dat > 0)
  | (tx_dat_tokens = DAT_CAP & used_dat = 0
     & forall c: channel_t do
         tx_hdr_tokens[c] = HDR_CAP & used_hdr[c] = 0
         & accept_next[c] = tx_next_tag[c] & scoreboard_count[c] = 0
       end);

liveness "transmit buffer empties and every token returns"
  !any_reset() & tx_count = 0 & stage_count = 0
  & tx_dat_tokens = DAT_CAP
  & forall c: channel_t do tx_hdr_tokens[c] = HDR_CAP & queue_count[c] = 0 end;
