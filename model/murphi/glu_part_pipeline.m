-- =============================================================================
-- glu_part_pipeline.m : partition lookup, miss queue and fill pipeline
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

-- One set of the cache. Every rule firing is one clock cycle.
const
  LINE_COUNT   : 3;
  WAY_COUNT    : 2;
  ENTRY_COUNT  : 3;
  SLOT_COUNT   : 3;
  HITQ_DEPTH   : 2;
  MAX_STEPS    : 2;

type
  LineId     : scalarset(LINE_COUNT);
  WayId      : scalarset(WAY_COUNT);
  EntryId    : 0..ENTRY_COUNT - 1;
  SlotId     : 0..SLOT_COUNT - 1;
  BeatId     : 0..1;
  StepCount  : 0..MAX_STEPS;
  HitCount   : 0..HITQ_DEPTH;
  FillInput  : 0..2 * ENTRY_COUNT;

  EntryState : enum { M_FREE, M_NEED_WAY, M_SEND, M_WAIT0, M_WAIT1, M_TAG, M_REPLAY };

  -- line request register, read of the tag macro when it advances
  Request : record
              valid  : boolean;
              replay : boolean;
              entry  : EntryId;
              line   : LineId;
            end;

  -- compare stage with the tag words read one edge earlier
  Compare : record
              valid     : boolean;
              replay    : boolean;
              entry     : EntryId;
              line      : LineId;
              tag       : array [WayId] of LineId;
              tag_known : boolean;
            end;

  Hit : record
          line  : LineId;
          way   : WayId;
          steps : StepCount;
        end;

  MissEntry : record
                state : EntryState;
                line  : LineId;
                way   : WayId;
              end;

  WaitSlot : record
               valid : boolean;
               entry : EntryId;
             end;

  FillRegister : record
                   valid : boolean;
                   entry : EntryId;
                   beat  : BeatId;
                 end;

  Pipeline : record
               lr         : Request;
               cmp        : Compare;
               hitq       : array [0..HITQ_DEPTH - 1] of Hit;
               hitq_count : HitCount;
               tag        : array [WayId] of LineId;
               valid      : array [WayId] of boolean;
               bank       : array [WayId] of array [BeatId] of LineId;
               mq         : array [EntryId] of MissEntry;
               slot       : array [SlotId] of WaitSlot;
               fill       : FillRegister;
               tag_write  : boolean;
               tag_entry  : EntryId;
             end;

var
  s : Pipeline;

-- =============================================================================
-- Stage conditions
-- =============================================================================

function CompareHit() : boolean;
begin
  if !s.cmp.valid then
    return false;
  end;
  for w : WayId do
    if s.valid[w] & s.cmp.tag_known & s.cmp.tag[w] = s.cmp.line then
      return true;
    end;
  end;
  return false;
end;

function CompareWay() : WayId;
begin
  for w : WayId do
    if s.valid[w] & s.cmp.tag[w] = s.cmp.line then
      return w;
    end;
  end;
  error "compare way asked for without a hit";
end;

function LineStall() : boolean;
begin
  return s.lr.valid & s.tag_write;
end;

function LineFree() : boolean;
begin
  return !s.lr.valid | !LineStall();
end;

function ReplayOffered() : boolean;
begin
  for k : SlotId do
    if s.slot[k].valid then
      if s.mq[s.slot[k].entry].state = M_REPLAY then
        return true;
      end;
    end;
  end;
  return false;
end;

function ReplaySlot() : SlotId;
begin
  for k : SlotId do
    if s.slot[k].valid then
      if s.mq[s.slot[k].entry].state = M_REPLAY then
        return k;
      end;
    end;
  end;
  error "replay slot asked for without a replay";
end;

-- =============================================================================
-- Credits
-- =============================================================================

-- A line request in the tag stages needs a hit queue place, because the
-- compare stage never stalls. The place freed by a last bank read in this
-- cycle counts.
function HitQueueCredit() : boolean;
var
  used : 0..HITQ_DEPTH + 3;
begin
  used := s.hitq_count + 1;
  if s.hitq_count > 0 & !s.fill.valid then
    if s.hitq[0].steps = 1 then used := used - 1; end;
  end;
  if s.lr.valid then used := used + 1; end;
  if s.cmp.valid then used := used + 1; end;
  return used <= HITQ_DEPTH;
end;

-- Miss queue reservation: a free entry and a free waiting slot for the new
-- line request and for every new one already in the tag stages.
function MissQueueCredit() : boolean;
var
  needed  : 0..3;
  entries : 0..ENTRY_COUNT;
  slots   : 0..SLOT_COUNT;
begin
  needed := 1;
  if s.lr.valid & !s.lr.replay then needed := needed + 1; end;
  if s.cmp.valid & !s.cmp.replay then needed := needed + 1; end;

  entries := 0;
  for e : EntryId do
    if s.mq[e].state = M_FREE then entries := entries + 1; end;
  end;

  slots := 0;
  for k : SlotId do
    if !s.slot[k].valid then slots := slots + 1; end;
  end;

  return entries >= needed & slots >= needed;
end;

function NewAllowed() : boolean;
begin
  return !ReplayOffered() & LineFree() & HitQueueCredit() & MissQueueCredit();
end;

-- =============================================================================
-- Victim choice
-- =============================================================================

function VictimEntryFound() : boolean;
begin
  for e : EntryId do
    if s.mq[e].state = M_NEED_WAY then
      return true;
    end;
  end;
  return false;
end;

function VictimEntry() : EntryId;
begin
  for e : EntryId do
    if s.mq[e].state = M_NEED_WAY then
      return e;
    end;
  end;
  error "victim entry asked for without a waiting miss";
end;

-- A way is taken out of the choice while another fill holds it, or while a
-- hit that found it is between tag compare and its last bank read.
function WayEligible(w : WayId) : boolean;
begin
  for e : EntryId do
    if s.mq[e].state != M_FREE & s.mq[e].state != M_NEED_WAY & s.mq[e].way = w then
      return false;
    end;
  end;
  for i : 0..HITQ_DEPTH - 1 do
    if i < s.hitq_count & s.hitq[i].way = w then
      return false;
    end;
  end;
  if CompareHit() then
    if CompareWay() = w then
      return false;
    end;
  end;
  return true;
end;

function VictimChoice() : boolean;
begin
  if !VictimEntryFound() then
    return false;
  end;
  for w : WayId do
    if WayEligible(w) then
      return true;
    end;
  end;
  return false;
end;

-- =============================================================================
-- Fill and miss inputs
-- =============================================================================

function FillEntry(f : FillInput) : EntryId;
begin
  return (f - 1) / 2;
end;

function FillBeat(f : FillInput) : BeatId;
begin
  return (f - 1) % 2;
end;

-- Beat 0 after the miss is taken, beat 1 after beat 0, any gap, any order
-- between entries.
function FillAllowed(f : FillInput) : boolean;
var
  e : EntryId;
  held0 : boolean;
begin
  if f = 0 then
    return true;
  end;
  e := FillEntry(f);
  held0 := s.fill.valid;
  if held0 then
    held0 := s.fill.entry = e & s.fill.beat = 0;
  end;
  if FillBeat(f) = 0 then
    return s.mq[e].state = M_WAIT0 & !held0;
  else
    return (s.mq[e].state = M_WAIT0 & held0)
         | (s.mq[e].state = M_WAIT1 & !(s.fill.valid & s.fill.entry = e));
  end;
end;

function MissOffered() : boolean;
begin
  for e : EntryId do
    if s.mq[e].state = M_SEND then
      return true;
    end;
  end;
  return false;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- A new line request is loaded by the rule, which knows its line.
procedure Cycle(request : boolean; steps : StepCount; f : FillInput;
                taken : boolean; victim : WayId);
var
  n          : Pipeline;
  e          : EntryId;
  w          : WayId;
  k          : SlotId;
  hit        : boolean;
  merged     : boolean;
  placed     : boolean;
  target     : EntryId;
  read       : boolean;
  advance    : boolean;
  replay     : boolean;
  merge_into : array [EntryId] of boolean;
begin
  n := s;
  for x : EntryId do
    merge_into[x] := false;
  end;

  -- tag write, one cycle after the beat 1 bank write
  n.tag_write := false;
  undefine n.tag_entry;
  if s.tag_write then
    e := s.tag_entry;
    w := s.mq[e].way;
    n.tag[w] := s.mq[e].line;
    n.valid[w] := true;
    n.mq[e].state := M_REPLAY;
  end;

  -- bank write of the registered fill beat
  if s.fill.valid then
    e := s.fill.entry;
    w := s.mq[e].way;
    n.bank[w][s.fill.beat] := s.mq[e].line;
    if s.fill.beat = 0 then
      assert s.mq[e].state = M_WAIT0 "beat 0 for an entry not waiting for it";
      n.mq[e].state := M_WAIT1;
    else
      assert s.mq[e].state = M_WAIT1 "beat 1 for an entry not waiting for it";
      n.mq[e].state := M_TAG;
      n.tag_write := true;
      n.tag_entry := e;
    end;
  end;

  -- fill port register
  if f = 0 then
    n.fill.valid := false;
    undefine n.fill.entry;
    undefine n.fill.beat;
  else
    n.fill.valid := true;
    n.fill.entry := FillEntry(f);
    n.fill.beat := FillBeat(f);
  end;

  -- bank read of the hit queue head, stalled by a fill write
  read := s.hitq_count > 0 & !s.fill.valid;
  if read then
    w := s.hitq[0].way;
    assert !isundefined(s.bank[w][0]) & !isundefined(s.bank[w][1])
      "hit read a way that was never filled";
    assert s.bank[w][0] = s.hitq[0].line & s.bank[w][1] = s.hitq[0].line
      "hit read the data of another line";
    if s.hitq[0].steps = 1 then
      for i : 0..HITQ_DEPTH - 2 do
        n.hitq[i] := s.hitq[i + 1];
      end;
      undefine n.hitq[HITQ_DEPTH - 1];
      n.hitq_count := s.hitq_count - 1;
    else
      n.hitq[0].steps := s.hitq[0].steps - 1;
    end;
  end;

  -- tag compare
  if s.cmp.valid then
    assert s.cmp.tag_known "compare used a tag read in the cycle of a tag write";
    hit := CompareHit();
    if hit then
      assert n.hitq_count < HITQ_DEPTH "hit queue overflow";
      n.hitq[n.hitq_count].line := s.cmp.line;
      n.hitq[n.hitq_count].way := CompareWay();
      n.hitq[n.hitq_count].steps := steps;
      n.hitq_count := n.hitq_count + 1;
    elsif s.cmp.replay then
      error "a replay missed";
    else
      merged := false;
      for x : EntryId do
        if !merged & s.mq[x].state != M_FREE then
          if s.mq[x].line = s.cmp.line then
            merged := true;
            target := x;
            merge_into[x] := true;
          end;
        end;
      end;
      if !merged then
        placed := false;
        for x : EntryId do
          if !placed & s.mq[x].state = M_FREE then
            placed := true;
            target := x;
          end;
        end;
        assert placed "a miss found no free miss queue entry";
        n.mq[target].state := M_NEED_WAY;
        n.mq[target].line := s.cmp.line;
      end;
      placed := false;
      for y : SlotId do
        if !placed & !s.slot[y].valid then
          placed := true;
          n.slot[y].valid := true;
          n.slot[y].entry := target;
        end;
      end;
      assert placed "a miss found no free waiting slot";
    end;
  end;

  -- victim choice, valid cleared at once
  if VictimChoice() then
    e := VictimEntry();
    assert WayEligible(victim) "victim choice out of range";
    n.mq[e].way := victim;
    n.mq[e].state := M_SEND;
    n.valid[victim] := false;
  end;

  -- miss port
  if taken then
    placed := false;
    for x : EntryId do
      if !placed & s.mq[x].state = M_SEND then
        placed := true;
        n.mq[x].state := M_WAIT0;
      end;
    end;
  end;

  -- entry release after its last replay has passed compare
  for x : EntryId do
    if s.mq[x].state = M_REPLAY & !merge_into[x]
       & !(exists y : SlotId do s.slot[y].valid & s.slot[y].entry = x end)
       & !(s.lr.valid & s.lr.replay & s.lr.entry = x)
       & !(s.cmp.valid & s.cmp.replay & s.cmp.entry = x) then
      n.mq[x].state := M_FREE;
      undefine n.mq[x].line;
      undefine n.mq[x].way;
    end;
  end;

  -- line request register and tag read, a tag write holds the lookup
  advance := s.lr.valid & !LineStall();
  if advance then
    n.cmp.valid := true;
    n.cmp.replay := s.lr.replay;
    if s.lr.replay then
      n.cmp.entry := s.lr.entry;
    else
      undefine n.cmp.entry;
    end;
    n.cmp.line := s.lr.line;
    n.cmp.tag := s.tag;
    n.cmp.tag_known := !s.tag_write;
  else
    undefine n.cmp;
    n.cmp.valid := false;
  end;

  replay := ReplayOffered() & LineFree() & HitQueueCredit();
  if replay then
    k := ReplaySlot();
    n.lr.valid := true;
    n.lr.replay := true;
    n.lr.entry := s.slot[k].entry;
    n.lr.line := s.mq[s.slot[k].entry].line;
    n.slot[k].valid := false;
    undefine n.slot[k].entry;
  elsif request then
    n.lr.valid := true;
    n.lr.replay := false;
    undefine n.lr.entry;
    undefine n.lr.line;
  elsif advance then
    undefine n.lr;
    n.lr.valid := false;
  end;

  s := n;
end;

-- =============================================================================
-- Rules
-- =============================================================================

-- The inputs of one cycle: a new line request from the coalescer, the bank
-- steps of a hit, a fill beat, the miss handshake and the victim way. Choices
-- that cannot matter in this cycle are held at one value.
function InputsAllowed(steps : StepCount; f : FillInput; taken : boolean;
                       victim : WayId) : boolean;
begin
  return (steps = 1 | CompareHit())
       & FillAllowed(f)
       & (!taken | MissOffered())
       & (VictimChoice() -> WayEligible(victim));
end;

-- Without a victim choice both victim values fire and reach one state.
ruleset steps : 1..MAX_STEPS; f : FillInput; taken : boolean; victim : WayId do

  rule "cycle without request"
    InputsAllowed(steps, f, taken, victim)
  ==>
  begin
    Cycle(false, steps, f, taken, victim);
  end;

  ruleset request : LineId do

    rule "cycle with request"
      NewAllowed() & InputsAllowed(steps, f, taken, victim)
    ==>
    begin
      Cycle(true, steps, f, taken, victim);
      s.lr.line := request;
    end;

  end;

end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  undefine s;

  s.lr.valid := false;
  s.cmp.valid := false;
  s.hitq_count := 0;
  s.fill.valid := false;
  s.tag_write := false;

  for w : WayId do
    s.valid[w] := false;
  end;
  for e : EntryId do
    s.mq[e].state := M_FREE;
  end;
  for k : SlotId do
    s.slot[k].valid := false;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- ownership
invariant "two pending fills never hold one way"
  forall e1 : EntryId do forall e2 : EntryId do
    (e1 != e2 & s.mq[e1].state != M_FREE & s.mq[e1].state != M_NEED_WAY
              & s.mq[e2].state != M_FREE & s.mq[e2].state != M_NEED_WAY)
    -> s.mq[e1].way != s.mq[e2].way
  end end;

invariant "one miss queue entry per line"
  forall e1 : EntryId do forall e2 : EntryId do
    (e1 != e2 & s.mq[e1].state != M_FREE & s.mq[e2].state != M_FREE)
    -> s.mq[e1].line != s.mq[e2].line
  end end;

invariant "a queued hit never uses a way being filled"
  forall i : 0..HITQ_DEPTH - 1 do forall e : EntryId do
    (i < s.hitq_count
     & (s.mq[e].state = M_SEND | s.mq[e].state = M_WAIT0
        | s.mq[e].state = M_WAIT1 | s.mq[e].state = M_TAG))
    -> s.mq[e].way != s.hitq[i].way
  end end;

invariant "a valid way is never being filled"
  forall w : WayId do forall e : EntryId do
    (s.valid[w]
     & (s.mq[e].state = M_SEND | s.mq[e].state = M_WAIT0
        | s.mq[e].state = M_WAIT1 | s.mq[e].state = M_TAG))
    -> s.mq[e].way != w
  end end;

invariant "a line is never both cached and pending"
  forall w : WayId do forall e : EntryId do
    (s.valid[w] & s.mq[e].state != M_FREE & s.mq[e].state != M_REPLAY)
    -> s.mq[e].line != s.tag[w]
  end end;

-- data
invariant "a valid way holds its line"
  forall w : WayId do
    s.valid[w] -> (s.bank[w][0] = s.tag[w] & s.bank[w][1] = s.tag[w])
  end;

-- replay
invariant "a waiting slot belongs to a pending entry"
  forall k : SlotId do
    s.slot[k].valid -> s.mq[s.slot[k].entry].state != M_FREE
  end;

invariant "a replay in the tag stages keeps its entry"
  (s.lr.valid & s.lr.replay -> s.mq[s.lr.entry].state = M_REPLAY)
  & (s.cmp.valid & s.cmp.replay -> s.mq[s.cmp.entry].state = M_REPLAY);

-- deadlock freedom
liveness "the pipeline can drain"
  !s.lr.valid & !s.cmp.valid & s.hitq_count = 0 & !s.fill.valid & !s.tag_write
  & forall e : EntryId do s.mq[e].state = M_FREE end;
