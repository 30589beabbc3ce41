-- ============================================================================
-- grant_protocol.m
-- Request, credit, grant and release messages
-- ============================================================================

const
  ENGINES        : 2;
  SEQ_SPACE      : 4;
  MAX_WAITING    : 2;
  REQUEST_DEPTH  : 2;
  LINK_CREDITS   : 2;
  SLOTS          : 4;
  MAX_COUNT      : 2;
  OVER_COUNT     : 3;
  LIST_DEPTH     : 1;
  HELD_DEPTH     : 1;
  ROOM_B0        : false;
  CLAMP_COUNT    : true;

type
  engine_t   : 0..ENGINES-1;
  seq_t      : 0..SEQ_SPACE-1;
  slot_t     : 0..SLOTS-1;
  count_t    : 0..OVER_COUNT;
  credit_t   : 0..SLOTS;
  link_t     : 0..LINK_CREDITS;
  waiting_t  : 0..MAX_WAITING;

  request_t : record
    seq   : seq_t;
    count : count_t;
  end;

  record_t : record
    engine : engine_t;
    seq    : seq_t;
    count  : count_t;
  end;

  request_fifo_t : record
    entry : array[0..REQUEST_DEPTH-1] of request_t;
    count : 0..REQUEST_DEPTH;
  end;

  link_fifo_t : record
    entry : array[0..LINK_CREDITS-1] of request_t;
    count : 0..LINK_CREDITS;
  end;

  seq_fifo_t : record
    entry : array[0..MAX_WAITING-1] of seq_t;
    count : 0..MAX_WAITING;
  end;

var
  -- shader engines
  issue_seq      : seq_t;
  waiting        : waiting_t;
  outstanding    : array[engine_t] of seq_fifo_t;

  -- slices
  request_queue  : array[engine_t] of request_fifo_t;
  slice_credits  : array[engine_t] of link_t;
  seq_link       : array[engine_t] of link_fifo_t;
  credit_return  : array[engine_t] of link_t;

  -- top band
  head_buffer    : array[engine_t] of link_fifo_t;
  next_seq       : seq_t;
  credit         : array[engine_t] of credit_t;
  base           : array[engine_t] of slot_t;
  list           : array[0..LIST_DEPTH-1] of record_t;
  list_count     : 0..LIST_DEPTH;

  -- primitive distributor
  held           : array[0..HELD_DEPTH-1] of record_t;
  held_count     : 0..HELD_DEPTH;
  pop_seq        : seq_t;

  -- slot ownership
  owned          : array[engine_t] of array[slot_t] of boolean;
  release_slot   : array[engine_t] of slot_t;


-- ============================================================================
-- Helpers
-- ============================================================================

function clamped(count : count_t) : count_t;
begin
  if CLAMP_COUNT & count > MAX_COUNT then
    return MAX_COUNT;
  end;
  return count;
end;

function has_room(e : engine_t; count : count_t) : boolean;
begin
  if ROOM_B0 then
    return credit[e] >= clamped(count);
  end;
  return credit[e] >= MAX_COUNT;
end;

function matches(e : engine_t) : boolean;
begin
  return head_buffer[e].count > 0 & head_buffer[e].entry[0].seq = next_seq;
end;

procedure pop_link(var fifo : link_fifo_t);
begin
  for i : 0..LINK_CREDITS-1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  undefine fifo.entry[fifo.count - 1];
  fifo.count := fifo.count - 1;
end;

procedure push_link(var fifo : link_fifo_t; request : request_t);
begin
  fifo.entry[fifo.count] := request;
  fifo.count := fifo.count + 1;
end;


-- ============================================================================
-- Shader engine
-- ============================================================================

ruleset e : engine_t; count : 1..OVER_COUNT do
  rule "engine sends request"
    waiting < MAX_WAITING & request_queue[e].count < REQUEST_DEPTH
  ==>
  begin
    request_queue[e].entry[request_queue[e].count].seq   := issue_seq;
    request_queue[e].entry[request_queue[e].count].count := count;
    request_queue[e].count := request_queue[e].count + 1;

    outstanding[e].entry[outstanding[e].count] := issue_seq;
    outstanding[e].count := outstanding[e].count + 1;

    issue_seq := (issue_seq + 1) % SEQ_SPACE;
    waiting := waiting + 1;
  end;
end;

-- The grant reaches the engine a fixed two cycles after the sequencer, with no
-- ready, so it is taken in the sequencer's rule.
procedure engine_takes_grant(e : engine_t; seq : seq_t);
begin
  assert outstanding[e].count > 0 "grant with no request outstanding";
  assert seq = outstanding[e].entry[0] "grant out of request order";

  for i : 0..MAX_WAITING-1 do
    if i + 1 < outstanding[e].count then
      outstanding[e].entry[i] := outstanding[e].entry[i + 1];
    end;
  end;
  undefine outstanding[e].entry[outstanding[e].count - 1];
  outstanding[e].count := outstanding[e].count - 1;
end;


-- ============================================================================
-- Slice request queue and seq_ link
-- ============================================================================

ruleset e : engine_t do
  rule "slice sends request on link"
    request_queue[e].count > 0 & slice_credits[e] > 0
  ==>
  begin
    assert seq_link[e].count < LINK_CREDITS "seq_ link overflow";
    push_link(seq_link[e], request_queue[e].entry[0]);
    slice_credits[e] := slice_credits[e] - 1;

    for i : 0..REQUEST_DEPTH-1 do
      if i + 1 < request_queue[e].count then
        request_queue[e].entry[i] := request_queue[e].entry[i + 1];
      end;
    end;
    undefine request_queue[e].entry[request_queue[e].count - 1];
    request_queue[e].count := request_queue[e].count - 1;
  end;

  rule "head buffer takes request"
    seq_link[e].count > 0
  ==>
  begin
    assert head_buffer[e].count < LINK_CREDITS "head buffer overflow";
    push_link(head_buffer[e], seq_link[e].entry[0]);
    pop_link(seq_link[e]);
  end;

  rule "slice takes credit"
    credit_return[e] > 0
  ==>
  begin
    assert slice_credits[e] < LINK_CREDITS "credit above link maximum";
    slice_credits[e] := slice_credits[e] + 1;
    credit_return[e] := credit_return[e] - 1;
  end;
end;


-- ============================================================================
-- Grant sequencer
-- ============================================================================

ruleset e : engine_t do
  rule "sequencer grants"
    matches(e)
    & !exists other : engine_t do other < e & matches(other) end
    & list_count < LIST_DEPTH
    & has_room(e, head_buffer[e].entry[0].count)
  ==>
  var request : request_t;
      count   : count_t;
      slot    : slot_t;
  begin
    assert !exists other : engine_t do other != e & matches(other) end
      "two heads hold next_seq";

    request := head_buffer[e].entry[0];
    count := clamped(request.count);

    -- slot ownership
    for i : 0..OVER_COUNT-1 do
      if i < count then
        slot := (base[e] + i) % SLOTS;
        assert !owned[e][slot] "slot granted to two workgroups";
        owned[e][slot] := true;
      end;
    end;

    -- grant to the engine
    engine_takes_grant(e, request.seq);

    -- grant-order list
    list[list_count].engine := e;
    list[list_count].seq    := request.seq;
    list[list_count].count  := count;
    list_count := list_count + 1;

    assert count <= credit[e] "credit below zero";
    credit[e] := credit[e] - count;
    base[e] := (base[e] + count) % SLOTS;
    next_seq := (next_seq + 1) % SEQ_SPACE;
    waiting := waiting - 1;

    pop_link(head_buffer[e]);
    assert credit_return[e] < LINK_CREDITS "credit return above link maximum";
    credit_return[e] := credit_return[e] + 1;
  end;
end;


-- ============================================================================
-- Primitive distributor
-- ============================================================================

rule "distributor pops record"
  list_count > 0 & held_count < HELD_DEPTH
==>
begin
  assert list[0].seq = pop_seq "list out of grant order";
  pop_seq := (pop_seq + 1) % SEQ_SPACE;

  held[held_count] := list[0];
  held_count := held_count + 1;

  for i : 0..LIST_DEPTH-1 do
    if i + 1 < list_count then
      list[i] := list[i + 1];
    end;
  end;
  undefine list[list_count - 1];
  list_count := list_count - 1;
end;

ruleset k : 0..HELD_DEPTH-1 do
  rule "distributor releases space"
    k < held_count
    & !exists j : 0..HELD_DEPTH-1 do j < k & held[j].engine = held[k].engine end
  ==>
  var e    : engine_t;
      slot : slot_t;
  begin
    e := held[k].engine;

    for i : 0..OVER_COUNT-1 do
      if i < held[k].count then
        slot := (release_slot[e] + i) % SLOTS;
        assert owned[e][slot] "release of a slot that is not owned";
        owned[e][slot] := false;
      end;
    end;
    release_slot[e] := (release_slot[e] + held[k].count) % SLOTS;

    -- The sequencer saturates the credit. Legal traffic never needs it.
    assert credit[e] + held[k].count <= SLOTS "release above the credit maximum";
    credit[e] := (credit[e] + held[k].count > SLOTS) ? SLOTS : credit[e] + held[k].count;

    for i : 0..HELD_DEPTH-1 do
      if i >= k & i + 1 < held_count then
        held[i] := held[i + 1];
      end;
    end;
    undefine held[held_count - 1];
    held_count := held_count - 1;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  issue_seq  := 0;
  waiting    := 0;
  next_seq   := 0;
  list_count := 0;
  held_count := 0;
  pop_seq    := 0;
  undefine list;
  undefine held;

  for e : engine_t do
    outstanding[e].count   := 0;
    request_queue[e].count := 0;
    seq_link[e].count      := 0;
    head_buffer[e].count   := 0;
    undefine outstanding[e].entry;
    undefine request_queue[e].entry;
    undefine seq_link[e].entry;
    undefine head_buffer[e].entry;

    slice_credits[e] := LINK_CREDITS;
    credit_return[e] := 0;
    credit[e]        := SLOTS;
    base[e]          := 0;
    release_slot[e]  := 0;
    for slot : slot_t do
      owned[e][slot] := false;
    end;
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "link credits conserved"
  forall e : engine_t do
    slice_credits[e] + seq_link[e].count + head_buffer[e].count + credit_return[e]
      = LINK_CREDITS
  end;

invariant "credit matches unowned slots"
  forall e : engine_t do
    credit[e] = SLOTS - (base[e] + SLOTS - release_slot[e]) % SLOTS
    | (credit[e] = 0 & base[e] = release_slot[e])
  end;

invariant "grant-order list within depth"
  list_count <= LIST_DEPTH;

liveness "every waiting request is granted"
  waiting = 0;
