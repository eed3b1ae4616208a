-- Read pipeline, cycle by cycle

const
  GROUPS: 2;
  BANKS: 2;
  PRBS: 2;
  RING: 3;
  SYMBOL_IDS: 4;
  -- The first write of a new capture comes tens of cycles after its decision.
  -- One cycle is the harshest case and still lets a running stream of the
  -- evicted symbol finish with its old data.
  FIRST_WRITE_GAP: 1;
  WRITE_SPACING: 2;
  HOLD_LIMIT: 2;
  TABLE: 2;

type
  Group: 0..GROUPS-1;
  Bank: 0..BANKS-1;
  Prb: 0..PRBS-1;
  RingSlot: 0..RING-1;
  RingFind: 0..RING;
  SymId: 0..SYMBOL_IDS-1;
  Wait: 0..WRITE_SPACING;
  TableIndex: 0..TABLE-1;
  TableFind: 0..TABLE;

  Word: record
    antenna: Group;
    sym: SymId;
    prb: Prb;
  end;

  -- bank is the PRB modulo 2 and the row is the ring slot at two PRBs a symbol
  Access: record
    valid: boolean;
    ring: RingSlot;
    word: Word;
  end;

  Result: record
    valid: boolean;
    word: Word;
    expect: Word;
  end;

  RingState: enum {EMPTY, CAPTURING, COMPLETE};
  RingEntry: record
    state: RingState;
    sym: SymId;
    age: 0..RING-1;
    done: array[Group] of boolean;
  end;

  Writer: record
    active: boolean;
    sym: SymId;
    ring: RingSlot;
    nextPrb: Prb;
    wait: Wait;
  end;

  Stream: record
    active: boolean;
    ring: RingSlot;
    sym: SymId;
    prb: Prb;
  end;

  Grant: record
    valid: boolean;
    sym: SymId;
  end;

var
  mem: array[Group] of array[RingSlot] of array[Bank] of Word;
  ring: array[RingSlot] of RingEntry;
  nextSym: SymId;
  writer: array[Group] of Writer;
  announce: array[Group] of Access;
  write: array[Group] of Access;
  arbWrite: array[Group] of Access;
  arbRead: array[Group] of Access;
  command: Access;
  sram: array[Group] of Result;
  demod: array[Group] of Result;
  stream: Stream;
  grantIn: Grant;
  parked: array[TableIndex] of Grant;
  starting: 0..2;
  cool: 0..1;
  holdRun: 0..HOLD_LIMIT+1;
  lastOut: Word;

-- Shared procedures

function findRing(sym: SymId): RingFind;
begin
  for r: RingSlot do
    if ring[r].state != EMPTY & ring[r].sym = sym then
      return r;
    endif;
  endfor;
  return RING;
end;

function isComplete(sym: SymId): boolean;
var r: RingFind;
begin
  r := findRing(sym);
  return r != RING & ring[r].state = COMPLETE;
end;

function grantReady(): boolean;
begin
  return !stream.active & starting = 0 & !grantIn.valid & !parked[TABLE-1].valid
         & cool = 0;
end;

procedure clearAccess(var a: Access);
begin
  undefine a;
  a.valid := false;
end;

procedure clearResult(var a: Result);
begin
  undefine a;
  a.valid := false;
end;

-- Parked grants stay in arrival order, the oldest in entry 0
procedure removeParked(i: TableIndex);
begin
  for j: TableIndex do
    if j >= i & j < TABLE - 1 then
      parked[j] := parked[j + 1];
    endif;
  endfor;
  undefine parked[TABLE - 1];
  parked[TABLE - 1].valid := false;
end;

procedure addParked(grant: Grant);
var placed: boolean;
begin
  placed := false;
  for i: TableIndex do
    if !placed & !parked[i].valid then
      parked[i] := grant;
      placed := true;
    endif;
  endfor;
  assert placed "grant table overflow";
end;

function oldestPlayable(): TableFind;
begin
  for i: TableIndex do
    if parked[i].valid & isComplete(parked[i].sym) then
      return i;
    endif;
  endfor;
  return TABLE;
end;

procedure beginStream(sym: SymId);
var r: RingFind;
begin
  r := findRing(sym);
  stream.active := true;
  stream.ring := r;
  stream.sym := sym;
  stream.prb := 0;
end;

-- Register the next read command unless a group has announced its bank
procedure issueRead();
var held: boolean;
begin
  clearAccess(command);
  if stream.active then
    held := exists g: Group do
              announce[g].valid & announce[g].word.prb = stream.prb
            endexists;
    if held then
      holdRun := holdRun + 1;
    else
      holdRun := 0;
      command.valid := true;
      command.ring := stream.ring;
      command.word.antenna := 0;
      command.word.sym := stream.sym;
      command.word.prb := stream.prb;
      if stream.prb = PRBS - 1 then
        undefine stream;
        stream.active := false;
      else
        stream.prb := stream.prb + 1;
      endif;
    endif;
  else
    holdRun := 0;
  endif;
end;

-- Forget a ring slot's words unless the running stream still reads them
procedure forgetWords(r: RingSlot);
begin
  if !(stream.active & stream.ring = r)
     & !(command.valid & command.ring = r)
     & !exists g: Group do arbRead[g].valid & arbRead[g].ring = r endexists then
    for g: Group do
      undefine mem[g][r];
    endfor;
  endif;
end;

procedure decide();
var chosen: RingFind;
var oldest: 0..RING-1;
begin
  -- take an empty slot first, else the oldest capture
  chosen := RING;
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
  ring[chosen].sym := nextSym;
  ring[chosen].age := 0;
  for g: Group do
    ring[chosen].done[g] := false;
    writer[g].active := true;
    writer[g].sym := nextSym;
    writer[g].ring := chosen;
    writer[g].nextPrb := 0;
    writer[g].wait := FIRST_WRITE_GAP - 1;
  endfor;
  nextSym := (nextSym + 1) % SYMBOL_IDS;
end;

startstate
begin
  undefine mem;
  for r: RingSlot do
    undefine ring[r];
    ring[r].state := EMPTY;
  endfor;
  nextSym := 0;
  for g: Group do
    undefine writer[g];
    writer[g].active := false;
    clearAccess(announce[g]);
    clearAccess(write[g]);
    clearAccess(arbWrite[g]);
    clearAccess(arbRead[g]);
    clearResult(sram[g]);
    clearResult(demod[g]);
  endfor;
  clearAccess(command);
  undefine stream;
  stream.active := false;
  undefine grantIn;
  grantIn.valid := false;
  for i: TableIndex do
    undefine parked[i];
    parked[i].valid := false;
  endfor;
  starting := 0;
  cool := 0;
  holdRun := 0;
  undefine lastOut;
end;

-- One core_clk edge. The environment chooses which lanes announce a write,
-- whether a symbol decision comes, and which symbol a grant names.
ruleset announce0: boolean; announce1: boolean; decision: boolean; offer: 0..SYMBOL_IDS do
  rule "core_clk edge"
    (announce0 -> (writer[0].active & writer[0].wait = 0))
    & (announce1 -> (writer[1].active & writer[1].wait = 0))
    & (decision -> (!writer[0].active & !writer[1].active
                    & !exists r: RingSlot do ring[r].state = CAPTURING endexists))
    & (offer != SYMBOL_IDS -> grantReady())
  ==>
  var choice: array[Group] of boolean;
  var started: boolean;
  var r: RingFind;
  var i: TableFind;
  begin
    choice[0] := announce0;
    choice[1] := announce1;

    -- output register, checking PRB order
    for g: Group do
      demod[g] := sram[g];
    endfor;
    if demod[0].valid then
      if !isundefined(lastOut.sym) & lastOut.sym = demod[0].expect.sym
         & lastOut.prb != PRBS - 1 then
        assert demod[0].expect.prb = lastOut.prb + 1 "PRBs out of order";
      else
        assert demod[0].expect.prb = 0 "symbol does not start at its first PRB";
      endif;
      if demod[0].expect.prb = PRBS - 1 then
        undefine lastOut;
      else
        lastOut := demod[0].expect;
      endif;
    endif;

    -- SRAM access from the arbiter registers
    for g: Group do
      clearResult(sram[g]);
      if arbRead[g].valid then
        if isundefined(mem[g][arbRead[g].ring][arbRead[g].word.prb].sym) then
          error "read of a word never written";
        endif;
        sram[g].valid := true;
        sram[g].word := mem[g][arbRead[g].ring][arbRead[g].word.prb];
        sram[g].expect := arbRead[g].word;
      endif;
      if arbWrite[g].valid then
        r := arbWrite[g].ring;
        mem[g][r][arbWrite[g].word.prb] := arbWrite[g].word;
        if arbWrite[g].word.prb = PRBS - 1 & ring[r].state = CAPTURING
           & ring[r].sym = arbWrite[g].word.sym then
          ring[r].done[g] := true;
          if forall h: Group do ring[r].done[h] endforall then
            ring[r].state := COMPLETE;
          endif;
        endif;
      endif;
    endfor;

    -- arbiter registers
    for g: Group do
      arbWrite[g] := write[g];
      arbRead[g] := command;
      if command.valid then
        arbRead[g].word.antenna := g;
      endif;
    endfor;

    -- capture write follows its announcement
    for g: Group do
      write[g] := announce[g];
    endfor;

    -- grant decode and stream start
    started := false;
    if grantIn.valid then
      cool := 1;
      if !stream.active & isComplete(grantIn.sym) then
        beginStream(grantIn.sym);
        started := true;
      elsif findRing(grantIn.sym) != RING
            & ring[findRing(grantIn.sym)].state = CAPTURING then
        addParked(grantIn);
      endif;
      undefine grantIn;
      grantIn.valid := false;
    else
      cool := 0;
    endif;

    -- The parked grant waits two cycles once playable, so that a grant taken
    -- meanwhile can start first.
    for k: TableIndex do
      if parked[TABLE - 1 - k].valid & findRing(parked[TABLE - 1 - k].sym) = RING then
        removeParked(TABLE - 1 - k);
      endif;
    endfor;
    if started then
      starting := 0;
    elsif !stream.active then
      i := oldestPlayable();
      if starting = 1 then
        starting := 0;
        if i != TABLE then
          beginStream(parked[i].sym);
          removeParked(i);
        endif;
      elsif starting = 2 then
        starting := 1;
      elsif i != TABLE then
        starting := 2;
      endif;
    endif;

    -- stream controller
    issueRead();

    -- lane announcements and writer progress
    for g: Group do
      clearAccess(announce[g]);
      if choice[g] then
        announce[g].valid := true;
        announce[g].ring := writer[g].ring;
        announce[g].word.antenna := g;
        announce[g].word.sym := writer[g].sym;
        announce[g].word.prb := writer[g].nextPrb;
        if writer[g].nextPrb = PRBS - 1 then
          undefine writer[g];
          writer[g].active := false;
        else
          writer[g].nextPrb := writer[g].nextPrb + 1;
          writer[g].wait := WRITE_SPACING - 1;
        endif;
      elsif writer[g].active & writer[g].wait > 0 then
        writer[g].wait := writer[g].wait - 1;
      endif;
    endfor;

    -- symbol decision
    if decision then
      decide();
    endif;

    -- grant taken
    if offer != SYMBOL_IDS then
      grantIn.valid := true;
      grantIn.sym := offer;
    endif;
  endrule;
endruleset;

-- Checks

invariant "write and read never meet at one bank"
  forall g: Group do
    !(arbWrite[g].valid & arbRead[g].valid
      & arbWrite[g].word.prb = arbRead[g].word.prb)
  endforall;

invariant "played word equals the capture"
  forall g: Group do
    demod[g].valid ->
      (demod[g].word.antenna = g & demod[g].word.sym = demod[g].expect.sym
       & demod[g].word.prb = demod[g].expect.prb)
  endforall;

invariant "every group carries the same PRB"
  demod[0].valid = demod[1].valid
  & (demod[0].valid ->
       (demod[0].expect.sym = demod[1].expect.sym
        & demod[0].expect.prb = demod[1].expect.prb));

invariant "at most two reads held back in a row"
  holdRun <= HOLD_LIMIT;

liveness "every grant is played or lost"
  !grantIn.valid & !stream.active & starting = 0
  & forall i: TableIndex do !parked[i].valid endforall;
