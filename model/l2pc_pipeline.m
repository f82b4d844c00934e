-- Seafarer-L2PC bank pipeline model

-- Sizes
const
  MAX_VERSION : 2;
  MAX_VERSION_C : 1;
  GROUPS      : 2;
  QUEUE_DEPTH : 2;
  HOLD_BOUND  : 3 * GROUPS + 3;
  HELD_BOUND  : 12;
  VICTIM_BOUND : 17;

-- Rules of the specification
-- Each flag keeps one rule. A wrong variant of the model sets one of them to
-- false.
const
  TOP_COMPARES_UPDATES : true;
  BANK_INPUT_COMPARE : true;
  FILL_WINS_OVER_HOLD : true;
  WAITED_LOOKUP_FIRST : true;
  ENCODER_WAITS_FOR_ACK : true;
  SEARCH_MASKS_SLOT : true;
  RETRY_QUEUED_WHILE_FILLING : true;

-- Outcome that the interface must allow
-- A lookup that waits at dispatch compares at the edge it leaves, so it can
-- meet a fill that started while it waited.
const
  RETRY_AFTER_WAIT_ALLOWED : true;

-- Edges from an update's entry into the queue to its pending mark
const
  PENDING_MARK_DELAY : 1;

type
  Segment : enum { SegA, SegB, SegC };
  Slot : 0..1;
  Version : 0..MAX_VERSION;
  Entry : 0..QUEUE_DEPTH - 1;
  Count : 0..QUEUE_DEPTH;
  Wait : 0..GROUPS + 2;
  HoldWait : 0..HOLD_BOUND;
  HeldWait : 0..HELD_BOUND;
  VictimWait : 0..VICTIM_BOUND;

  LookupRecord : record
    valid : boolean;
    segment : Segment;
    retry : boolean;
    waited : boolean;
    wait : Wait;
    slot : Slot;
    pivot_segment : Segment;
    pivot_version : Version;
    pending : boolean;
    pending_version : Version;
    expect : Version;
    miss_ok : boolean;
    retry_ok : boolean;
  end;

  UpdateRecord : record
    valid : boolean;
    segment : Segment;
    version : Version;
    marked : boolean;
  end;

  SlotState : enum { Invalid, Filling, Valid };
  DirectoryEntry : record
    state : SlotState;
    tag : Segment;
    dirty : boolean;
    locked : boolean;
  end;

  Contents : record
    segment : Segment;
    version : Version;
  end;

  Operation : enum { NoOp, UnitRead, UnitExtentWrite, UnitPivotWrite, FillPivotWrite, ReaderRead };

  UnitPhase : enum { UnitIdle, NeedRead, WaitRead, NeedWrite, WaitWrite };
  UnitRecord : record
    phase : UnitPhase;
    slot : Slot;
    segment : Segment;
    version : Version;
    granted : 0..2;
    written : 0..2;
  end;

  ReaderPhase : enum { ReaderIdle, ReaderNeed, ReaderWait };
  ReaderRecord : record
    phase : ReaderPhase;
    slot : Slot;
  end;

  WriterPhase : enum { WriterIdle, WriterVictim, WriterGroups, WriterPivot, WriterPivotWait };
  WriterRecord : record
    phase : WriterPhase;
    slot : Slot;
  end;

  EncoderPhase : enum { EncoderIdle, EncoderGroups, EncoderWaitDone, EncoderDone };
  GroupRecord : record
    valid : boolean;
    last : boolean;
    abort : boolean;
  end;

  PortEntry : record
    lookup : LookupRecord;
    update : UpdateRecord;
  end;

  AnswerKind : enum { Applied, Miss, Retry };
  AnswerRecord : record
    wait : 0..3;
    kind : AnswerKind;
  end;

  LookupInput : enum { NoLookup, LookupA, LookupC };
  UpdateInput : enum { NoUpdate, UpdateA, UpdateC };
  EncoderInput : enum { EncoderRest, EncoderAct, EncoderAbort };

var
  -- requester
  last : array[Segment] of Version;
  unanswered : array[Segment] of boolean;
  retried : array[Segment] of boolean;
  in_flight_version : array[Segment] of Version;
  answer : array[Segment] of AnswerRecord;
  current : array[Segment] of Version;

  -- top
  port : array[0..1] of PortEntry;
  port_count : 0..2;
  ready : boolean;
  dispatch_lookup : LookupRecord;
  dispatch_grant : boolean;
  dispatch_update : UpdateRecord;
  filling : boolean;
  encoder : EncoderPhase;
  groups_sent : 0..GROUPS;
  open_wait : 0..2;
  ack_seen : boolean;
  group_pipe : array[0..3] of GroupRecord;
  fill_version : Version;

  -- bank input flops
  bank_lookup : LookupRecord;
  bank_grant : boolean;
  bank_update : UpdateRecord;
  bank_open : boolean;
  bank_group : GroupRecord;

  -- bank
  match_stage : LookupRecord;
  pivot_stage : LookupRecord;
  compare_stage : LookupRecord;
  directory : array[Slot] of DirectoryEntry;
  pivots : array[Slot] of Contents;
  extents : array[Slot] of Contents;
  queue : array[Entry] of UpdateRecord;
  queued : Count;
  unit : UnitRecord;
  reader : ReaderRecord;
  writer : WriterRecord;
  own_pivot : Operation;
  own_extent : array[0..2] of Operation;
  hold_out : boolean;
  hold_last : boolean;
  ack_out : boolean;
  done_out : boolean;
  victim_ready : boolean;
  hold_wait : HoldWait;
  held_wait : HeldWait;
  victim_wait : VictimWait;

-- Clear a lookup register
procedure clear_lookup(var l : LookupRecord);
begin
  l.valid := false;
  undefine l.segment;
  l.retry := false;
  l.waited := false;
  l.wait := 0;
  undefine l.slot;
  undefine l.pivot_segment;
  undefine l.pivot_version;
  l.pending := false;
  undefine l.pending_version;
  undefine l.expect;
  l.miss_ok := false;
  l.retry_ok := false;
end;

procedure clear_update(var u : UpdateRecord);
begin
  u.valid := false;
  undefine u.segment;
  undefine u.version;
  u.marked := false;
end;

procedure clear_group(var g : GroupRecord);
begin
  g.valid := false;
  g.last := false;
  g.abort := false;
end;

function slot_of(s : Segment) : Slot;
var k : Slot;
begin
  k := 0;
  for j : Slot do
    if directory[j].state = Valid & directory[j].tag = s then
      k := j;
    endif;
  endfor;
  return k;
end;

function resident(s : Segment) : boolean;
begin
  return exists j : Slot do directory[j].state = Valid & directory[j].tag = s end;
end;

function queue_holds(s : Segment) : boolean;
begin
  return exists e : Entry do e < queued & queue[e].segment = s end;
end;

-- Lookup responses against the interface
procedure check_retry(l : LookupRecord);
begin
  assert l.retry_ok "lookup answered RETRY where the interface gives HIT or MISS";
end;

procedure check_miss(l : LookupRecord);
begin
  assert l.miss_ok "lookup answered MISS for a segment resident at its acceptance";
end;

procedure check_hit(l : LookupRecord; data : Contents);
begin
  assert data.segment = l.segment "lookup returns the extents of another segment";
  assert l.pivot_segment = data.segment & l.pivot_version = data.version "lookup reads pivots and extents of different writes";
  if l.pending then
    assert data.version = l.pending_version "lookup returns a PPA from before an update accepted at or before it";
  else
    assert data.version = l.expect "lookup returns a PPA of an update accepted after it";
  endif;
end;

-- Resolve answers in lookups in flight
procedure resolve(var l : LookupRecord; s : Segment; kind : AnswerKind);
begin
  if l.valid & l.segment = s & l.pending & kind != Applied then
    l.pending := false;
    undefine l.pending_version;
  endif;
end;

procedure allow_miss(var l : LookupRecord; s : Segment);
begin
  if l.valid & l.segment = s then
    l.miss_ok := true;
  endif;
end;

procedure answer_now(s : Segment; kind : AnswerKind; delay : 0..3);
begin
  answer[s].wait := delay;
  answer[s].kind := kind;
end;

-- Reset every register
-- Slot 0 holds A and slot 1 holds B, both clean, unless slot 1 starts dirty.
procedure reset_state(slot1_dirty : boolean);
begin
  for s : Segment do
    last[s] := 0;
    unanswered[s] := false;
    retried[s] := false;
    undefine in_flight_version[s];
    answer[s].wait := 0;
    undefine answer[s].kind;
    current[s] := 0;
  endfor;
  for i : 0..1 do
    clear_lookup(port[i].lookup);
    clear_update(port[i].update);
  endfor;
  port_count := 0;
  ready := true;
  clear_lookup(dispatch_lookup);
  dispatch_grant := false;
  clear_update(dispatch_update);
  filling := false;
  encoder := EncoderIdle;
  groups_sent := 0;
  open_wait := 0;
  ack_seen := false;
  for i : 0..3 do
    clear_group(group_pipe[i]);
  endfor;
  undefine fill_version;
  clear_lookup(bank_lookup);
  bank_grant := false;
  clear_update(bank_update);
  bank_open := false;
  clear_group(bank_group);
  clear_lookup(match_stage);
  clear_lookup(pivot_stage);
  clear_lookup(compare_stage);
  directory[0].state := Valid;
  directory[0].tag := SegA;
  directory[0].dirty := false;
  directory[0].locked := false;
  directory[1].state := Valid;
  directory[1].tag := SegB;
  directory[1].dirty := slot1_dirty;
  directory[1].locked := false;
  pivots[0].segment := SegA;
  pivots[0].version := 0;
  extents[0] := pivots[0];
  pivots[1].segment := SegB;
  pivots[1].version := 0;
  extents[1] := pivots[1];
  for e : Entry do
    clear_update(queue[e]);
  endfor;
  queued := 0;
  unit.phase := UnitIdle;
  undefine unit.slot;
  undefine unit.segment;
  undefine unit.version;
  unit.granted := 0;
  unit.written := 0;
  reader.phase := ReaderIdle;
  undefine reader.slot;
  writer.phase := WriterIdle;
  undefine writer.slot;
  own_pivot := NoOp;
  for i : 0..2 do
    own_extent[i] := NoOp;
  endfor;
  hold_out := false;
  hold_last := false;
  ack_out := false;
  done_out := false;
  victim_ready := true;
  hold_wait := 0;
  held_wait := 0;
  victim_wait := 0;
end;

startstate "slot 1 clean"
begin
  reset_state(false);
end;

startstate "slot 1 dirty"
begin
  reset_state(true);
end;

ruleset look : LookupInput; update_in : UpdateInput; act : EncoderInput; pick : Slot do
rule "clock edge"
  (update_in = UpdateA -> (!unanswered[SegA] & (retried[SegA] | last[SegA] < MAX_VERSION)))
  & (update_in = UpdateC -> (!unanswered[SegC] & (retried[SegC] | last[SegC] < MAX_VERSION_C)))
  & (act = EncoderAct -> (encoder = EncoderIdle | encoder = EncoderGroups))
  & (act = EncoderAbort -> encoder = EncoderGroups)
  & (pick = 1 -> (writer.phase = WriterVictim | bank_open))
==>
var
  pivot_uses : 0..3;
  extent_uses : 0..4;
  old_match : LookupRecord;
  old_pivot : LookupRecord;
  old_compare : LookupRecord;
  old_bank_lookup : LookupRecord;
  old_dispatch_lookup : LookupRecord;
  old_bank_update : UpdateRecord;
  old_dispatch_update : UpdateRecord;
  old_directory : array[Slot] of DirectoryEntry;
  old_queue : array[Entry] of UpdateRecord;
  old_queued : Count;
  old_grant : boolean;
  old_group : GroupRecord;
  old_open : boolean;
  old_hold_out : boolean;
  old_hold_last : boolean;
  old_ack : boolean;
  old_done : boolean;
  old_victim_ready : boolean;
  old_unit : UnitRecord;
  old_reader : ReaderRecord;
  old_writer : WriterRecord;
  old_filling : boolean;
  retry : boolean;
  reserve : boolean;
  grant : boolean;
  dispatched : boolean;
  searching : boolean;
  searched_slot : Slot;
  victim_found : boolean;
  victim : Slot;
  demand : 0..4;
  requested : 0..2;
  head : PortEntry;
  accepted : PortEntry;
  fill_started : boolean;
begin
  -- Keep the register values of this cycle
  old_match := match_stage;
  old_pivot := pivot_stage;
  old_compare := compare_stage;
  old_bank_lookup := bank_lookup;
  old_dispatch_lookup := dispatch_lookup;
  old_bank_update := bank_update;
  old_dispatch_update := dispatch_update;
  old_directory := directory;
  old_queue := queue;
  old_queued := queued;
  old_grant := bank_grant;
  old_group := bank_group;
  old_open := bank_open;
  old_hold_out := hold_out;
  old_hold_last := hold_last;
  old_ack := ack_out;
  old_done := done_out;
  old_victim_ready := victim_ready;
  old_unit := unit;
  old_reader := reader;
  old_writer := writer;
  old_filling := filling;
  ack_out := false;
  done_out := false;

  -- Deliver answers at the update port
  for s : Segment do
    if unanswered[s] & !isundefined(answer[s].kind) then
      if answer[s].wait <= 1 then
        unanswered[s] := false;
        retried[s] := answer[s].kind = Retry;
        resolve(port[0].lookup, s, answer[s].kind);
        resolve(port[1].lookup, s, answer[s].kind);
        resolve(dispatch_lookup, s, answer[s].kind);
        resolve(bank_lookup, s, answer[s].kind);
        resolve(match_stage, s, answer[s].kind);
        resolve(pivot_stage, s, answer[s].kind);
        resolve(compare_stage, s, answer[s].kind);
        old_match := match_stage;
        old_pivot := pivot_stage;
        old_compare := compare_stage;
        old_bank_lookup := bank_lookup;
        old_dispatch_lookup := dispatch_lookup;
        answer[s].wait := 0;
        undefine answer[s].kind;
        undefine in_flight_version[s];
      else
        answer[s].wait := answer[s].wait - 1;
      endif;
    endif;
  endfor;

  -- Count SRAM accesses at this edge
  pivot_uses := 0;
  extent_uses := 0;
  if old_match.valid then
    pivot_uses := pivot_uses + 1;
  endif;
  if own_pivot != NoOp then
    pivot_uses := pivot_uses + 1;
  endif;
  if old_compare.valid then
    extent_uses := extent_uses + 1;
  endif;
  if own_extent[0] != NoOp then
    extent_uses := extent_uses + 1;
  endif;
  if old_group.valid & !old_group.abort then
    extent_uses := extent_uses + 1;
  endif;
  assert pivot_uses <= 1 "two accesses meet on one pivot SRAM cycle";
  assert extent_uses <= 1 "two accesses meet on one extent SRAM cycle";

  -- Read extents for the lookup captured at t - 4
  if old_compare.valid then
    check_hit(old_compare, extents[old_compare.slot]);
  endif;

  -- Read pivots for the lookup captured at t - 2
  if old_match.valid then
    old_match.pivot_segment := pivots[old_match.slot].segment;
    old_match.pivot_version := pivots[old_match.slot].version;
  endif;

  -- Execute the bank's own pivot access
  switch own_pivot
  case UnitRead:
    assert pivots[unit.slot].segment = unit.segment "update reads the pivots of another segment";
  case UnitPivotWrite:
    assert directory[unit.slot].state = Valid & directory[unit.slot].tag = unit.segment "update writes the pivots of a slot that no longer holds its segment";
    pivots[unit.slot].segment := unit.segment;
    pivots[unit.slot].version := unit.version;
    unit.written := unit.written + 1;
  case FillPivotWrite:
    assert directory[writer.slot].state = Filling "fill writes the pivots of a slot that is not filling";
    pivots[writer.slot].segment := SegC;
    pivots[writer.slot].version := fill_version;
    directory[writer.slot].state := Valid;
    directory[writer.slot].dirty := false;
    writer.phase := WriterIdle;
    undefine writer.slot;
    done_out := true;
  else
  endswitch;

  -- Execute the bank's own extent access
  switch own_extent[0]
  case UnitRead:
    assert extents[unit.slot].segment = unit.segment "update reads the extents of another segment";
    unit.phase := NeedWrite;
    unit.granted := 0;
  case UnitExtentWrite:
    assert directory[unit.slot].state = Valid & directory[unit.slot].tag = unit.segment "update writes the extents of a slot that no longer holds its segment";
    extents[unit.slot].segment := unit.segment;
    extents[unit.slot].version := unit.version;
    unit.written := unit.written + 1;
  case ReaderRead:
    assert !directory[reader.slot].locked "write-back reads a slot locked by an update";
    assert extents[reader.slot].segment = directory[reader.slot].tag "write-back reads the extents of another segment";
    directory[reader.slot].dirty := false;
    reader.phase := ReaderIdle;
    undefine reader.slot;
  else
  endswitch;

  -- Write a fill group from the input flops at t + 4
  if old_group.valid then
    assert old_writer.phase = WriterGroups "fill group arrives before its slot is retagged";
    if old_group.abort then
      directory[writer.slot].state := Invalid;
      undefine directory[writer.slot].tag;
      writer.phase := WriterIdle;
      undefine writer.slot;
      done_out := true;
    else
      assert directory[writer.slot].state = Filling "fill group meets a slot that is not filling";
      extents[writer.slot].segment := SegC;
      extents[writer.slot].version := fill_version;
      if old_group.last then
        writer.phase := WriterPivot;
      endif;
    endif;
  endif;

  -- Match the directory for the lookup captured at t - 1
  compare_stage := old_pivot;
  pivot_stage := old_match;
  clear_lookup(match_stage);
  if old_bank_lookup.valid then
    retry := old_bank_lookup.retry
      | (BANK_INPUT_COMPARE & old_bank_update.valid & old_bank_update.segment = old_bank_lookup.segment)
      | (exists e : Entry do e < old_queued & old_queue[e].marked & old_queue[e].segment = old_bank_lookup.segment end)
      | (old_unit.phase != UnitIdle & old_unit.segment = old_bank_lookup.segment);
    if retry then
      check_retry(old_bank_lookup);
    elsif exists j : Slot do old_directory[j].state = Valid & old_directory[j].tag = old_bank_lookup.segment end then
      match_stage := old_bank_lookup;
      match_stage.retry_ok := false;
      match_stage.miss_ok := false;
      for j : Slot do
        if old_directory[j].state = Valid & old_directory[j].tag = old_bank_lookup.segment then
          match_stage.slot := j;
        endif;
      endfor;
    else
      check_miss(old_bank_lookup);
    endif;
  endif;
  bank_lookup := old_dispatch_lookup;
  bank_grant := dispatch_grant;

  -- Search the directory for the update at the head of the queue
  searching := false;
  undefine searched_slot;
  if old_unit.phase = UnitIdle & old_queued > 0
     & !(old_reader.phase != ReaderIdle & old_directory[old_reader.slot].tag = old_queue[0].segment) then
    for e : Entry do
      if e + 1 < old_queued then
        queue[e] := old_queue[e + 1];
      endif;
    endfor;
    queued := old_queued - 1;
    clear_update(queue[queued]);
    if RETRY_QUEUED_WHILE_FILLING & old_queue[0].segment = SegC & old_writer.phase != WriterIdle then
      answer_now(SegC, Retry, 3);
    elsif exists j : Slot do old_directory[j].state = Valid & old_directory[j].tag = old_queue[0].segment end then
      searching := true;
      searched_slot := slot_of(old_queue[0].segment);
      directory[searched_slot].locked := true;
      unit.phase := NeedRead;
      unit.slot := searched_slot;
      unit.segment := old_queue[0].segment;
      unit.version := old_queue[0].version;
      unit.granted := 0;
      unit.written := 0;
    else
      assert !(old_queue[0].segment = SegC & (encoder = EncoderGroups | encoder = EncoderWaitDone)) "update answered MISS between the first fill beat of its segment and the fill status";
      answer_now(old_queue[0].segment, Miss, 3);
      current[old_queue[0].segment] := old_queue[0].version;
    endif;
  endif;

  -- Mark the slot dirty and answer after the last write
  if old_unit.phase = WaitWrite & old_unit.written = 2 then
    directory[unit.slot].dirty := true;
    directory[unit.slot].locked := false;
    answer_now(unit.segment, Applied, 3);
    current[unit.segment] := unit.version;
    unit.phase := UnitIdle;
    undefine unit.slot;
    undefine unit.segment;
    undefine unit.version;
    unit.granted := 0;
    unit.written := 0;
  endif;

  -- Queue the update captured at t - 1
  for e : Entry do
    if e < queued then
      queue[e].marked := true;
    endif;
  endfor;
  if old_bank_update.valid then
    queue[queued] := old_bank_update;
    queue[queued].marked := PENDING_MARK_DELAY = 0;
    queued := queued + 1;
  endif;
  bank_update := old_dispatch_update;

  -- Choose a victim for the open fill
  if old_open then
    writer.phase := WriterVictim;
  endif;
  if old_open | old_writer.phase = WriterVictim then
    victim_found := false;
    undefine victim;
    for j : Slot do
      if old_directory[j].state = Invalid then
        victim_found := true;
        victim := j;
      endif;
    endfor;
    if !victim_found then
      for j : Slot do
        if old_directory[j].state = Valid & !old_directory[j].dirty & !old_directory[j].locked
           & !(SEARCH_MASKS_SLOT & searching & searched_slot = j)
           & (!victim_found | j = pick) then
          victim_found := true;
          victim := j;
        endif;
      endfor;
    endif;
    if victim_found then
      if old_directory[victim].state = Valid then
        allow_miss(port[0].lookup, old_directory[victim].tag);
        allow_miss(port[1].lookup, old_directory[victim].tag);
        allow_miss(bank_lookup, old_directory[victim].tag);
      endif;
      directory[victim].state := Filling;
      directory[victim].tag := SegC;
      directory[victim].dirty := false;
      directory[victim].locked := false;
      writer.phase := WriterGroups;
      writer.slot := victim;
      ack_out := true;
    endif;
  endif;

  -- Clean a dirty slot when no victim is left
  if old_reader.phase = ReaderIdle
     & !(exists j : Slot do old_directory[j].state = Invalid
           | (old_directory[j].state = Valid & !old_directory[j].dirty & !old_directory[j].locked) end) then
    for j : Slot do
      if reader.phase = ReaderIdle & old_directory[j].state = Valid & old_directory[j].dirty
         & !old_directory[j].locked & !(SEARCH_MASKS_SLOT & searching & searched_slot = j) then
        reader.phase := ReaderNeed;
        reader.slot := j;
      endif;
    endfor;
  endif;

  -- Hand a granted cycle to one of the bank's own accesses
  own_pivot := NoOp;
  own_extent[0] := own_extent[1];
  own_extent[1] := own_extent[2];
  own_extent[2] := NoOp;
  if old_grant then
    if old_writer.phase = WriterPivot & writer.phase = WriterPivot then
      own_pivot := FillPivotWrite;
      writer.phase := WriterPivotWait;
    elsif old_unit.phase = NeedRead & unit.phase = NeedRead then
      own_pivot := UnitRead;
      own_extent[2] := UnitRead;
      unit.phase := WaitRead;
    elsif old_unit.phase = NeedWrite & unit.phase = NeedWrite & unit.granted = 0 then
      own_extent[2] := UnitExtentWrite;
      unit.granted := 1;
    elsif old_unit.phase = NeedWrite & unit.phase = NeedWrite & unit.granted = 1 then
      own_pivot := UnitPivotWrite;
      unit.granted := 2;
      unit.phase := WaitWrite;
    elsif old_reader.phase = ReaderNeed & reader.phase = ReaderNeed then
      own_extent[2] := ReaderRead;
      reader.phase := ReaderWait;
    endif;
  endif;

  -- Raise lookup_hold for accesses still without a cycle
  demand := 0;
  if writer.phase = WriterPivot then
    demand := demand + 1;
  endif;
  if unit.phase = NeedRead then
    demand := demand + 1;
  endif;
  if unit.phase = NeedWrite then
    demand := demand + 2 - unit.granted;
  endif;
  if reader.phase = ReaderNeed then
    demand := demand + 1;
  endif;
  requested := 0;
  if old_hold_out then
    requested := requested + 1;
  endif;
  if old_hold_last then
    requested := requested + 1;
  endif;
  hold_last := old_hold_out;
  hold_out := demand > requested;
  if demand > 0 & !old_grant then
    assert hold_wait < HOLD_BOUND "bank waits too long for a granted SRAM cycle";
    hold_wait := hold_wait + 1;
  else
    hold_wait := 0;
  endif;

  -- Bound the waits of the queue head and of the open fill
  if old_unit.phase = UnitIdle & old_queued > 0 & unit.phase = UnitIdle & queued = old_queued + (old_bank_update.valid ? 1 : 0) then
    assert held_wait < HELD_BOUND "update at the head of the queue waits too long for a write-back read";
    held_wait := held_wait + 1;
  else
    held_wait := 0;
  endif;
  if writer.phase = WriterVictim then
    assert victim_wait < VICTIM_BOUND "fill waits too long for a victim slot";
    victim_wait := victim_wait + 1;
  else
    victim_wait := 0;
  endif;

  -- Report a victim for the next fill
  victim_ready := exists j : Slot do directory[j].state = Invalid
    | (directory[j].state = Valid & !directory[j].dirty & !directory[j].locked) end;

  -- Move fill groups and the open along the spine
  bank_group := group_pipe[0];
  group_pipe[0] := group_pipe[1];
  group_pipe[1] := group_pipe[2];
  group_pipe[2] := group_pipe[3];
  clear_group(group_pipe[3]);
  bank_open := open_wait = 1;
  if open_wait > 0 then
    open_wait := open_wait - 1;
  endif;

  -- Run the encoder
  reserve := false;
  fill_started := false;
  if old_ack then
    ack_seen := true;
  endif;
  if old_done & encoder = EncoderWaitDone then
    encoder := EncoderDone;
    filling := false;
    ack_seen := false;
    undefine fill_version;
  endif;
  if act = EncoderAct & encoder = EncoderIdle then
    if old_victim_ready & !unanswered[SegC] then
      encoder := EncoderGroups;
      filling := true;
      fill_started := true;
      fill_version := current[SegC];
      open_wait := 2;
    endif;
  elsif act = EncoderAct & encoder = EncoderGroups & (ENCODER_WAITS_FOR_ACK -> ack_seen) then
    reserve := true;
    group_pipe[3].valid := true;
    groups_sent := groups_sent + 1;
    if groups_sent = GROUPS then
      group_pipe[3].last := true;
      encoder := EncoderWaitDone;
    endif;
  elsif act = EncoderAbort & encoder = EncoderGroups & (ENCODER_WAITS_FOR_ACK -> ack_seen) then
    group_pipe[3].valid := true;
    group_pipe[3].abort := true;
    encoder := EncoderWaitDone;
  endif;

  -- Give the SRAM cycle of capture cycle t + 1 to one owner
  -- The pair at the head of the port buffer leaves only when its lookup gets
  -- the cycle, and its update leaves with it.
  grant := false;
  dispatched := false;
  clear_lookup(dispatch_lookup);
  clear_update(dispatch_update);
  head := port[0];
  if reserve then
    grant := !FILL_WINS_OVER_HOLD & old_hold_out;
    dispatched := port_count > 0 & !head.lookup.valid;
  elsif old_hold_out & !(WAITED_LOOKUP_FIRST & head.lookup.valid & head.lookup.waited) then
    grant := true;
    if head.lookup.valid then
      port[0].lookup.waited := true;
    else
      dispatched := port_count > 0;
    endif;
  else
    dispatched := port_count > 0;
  endif;
  dispatch_grant := grant;

  -- Dispatch the head pair
  if dispatched then
    if head.lookup.valid then
      dispatch_lookup := head.lookup;
      dispatch_lookup.waited := false;
      dispatch_lookup.wait := 0;
      dispatch_lookup.retry := (old_filling & head.lookup.segment = SegC)
        | (TOP_COMPARES_UPDATES & old_dispatch_update.valid & old_dispatch_update.segment = head.lookup.segment);
    endif;
    if head.update.valid then
      if old_filling & head.update.segment = SegC then
        answer_now(SegC, Retry, 2);
      else
        dispatch_update := head.update;
      endif;
    endif;
    port[0] := port[1];
    clear_lookup(port[1].lookup);
    clear_update(port[1].update);
    port_count := port_count - 1;
  elsif port_count > 0 then
    assert port[0].lookup.wait < GROUPS + 1 "lookup waits at dispatch for more cycles than reservations allow";
    port[0].lookup.wait := port[0].lookup.wait + 1;
  endif;

  -- Let a lookup that still waits meet the fill that starts now
  -- It compares at the edge it leaves, not at the edge it was accepted.
  if RETRY_AFTER_WAIT_ALLOWED & fill_started then
    for i : 0..1 do
      if port[i].lookup.valid & port[i].lookup.segment = SegC then
        port[i].lookup.retry_ok := true;
      endif;
    endfor;
  endif;

  -- Accept a lookup and an update while the buffer had room
  if ready & (look != NoLookup | update_in != NoUpdate) then
    clear_lookup(accepted.lookup);
    clear_update(accepted.update);
    if update_in != NoUpdate then
      alias u : accepted.update do
        u.valid := true;
        if update_in = UpdateA then
          u.segment := SegA;
        else
          u.segment := SegC;
        endif;
        if retried[u.segment] then
          u.version := last[u.segment];
        else
          u.version := last[u.segment] + 1;
          last[u.segment] := u.version;
        endif;
        retried[u.segment] := false;
        unanswered[u.segment] := true;
        in_flight_version[u.segment] := u.version;
      end;
    endif;
    if look != NoLookup then
      alias l : accepted.lookup do
        l.valid := true;
        if look = LookupA then
          l.segment := SegA;
        else
          l.segment := SegC;
        endif;
        l.pending := unanswered[l.segment];
        if l.pending then
          l.pending_version := in_flight_version[l.segment];
        endif;
        l.expect := current[l.segment];
        l.miss_ok := !exists j : Slot do directory[j].state = Valid & directory[j].tag = l.segment end;
        l.retry_ok := l.pending | (filling & l.segment = SegC);
      end;
    endif;
    port[port_count] := accepted;
    port_count := port_count + 1;
  endif;
  ready := port_count < 2;
end;
end;
