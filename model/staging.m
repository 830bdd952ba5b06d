-- Sequence checker and staging, one clk_lnk cycle per rule

const
  SEQ_MOD: 8;
  SEND_AHEAD: 3;
  SLOTS: 2;
  DESC_CAP: 2;
  SEG_CAP: 1;
  MAX_LEN: 1;
  VERDICT_AGE: 2;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..SLOTS-1;
  age_t: 0..VERDICT_AGE-1;
  desc_index_t: 0..DESC_CAP-1;
  desc_count_t: 0..DESC_CAP;
  seg_index_t: 0..SEG_CAP-1;
  seg_count_t: 0..SEG_CAP;
  len_t: 0..MAX_LEN;
  mark_t: enum { pending, keep, drop };

  -- A packet between its slot and its verdict. Sequence numbers count from
  -- the checker's expected number E, which the model holds at 0.
  slot_entry_t: record
    valid: boolean;
    seq: seq_t;
    len: len_t;
    written: boolean;
    desc: desc_index_t;
  end;

  desc_t: record
    mark: mark_t;
    seq: seq_t;
    start: seg_index_t;
    len: len_t;
  end;

var
  -- slots written tentatively one and two cycles ago
  pipe: array[age_t] of array[slot_t] of slot_entry_t;

  -- staging: descriptor ring and payload segment ring
  desc: array[desc_index_t] of desc_t;
  desc_read: desc_index_t;
  desc_count: desc_count_t;
  seg_read: seg_index_t;
  seg_count: seg_count_t;

  -- the packer takes a packet on every second clk_lnk edge
  packer_turn: boolean;

  -- the transmitter's next sequence number, from E
  send_next: seq_t;

  -- checker state, not hardware: sequence number of the next packet due at the packer
  due: seq_t;

function seq_add(a: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function desc_at(n: desc_count_t): desc_index_t;
begin
  return (desc_read + n) % DESC_CAP;
end;

function seg_at(n: seg_count_t): seg_index_t;
begin
  return (seg_read + n) % SEG_CAP;
end;

procedure release_head();
begin
  assert desc[desc_read].start = seg_read "segment ring out of step with descriptors";
  seg_read := (seg_read + desc[desc_read].len) % SEG_CAP;
  seg_count := seg_count - desc[desc_read].len;
  undefine desc[desc_read];
  desc_read := (desc_read + 1) % DESC_CAP;
  desc_count := desc_count - 1;
end;

function kept_in_order(): boolean;
var next: seq_t;
begin
  next := due;
  for n: desc_count_t do
    if n < desc_count then
      if desc[desc_at(n)].mark = keep then
        if desc[desc_at(n)].seq != next then
          return false;
        end;
        next := seq_add(next, 1);
      end;
    end;
  end;
  return true;
end;

function staged_segments(): seg_count_t;
var total: 0..DESC_CAP * MAX_LEN;
begin
  total := 0;
  for n: desc_count_t do
    if n < desc_count then
      total := total + desc[desc_at(n)].len;
    end;
  end;
  return total;
end;

startstate
begin
  undefine pipe;
  for a: age_t do
    for s: slot_t do
      pipe[a][s].valid := false;
    end;
  end;
  undefine desc;
  desc_read := 0;
  desc_count := 0;
  seg_read := 0;
  seg_count := 0;
  packer_turn := false;
  send_next := 0;
  due := 0;
end;

-- One cycle. count packets end in the beat, each either next in the
-- transmitter's stream or a replay of E - 1 after which the stream goes on
-- from E. good is the verdict of each slot judged now, with CRC, tokens and
-- drain-side resets folded together.
ruleset count: 0..SLOTS;
        replay0: boolean; replay1: boolean;
        len0: len_t; len1: len_t;
        good0: boolean; good1: boolean do
  rule "cycle"
    (count >= 1 | (!replay0 & len0 = 0))
    & (count >= 2 | (!replay1 & len1 = 0))
    & (pipe[VERDICT_AGE - 1][0].valid | good0)
    & (pipe[VERDICT_AGE - 1][1].valid | good1)
  ==>
  var desc_start: desc_count_t;
  var seg_start: seg_count_t;
  var desc_used: desc_count_t;
  var seg_used: seg_count_t;
  var expected: seq_t;
  var fresh: array[slot_t] of slot_entry_t;
  var replay: boolean;
  var len: len_t;
  var good: boolean;
  var index: desc_index_t;
  begin
    -- Room is judged on the registered occupancy, so releases of this cycle
    -- show only in the next one.
    desc_start := desc_count;
    seg_start := seg_count;

    -- head of staging: a dropped packet is released in any cycle, a kept one
    -- goes to the packer on its turn, and a pending one waits for its verdict
    if desc_count > 0 then
      if desc[desc_read].mark = drop then
        release_head();
      elsif desc[desc_read].mark = keep & packer_turn then
        assert desc[desc_read].seq = due "packer takes packets out of order";
        due := seq_add(due, 1);
        release_head();
      end;
    end;

    -- verdicts for the slots written two cycles ago, in stream order
    expected := 0;
    for s: slot_t do
      if s = 0 then
        good := good0;
      else
        good := good1;
      end;
      if pipe[VERDICT_AGE - 1][s].valid & pipe[VERDICT_AGE - 1][s].written then
        assert !isundefined(desc[pipe[VERDICT_AGE - 1][s].desc].mark) & desc[pipe[VERDICT_AGE - 1][s].desc].mark = pending
          "verdict for a packet no longer in staging";
        if pipe[VERDICT_AGE - 1][s].seq = expected & good then
          desc[pipe[VERDICT_AGE - 1][s].desc].mark := keep;
          expected := seq_add(expected, 1);
        else
          desc[pipe[VERDICT_AGE - 1][s].desc].mark := drop;
        end;
      end;
    end;

    -- new slots: each counts the tentative entries of the slot before it
    desc_used := desc_start;
    seg_used := seg_start;
    for s: slot_t do
      if s = 0 then
        replay := replay0;
        len := len0;
      else
        replay := replay1;
        len := len1;
      end;
      if s < count then
        fresh[s].valid := true;
        -- a transmitter at the end of its window waits for a replay
        if !replay & send_next != SEND_AHEAD then
          fresh[s].seq := send_next;
        else
          fresh[s].seq := SEQ_MOD - 1;
        end;
        send_next := seq_add(fresh[s].seq, 1);
        fresh[s].len := len;
        if desc_used < DESC_CAP & seg_used + len <= SEG_CAP then
          assert desc_count < DESC_CAP & seg_count + len <= SEG_CAP "staging overflow";
          index := desc_at(desc_count);
          desc[index].mark := pending;
          desc[index].seq := fresh[s].seq;
          desc[index].start := seg_at(seg_count);
          desc[index].len := len;
          desc_count := desc_count + 1;
          seg_count := seg_count + len;
          desc_used := desc_used + 1;
          seg_used := seg_used + len;
          fresh[s].written := true;
          fresh[s].desc := index;
        else
          fresh[s].written := false;
          undefine fresh[s].desc;
        end;
      else
        fresh[s].valid := false;
        undefine fresh[s].seq;
        undefine fresh[s].len;
        undefine fresh[s].written;
        undefine fresh[s].desc;
      end;
    end;

    for a := VERDICT_AGE - 1 to 1 by -1 do
      pipe[a] := pipe[a - 1];
    end;
    pipe[0] := fresh;
    packer_turn := !packer_turn;

    -- hold E at 0 by moving every sequence number down by the packets accepted
    if expected != 0 then
      for a: age_t do
        for s: slot_t do
          if pipe[a][s].valid then
            pipe[a][s].seq := seq_add(pipe[a][s].seq, SEQ_MOD - expected);
          end;
        end;
      end;
      for n: desc_count_t do
        if n < desc_count then
          desc[desc_at(n)].seq := seq_add(desc[desc_at(n)].seq, SEQ_MOD - expected);
        end;
      end;
      send_next := seq_add(send_next, SEQ_MOD - expected);
      due := seq_add(due, SEQ_MOD - expected);
    end;
  end;
end;

invariant "transmitter stays inside its window"
  send_next <= SEND_AHEAD | send_next >= SEQ_MOD - 2;

invariant "kept packets wait in commit order"
  kept_in_order();

invariant "segments belong to staged packets"
  seg_count = staged_segments();

invariant "empty staging owes nothing to the packer"
  desc_count = 0 -> due = 0;

liveness "staging drains"
  desc_count = 0;
