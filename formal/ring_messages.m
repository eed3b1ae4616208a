-- Ring messages between lanes, calendar and arbiters

const
  LANES: 2;
  PRBS: 2;
  RING: 3;
  SYMBOLS: 2;
  SLOT_NUMBERS: 4;
  -- Times are held relative to the calendar's current symbol and shifted at
  -- each advance, so a slot number that has come round again (modulo 4) is
  -- still told apart from the old one. Older times saturate.
  OLDEST: -7;
  TABLE: 1;
  -- Capture masks stay at their reset value, to keep the run under five
  -- minutes.
  MASK_CAPTURES: true;

type
  LaneId: 0..LANES-1;
  Prb: 0..PRBS-1;
  RingSlot: 0..RING-1;
  RingFind: 0..RING;
  Time: OLDEST..1;
  Span: -16..16;
  SymNum: 0..SYMBOLS-1;
  Ahead: -2..3;
  TableIndex: 0..TABLE-1;

  Word: record
    antenna: LaneId;
    time: Time;
    prb: Prb;
  end;

  RingState: enum {EMPTY, CAPTURING, COMPLETE, INCOMPLETE};
  RingEntry: record
    state: RingState;
    time: Time;
    done: array[LaneId] of boolean;
    age: 0..RING-1;
  end;

  Decision: record
    time: Time;
    capture: boolean;
    ring: RingSlot;
  end;

  Phase: enum {WAITING, RECEIVING, DISCARDING};
  LaneState: record
    phase: Phase;
    mark: Time;
    pending: boolean;
    pendingRing: RingSlot;
    writing: boolean;
    writeTime: Time;
    writeRing: RingSlot;
    nextPrb: Prb;
  end;

  Entry: record
    valid: boolean;
    ahead: Ahead;
    next: SymNum;
    last: SymNum;
    rank: TableIndex;
    played: SymNum;
  end;

  Stream: record
    active: boolean;
    entry: TableIndex;
    ring: RingSlot;
    time: Time;
    prb: Prb;
  end;

  GrantIn: record
    valid: boolean;
    ahead: Ahead;
    first: SymNum;
    last: SymNum;
  end;

  Status: enum {PLAYABLE, PENDING, LOST};

var
  timeBase: boolean;
  nowSym: SymNum;
  ring: array[RingSlot] of RingEntry;
  table: array[TableIndex] of Entry;
  stream: Stream;
  starting: boolean;
  grantIn: GrantIn;
  lane: array[LaneId] of LaneState;
  mailbox: array[LaneId] of Decision;
  mem: array[LaneId] of array[RingSlot] of array[Prb] of Word;
  lastOut: Word;

-- Time functions

function symOf(t: Span): SymNum;
begin
  return (nowSym + t + 8 * SYMBOLS) % SYMBOLS;
end;

function slotOffset(t: Span): -8..8;
begin
  return (nowSym + t + 8 * SYMBOLS) / SYMBOLS - 8;
end;

function numberOf(t: Span): 0..SLOT_NUMBERS-1;
begin
  return (slotOffset(t) + 8) % SLOT_NUMBERS;
end;

function targetTime(ahead: Ahead; sym: SymNum): Span;
begin
  return ahead * SYMBOLS + sym - nowSym;
end;

-- Ring lookup by slot number and symbol, as the calendar sees them

function findRing(t: Span): RingFind;
begin
  for r: RingSlot do
    if ring[r].state != EMPTY & numberOf(ring[r].time) = numberOf(t)
       & symOf(ring[r].time) = symOf(t) then
      return r;
    endif;
  endfor;
  return RING;
end;

function classify(ahead: Ahead; sym: SymNum): Status;
var distance: Span;
var r: RingFind;
begin
  if ahead < -1 then
    return LOST;
  endif;
  distance := targetTime(ahead, sym);
  if distance > 0 then
    return PENDING;
  endif;
  r := findRing(distance);
  if r = RING then
    return LOST;
  endif;
  if ring[r].state = COMPLETE then
    return PLAYABLE;
  elsif ring[r].state = CAPTURING then
    return PENDING;
  else
    return LOST;
  endif;
end;

function gotStatus(e: TableIndex): Status;
begin
  return classify(table[e].ahead, table[e].next);
end;

function grantReady(): boolean;
begin
  return timeBase & !stream.active & !starting & !grantIn.valid
         & exists e: TableIndex do !table[e].valid endexists;
end;

-- Table functions

procedure freeEntry(e: TableIndex);
begin
  for f: TableIndex do
    if table[f].valid & table[f].rank > table[e].rank then
      table[f].rank := table[f].rank - 1;
    endif;
  endfor;
  undefine table[e];
  table[e].valid := false;
end;

procedure startStream(e: TableIndex);
var r: RingFind;
begin
  r := findRing(targetTime(table[e].ahead, table[e].next));
  assert r != RING "stream start without a ring slot";
  assert ring[r].time = targetTime(table[e].ahead, table[e].next)
    "ring slot answers for another slot of the same number";
  if !isundefined(table[e].played) then
    assert table[e].next > table[e].played "symbols of a grant out of order";
  endif;
  stream.active := true;
  stream.entry := e;
  stream.ring := r;
  stream.time := ring[r].time;
  stream.prb := 0;
end;

-- Forget the words of a ring slot that no read can reach any more

procedure forgetWords(r: RingSlot);
begin
  if !(stream.active & stream.ring = r) then
    for l: LaneId do
      undefine mem[l][r];
    endfor;
  endif;
end;

-- Calendar symbol decision

procedure decide();
var capture: boolean;
var chosen: RingFind;
var oldest: 0..RING-1;
begin
  capture := MASK_CAPTURES;
  for e: TableIndex do
    if table[e].valid & table[e].ahead = 0
       & table[e].next <= nowSym & nowSym <= table[e].last then
      capture := true;
    endif;
  endfor;

  -- allocate the oldest capture, an empty slot first
  chosen := RING;
  if capture then
    for r: RingSlot do
      if chosen = RING & ring[r].state = EMPTY then
        chosen := r;
      endif;
    endfor;
    if chosen = RING then
      oldest := 0;
      for r: RingSlot do
        if ring[r].age >= oldest then
          oldest := ring[r].age;
        endif;
      endfor;
      for r: RingSlot do
        if chosen = RING & ring[r].age = oldest then
          chosen := r;
        endif;
      endfor;
    endif;
    assert ring[chosen].state != CAPTURING "allocation evicts a symbol in capture";
    forgetWords(chosen);
    for r: RingSlot do
      if r != chosen & ring[r].state != EMPTY & ring[r].age < RING - 1 then
        ring[r].age := ring[r].age + 1;
      endif;
    endfor;
    ring[chosen].state := CAPTURING;
    ring[chosen].time := 0;
    ring[chosen].age := 0;
    for l: LaneId do
      ring[chosen].done[l] := false;
    endfor;
  endif;

  -- publish to every lane
  for l: LaneId do
    mailbox[l].time := 0;
    mailbox[l].capture := capture;
    if capture then
      mailbox[l].ring := chosen;
    else
      undefine mailbox[l].ring;
    endif;
  endfor;
end;

function older(t: Time): Time;
begin
  if t = OLDEST then
    return OLDEST;
  endif;
  return t - 1;
end;

procedure shiftWord(var w: Word);
begin
  if !isundefined(w.time) then
    w.time := older(w.time);
  endif;
end;

-- Move every held time one symbol back
procedure shiftTimes();
begin
  for r: RingSlot do
    if ring[r].state != EMPTY then
      ring[r].time := older(ring[r].time);
    endif;
  endfor;
  if stream.active then
    stream.time := older(stream.time);
  endif;
  shiftWord(lastOut);
  for l: LaneId do
    lane[l].mark := older(lane[l].mark);
    if lane[l].writing then
      lane[l].writeTime := older(lane[l].writeTime);
    endif;
    if !isundefined(mailbox[l].time) then
      mailbox[l].time := older(mailbox[l].time);
    endif;
    for r: RingSlot do
      for p: Prb do
        shiftWord(mem[l][r][p]);
      endfor;
    endfor;
  endfor;
end;

procedure advance();
begin
  -- empty slots two or more back on a slot change
  if nowSym = SYMBOLS - 1 then
    for r: RingSlot do
      if ring[r].state != EMPTY & slotOffset(ring[r].time) <= -1 then
        undefine ring[r];
        ring[r].state := EMPTY;
        forgetWords(r);
      endif;
    endfor;
    for e: TableIndex do
      if table[e].valid & table[e].ahead > -2 then
        table[e].ahead := table[e].ahead - 1;
      endif;
    endfor;
    if grantIn.valid & grantIn.ahead > -2 then
      grantIn.ahead := grantIn.ahead - 1;
    endif;
  endif;

  -- mark incomplete what the symbol after next finds unfinished
  for r: RingSlot do
    if ring[r].state = CAPTURING & ring[r].time = -1 then
      ring[r].state := INCOMPLETE;
      forgetWords(r);
    endif;
  endfor;

  shiftTimes();
  nowSym := (nowSym + 1) % SYMBOLS;
  decide();
end;

procedure calendarStart(t: Time);
begin
  if !timeBase then
    timeBase := true;
    decide();
  elsif t = 0 | t = -1 then
    -- lagging lane or second report
  elsif t = 1 then
    advance();
  else
    error "symbol start out of order";
  endif;
end;

procedure calendarEnd(l: LaneId; ok: boolean; r: RingSlot; t: Time);
begin
  switch ring[r].state
  case CAPTURING:
    if ring[r].time != t then
      error "symbol end names a reallocated ring slot";
    endif;
    if ok then
      ring[r].done[l] := true;
      if forall m: LaneId do ring[r].done[m] endforall then
        ring[r].state := COMPLETE;
      endif;
    else
      ring[r].state := INCOMPLETE;
      forgetWords(r);
    endif;
  case INCOMPLETE:
    if ring[r].time != t then
      error "symbol end names a reallocated ring slot";
    endif;
  case EMPTY:
    error "symbol end for an emptied ring slot";
  case COMPLETE:
    error "second end for a complete symbol";
  endswitch;
end;

-- Lane procedures

procedure takePending(l: LaneId);
begin
  if lane[l].pending then
    lane[l].writing := true;
    lane[l].writeTime := lane[l].mark;
    lane[l].writeRing := lane[l].pendingRing;
    lane[l].nextPrb := 0;
    lane[l].pending := false;
    undefine lane[l].pendingRing;
  endif;
end;

procedure stopWriter(l: LaneId);
begin
  lane[l].writing := false;
  undefine lane[l].writeTime;
  undefine lane[l].writeRing;
  undefine lane[l].nextPrb;
end;

-- Reads of the evicted symbol run ahead of its first capture writes, because
-- a symbol takes thousands of cycles and a stream one cycle a PRB.
function writeMayGo(l: LaneId): boolean;
var r: RingSlot;
var p: Prb;
begin
  r := lane[l].writeRing;
  p := lane[l].nextPrb;
  if stream.active & stream.ring = r & stream.time != lane[l].writeTime
     & stream.prb <= p then
    return false;
  endif;
  return true;
end;

startstate
begin
  timeBase := false;
  nowSym := 0;
  for r: RingSlot do
    undefine ring[r];
    ring[r].state := EMPTY;
  endfor;
  for e: TableIndex do
    undefine table[e];
    table[e].valid := false;
  endfor;
  undefine stream;
  stream.active := false;
  starting := false;
  undefine grantIn;
  grantIn.valid := false;
  for l: LaneId do
    undefine lane[l];
    lane[l].phase := DISCARDING;
    lane[l].mark := -1;
    lane[l].pending := false;
    lane[l].writing := false;
    undefine mailbox[l];
    undefine mem[l];
  endfor;
  undefine lastOut;
end;

-- Front end and lanes

-- Lane 0 reports each start first and lane 1 may lag by a symbol. The
-- compressor holds at most the last PRB of the symbol before, because REs
-- leave the FIFO in order.
ruleset l: LaneId do
  rule "lane reports the next symbol start"
    forall m: LaneId do
      m = l | (l = 1 & lane[m].mark = lane[l].mark + 1)
      | (l = 0 & lane[m].mark = lane[l].mark & lane[m].phase != WAITING)
    endforall
    & lane[l].phase != WAITING
    & !(lane[l].writing & lane[l].writeTime != lane[l].mark)
  ==>
  var t: Time;
  begin
    t := lane[l].mark + 1;

    -- fail what the new start cuts short
    if lane[l].writing & lane[l].nextPrb < PRBS - 1 then
      calendarEnd(l, false, lane[l].writeRing, lane[l].writeTime);
      stopWriter(l);
    endif;
    if lane[l].pending then
      calendarEnd(l, false, lane[l].pendingRing, lane[l].mark);
      lane[l].pending := false;
      undefine lane[l].pendingRing;
    endif;

    lane[l].mark := t;
    lane[l].phase := WAITING;
    calendarStart(t);
  endrule;
endruleset;

ruleset l: LaneId do
  rule "lane applies the decision"
    lane[l].phase = WAITING & !isundefined(mailbox[l].time)
    & mailbox[l].time = lane[l].mark
  ==>
  begin
    if mailbox[l].capture then
      lane[l].phase := RECEIVING;
      lane[l].pending := true;
      lane[l].pendingRing := mailbox[l].ring;
      if !lane[l].writing then
        takePending(l);
      endif;
    else
      lane[l].phase := DISCARDING;
    endif;
  endrule;

  -- The arbiter takes the write in the same step, and the end is reported
  -- once the last word is in the SRAM.
  rule "lane writes a PRB"
    lane[l].writing & writeMayGo(l)
  ==>
  var r: RingSlot;
  var p: Prb;
  begin
    r := lane[l].writeRing;
    p := lane[l].nextPrb;
    if ring[r].state = CAPTURING then
      mem[l][r][p].antenna := l;
      mem[l][r][p].time := lane[l].writeTime;
      mem[l][r][p].prb := p;
    endif;
    if p = PRBS - 1 then
      calendarEnd(l, true, r, lane[l].writeTime);
    endif;

    if lane[l].nextPrb = PRBS - 1 then
      stopWriter(l);
      takePending(l);
    else
      lane[l].nextPrb := lane[l].nextPrb + 1;
    endif;
  endrule;

  rule "lane fails the symbol in capture"
    l = 1 & lane[l].writing
  ==>
  begin
    calendarEnd(l, false, lane[l].writeRing, lane[l].writeTime);
    if lane[l].phase = RECEIVING & lane[l].mark = lane[l].writeTime then
      lane[l].phase := DISCARDING;
    endif;
    stopWriter(l);
    takePending(l);
  endrule;
endruleset;

-- Calendar stream controller

-- Both bank groups serve the read in one step
rule "stream reads a PRB"
  stream.active
==>
var e: TableIndex;
var word: Word;
begin
  for l: LaneId do
    word := mem[l][stream.ring][stream.prb];
    if isundefined(word.time) then
      error "read of a word never written";
    endif;
    if word.antenna != l | word.time != stream.time | word.prb != stream.prb then
      error "played word differs from the capture";
    endif;
  endfor;

  -- check PRB order within the symbol
  if !isundefined(lastOut.time) & lastOut.time = stream.time then
    assert stream.prb = lastOut.prb + 1 "PRBs out of order";
  else
    assert stream.prb = 0 "symbol does not start at its first PRB";
  endif;
  if stream.prb = PRBS - 1 then
    undefine lastOut;
  else
    lastOut.antenna := 0;
    lastOut.time := stream.time;
    lastOut.prb := stream.prb;
  endif;

  if stream.prb < PRBS - 1 then
    stream.prb := stream.prb + 1;
  else
    -- move to the next symbol of the grant
    e := stream.entry;
    table[e].played := table[e].next;
    if table[e].next = table[e].last then
      freeEntry(e);
      undefine stream;
      stream.active := false;
    else
      table[e].next := table[e].next + 1;
      if gotStatus(e) = PLAYABLE then
        startStream(e);
      else
        undefine stream;
        stream.active := false;
      endif;
    endif;
  endif;
end;

ruleset e: TableIndex do
  rule "calendar counts a lost symbol"
    table[e].valid & !(stream.active & stream.entry = e) & gotStatus(e) = LOST
  ==>
  begin
    if table[e].next = table[e].last then
      freeEntry(e);
    else
      table[e].next := table[e].next + 1;
    endif;
  endrule;

  rule "parked grant becomes playable"
    table[e].valid & !stream.active & !starting & gotStatus(e) = PLAYABLE
  ==>
  begin
    starting := true;
  endrule;

  -- The oldest playable grant starts once the two-cycle wait has let any
  -- grant on its way reach the table.
  rule "calendar starts the oldest playable grant"
    starting & !grantIn.valid & !stream.active & table[e].valid
    & gotStatus(e) = PLAYABLE
    & !exists f: TableIndex do
         table[f].valid & table[f].rank < table[e].rank & gotStatus(f) = PLAYABLE
       endexists
  ==>
  begin
    starting := false;
    startStream(e);
  endrule;
endruleset;

rule "calendar drops the start when nothing is playable"
  starting & !grantIn.valid & !stream.active
  & !exists e: TableIndex do table[e].valid & gotStatus(e) = PLAYABLE endexists
==>
begin
  starting := false;
end;

-- Grants

-- Targets are one slot back, the current slot and three ahead, whose slot
-- number equals the one a slot back.
ruleset age: 0..1; offset: 0..3; first: SymNum; last: SymNum do
  rule "grant is taken"
    grantReady() & first <= last
    & (offset - age = -1 | offset - age = 0 | offset - age = 3)
  ==>
  begin
    grantIn.valid := true;
    grantIn.ahead := offset - age;
    grantIn.first := first;
    grantIn.last := last;
  endrule;
endruleset;

rule "calendar decodes the grant"
  grantIn.valid
==>
var free: TableIndex;
var used: 0..TABLE;
begin
  used := 0;
  for e: TableIndex do
    if table[e].valid then
      used := used + 1;
    endif;
  endfor;
  for e: TableIndex do
    if !table[e].valid then
      free := e;
    endif;
  endfor;
  if grantIn.ahead < -1 then
    -- older than the ring can hold
    undefine grantIn;
    grantIn.valid := false;
  else
    table[free].valid := true;
    table[free].ahead := grantIn.ahead;
    table[free].next := grantIn.first;
    table[free].last := grantIn.last;
    table[free].rank := used;
    undefine grantIn;
    grantIn.valid := false;
    if !stream.active & gotStatus(free) = PLAYABLE then
      startStream(free);
    endif;
  endif;
end;

-- Checks

invariant "lane never misses its decision"
  forall l: LaneId do
    !(lane[l].phase = WAITING & !isundefined(mailbox[l].time)
      & mailbox[l].time = lane[l].mark + 1)
  endforall;

invariant "one writer a ring slot"
  forall l: LaneId do
    !(lane[l].writing & lane[l].pending & lane[l].writeRing = lane[l].pendingRing)
  endforall;

liveness "every granted symbol is played or lost"
  !grantIn.valid & !stream.active & !starting
  & forall e: TableIndex do !table[e].valid endforall;
