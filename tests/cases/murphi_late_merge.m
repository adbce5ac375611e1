-- =============================================================================
-- murphi_late_merge.m : message model merging after the first beat
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  PART_COUNT    : 3;
  LINE_COUNT    : 2;
  ENTRY_COUNT   : 3;
  MISS_CREDITS  : 2;
  RESET_BUDGET  : 2;

type
  Part       : scalarset(PART_COUNT);
  Line       : scalarset(LINE_COUNT);
  Entry      : scalarset(ENTRY_COUNT);
  Beat       : 0..1;
  Epoch      : enum { OLD, CURRENT };

  -- rst_n reaches the table first and the partitions through the
  -- distribution pipeline, and is released in the same order
  ResetPhase : enum { R_NONE, R_TABLE, R_BOTH, R_PARTS };
  CreditCount: 0..MISS_CREDITS;

  -- partition miss queue entry for one line
  PartState  : enum { P_IDLE, P_QUEUED, P_SENT, P_WAIT1 };

  -- miss table entry
  EntryState : enum { T_FREE, T_ALLOC, T_WAIT0, T_WAIT1 };

  -- what a fill beat really holds
  DataKind   : enum { D_LINE, D_STRAY };
  FillData   : record
                 kind  : DataKind;
                 line  : Line;
                 epoch : Epoch;
               end;

  MissChannel : record
                  count : 0..MISS_CREDITS;
                  slot  : array [1..MISS_CREDITS] of Line;
                end;

  TableEntry : record
                 state   : EntryState;
                 line    : Line;
                 waiting : array [Part] of boolean;
               end;

  MemRequest : record
                 busy : boolean;
                 line : Line;
                 next : Beat;
               end;

-- =============================================================================
-- State
-- =============================================================================

var
  part_line    : array [Part] of array [Line] of PartState;
  credits      : array [Part] of CreditCount;
  miss_channel : array [Part] of MissChannel;
  table        : array [Entry] of TableEntry;
  reset_phase  : ResetPhase;
  drain        : boolean;
  memory       : array [Epoch] of array [Entry] of MemRequest;
  resets_left  : 0..RESET_BUDGET;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure ClearEntry(e : Entry);
begin
  table[e].state := T_FREE;
  undefine table[e].line;
  for p : Part do
    table[e].waiting[p] := false;
  end;
end;

procedure ClearMemRequest(epoch : Epoch; e : Entry);
begin
  memory[epoch][e].busy := false;
  undefine memory[epoch][e].line;
  undefine memory[epoch][e].next;
end;

function TableFull() : boolean;
begin
  for e : Entry do
    if table[e].state = T_FREE then
      return false;
    end;
  end;
  return true;
end;

function TableInReset() : boolean;
begin
  return reset_phase = R_TABLE | reset_phase = R_BOTH;
end;

function PartsInReset() : boolean;
begin
  return reset_phase = R_BOTH | reset_phase = R_PARTS;
end;

function DataMatches(d : FillData; l : Line) : boolean;
begin
  return d.kind = D_LINE & d.line = l & d.epoch = CURRENT;
end;

-- Fill beat arriving at a partition on the spine. The table sets a valid bit
-- only for waiting partitions, so any beat that the line's state does not
-- expect is a protocol error here (the RTL would drop and count it).
procedure PartitionBeat(p : Part; l : Line; b : Beat; d : FillData);
begin
  if b = 0 then
    assert part_line[p][l] = P_SENT "partition got beat 0 it was not waiting for";
    assert DataMatches(d, l) "partition took beat 0 of another line or an old request";
    part_line[p][l] := P_WAIT1;
  else
    assert part_line[p][l] = P_WAIT1 "partition got beat 1 before beat 0";
    assert DataMatches(d, l) "partition took beat 1 of another line or an old request";
    part_line[p][l] := P_IDLE;
  end;
end;

-- Beat from the memory port. The spine has one fixed latency to every
-- partition and keeps order, so the broadcast is delivered in the same step.
procedure TableBeat(e : Entry; b : Beat; d : FillData);
var
  l : Line;
begin
  if drain | TableInReset() then
    return;
  end;

  if b = 0 & table[e].state = T_WAIT0 then
    l := table[e].line;
    for p : Part do
      if table[e].waiting[p] then
        PartitionBeat(p, l, 0, d);
      end;
    end;
    table[e].state := T_WAIT1;
  elsif b = 1 & table[e].state = T_WAIT1 then
    l := table[e].line;
    for p : Part do
      if table[e].waiting[p] then
        PartitionBeat(p, l, 1, d);
      end;
    end;
    ClearEntry(e);
  end;
end;

-- =============================================================================
-- Partitions
-- =============================================================================

ruleset p : Part; l : Line do

  rule "partition misses line"
    part_line[p][l] = P_IDLE & !PartsInReset()
  ==>
  begin
    part_line[p][l] := P_QUEUED;
  end;

  rule "partition sends miss"
    part_line[p][l] = P_QUEUED & credits[p] > 0 & !PartsInReset()
  ==>
  begin
    credits[p] := credits[p] - 1;
    miss_channel[p].count := miss_channel[p].count + 1;
    miss_channel[p].slot[miss_channel[p].count] := l;
    part_line[p][l] := P_SENT;
  end;

end;

-- =============================================================================
-- Miss table
-- =============================================================================

-- The arbiter is round robin in the RTL. Here any partition with a miss at
-- the head of its channel can be taken, which covers every arbiter order.
ruleset p : Part do

  rule "table takes miss"
    miss_channel[p].count > 0 & !TableFull() & !TableInReset()
  ==>
  var
    l       : Line;
    merged  : boolean;
    placed  : boolean;
  begin
    l := miss_channel[p].slot[1];
    for i : 1..MISS_CREDITS do
      if i < miss_channel[p].count then
        miss_channel[p].slot[i] := miss_channel[p].slot[i + 1];
      end;
    end;
    undefine miss_channel[p].slot[miss_channel[p].count];
    miss_channel[p].count := miss_channel[p].count - 1;
    credits[p] := credits[p] + 1;

    merged := false;
    for e : Entry do
      -- fault: merge also after beat 0 is broadcast
      if !merged & table[e].state != T_FREE & table[e].line = l then
        assert !table[e].waiting[p] "partition sent a second miss for one line";
        table[e].waiting[p] := true;
        merged := true;
      end;
    end;

    if !merged then
      placed := false;
      for e : Entry do
        if !placed & table[e].state = T_FREE then
          table[e].state := T_ALLOC;
          table[e].line := l;
          table[e].waiting[p] := true;
          placed := true;
        end;
      end;
      assert placed "no free entry after the full check";
    end;
  end;

end;

ruleset e : Entry do

  rule "memory accepts request"
    table[e].state = T_ALLOC & !drain & !TableInReset()
  ==>
  begin
    assert !memory[CURRENT][e].busy "entry id reused while its request is outstanding";
    memory[CURRENT][e].busy := true;
    memory[CURRENT][e].line := table[e].line;
    memory[CURRENT][e].next := 0;
    table[e].state := T_WAIT0;
  end;

end;

-- FILL_LATENCY_MAX is abstracted: the memory returns every request within
-- the drain time, so the drain may end once no pre-reset request is left.
rule "drain ends"
  drain & !TableInReset() & forall e : Entry do !memory[OLD][e].busy end
==>
begin
  drain := false;
end;

-- =============================================================================
-- Packet memory
-- =============================================================================

ruleset epoch : Epoch; e : Entry do

  rule "memory returns beat"
    memory[epoch][e].busy
  ==>
  var
    d : FillData;
    b : Beat;
  begin
    d.kind := D_LINE;
    d.line := memory[epoch][e].line;
    d.epoch := epoch;
    b := memory[epoch][e].next;
    if b = 0 then
      memory[epoch][e].next := 1;
    else
      ClearMemRequest(epoch, e);
    end;
    TableBeat(e, b, d);
  end;

end;

-- A beat that no outstanding request would send next: an unknown id, or a
-- known id out of beat order.
ruleset e : Entry; b : Beat do

  rule "memory sends stray beat"
    !(memory[CURRENT][e].busy & memory[CURRENT][e].next = b) &
    !(memory[OLD][e].busy & memory[OLD][e].next = b)
  ==>
  var
    d : FillData;
  begin
    d.kind := D_STRAY;
    undefine d.line;
    d.epoch := CURRENT;
    TableBeat(e, b, d);
  end;

end;

-- =============================================================================
-- Core reset
-- =============================================================================

-- The memory is not reset, so its outstanding requests become pre-reset
-- requests.
rule "reset reaches the table"
  resets_left > 0 & reset_phase = R_NONE
==>
begin
  resets_left := resets_left - 1;
  reset_phase := R_TABLE;

  for e : Entry do
    ClearEntry(e);
    if memory[CURRENT][e].busy then
      assert !memory[OLD][e].busy "two pre-reset requests on one id";
      memory[OLD][e] := memory[CURRENT][e];
      ClearMemRequest(CURRENT, e);
    end;
  end;

  drain := true;
end;

-- The partitions can still send misses until the reset reaches them, so the
-- spine miss flops take the partitions' reset together with their credits.
rule "reset reaches the partitions"
  reset_phase = R_TABLE
==>
begin
  reset_phase := R_BOTH;

  for p : Part do
    credits[p] := MISS_CREDITS;
    miss_channel[p].count := 0;
    undefine miss_channel[p].slot;
    for l : Line do
      part_line[p][l] := P_IDLE;
    end;
  end;
end;

rule "table leaves reset"
  reset_phase = R_BOTH
==>
begin
  reset_phase := R_PARTS;
end;

rule "partitions leave reset"
  reset_phase = R_PARTS
==>
begin
  reset_phase := R_NONE;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for p : Part do
    credits[p] := MISS_CREDITS;
    miss_channel[p].count := 0;
    undefine miss_channel[p].slot;
    for l : Line do
      part_line[p][l] := P_IDLE;
    end;
  end;

  for e : Entry do
    ClearEntry(e);
    for epoch : Epoch do
      ClearMemRequest(epoch, e);
    end;
  end;

  reset_phase := R_NONE;
  drain := false;
  resets_left := RESET_BUDGET;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- ownership
invariant "one open entry per line"
  forall e1 : Entry do forall e2 : Entry do
    (e1 != e2 & (table[e1].state = T_ALLOC | table[e1].state = T_WAIT0)
              & (table[e2].state = T_ALLOC | table[e2].state = T_WAIT0))
    -> table[e1].line != table[e2].line
  end end;

invariant "a partition waits on at most one entry for a line"
  forall p : Part do forall e1 : Entry do forall e2 : Entry do
    (e1 != e2 & table[e1].state != T_FREE & table[e2].state != T_FREE
              & table[e1].waiting[p] & table[e2].waiting[p])
    -> table[e1].line != table[e2].line
  end end end;

invariant "a waiting partition has the line pending"
  forall p : Part do forall e : Entry do
    (table[e].state != T_FREE & table[e].waiting[p])
    -> ((table[e].state = T_WAIT1) = (part_line[p][table[e].line] = P_WAIT1)
        & part_line[p][table[e].line] != P_IDLE
        & part_line[p][table[e].line] != P_QUEUED)
  end end;

-- The partitions keep their pending lines for a few cycles after the reset
-- has cleared the table.
invariant "a partition after beat 0 is owned by one entry"
  forall p : Part do forall l : Line do
    (part_line[p][l] = P_WAIT1 & reset_phase != R_TABLE) ->
      exists e : Entry do
        table[e].state = T_WAIT1 & table[e].line = l & table[e].waiting[p]
      end
  end end;

invariant "an allocated entry has a waiting partition"
  forall e : Entry do
    table[e].state != T_FREE -> exists p : Part do table[e].waiting[p] end
  end;

-- order
invariant "memory and table agree on each current request"
  forall e : Entry do
    memory[CURRENT][e].busy ->
      ((table[e].state = T_WAIT0 & memory[CURRENT][e].next = 0)
       | (table[e].state = T_WAIT1 & memory[CURRENT][e].next = 1))
      & table[e].line = memory[CURRENT][e].line
  end;

invariant "spine misses and credits add up"
  forall p : Part do miss_channel[p].count + credits[p] = MISS_CREDITS end;

invariant "no request is issued while draining"
  drain -> forall e : Entry do !memory[CURRENT][e].busy end;

-- deadlock freedom without another reset
liveness "every pending miss can complete"
  forall p : Part do forall l : Line do part_line[p][l] = P_IDLE end end;
