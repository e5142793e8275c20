-- ----------------------------------------------------------------------------
-- messages.m
-- Request ordering on one line, message level
-- ----------------------------------------------------------------------------

-- FAULT 0 is the design. Each other value removes one rule, and model.mk
-- expects the checker to report an error for it.
--   1  read done only when decoded with no DE
--   2  read not done when rst_mem_n ends it
--   3  scrub done when its READ issues
--   4  read done at its first decode, DE or not
--   5  no in-order B queue
--   6  DE does not cancel the RMW write or scrub write-back
--   7  write-buffer line released when its WRITE issues
--   8  rst_mem_n drops unreported writes instead of replaying them

const
  FAULT      : 0;
  FIFO_DEPTH : 4;
  DE_BUDGET  : 2;

type
  Request   : enum { RD, WR, PW, SC };
  Version   : enum { INITIAL, FULL, PARTIAL, SUSPECT };

  -- beat 0, low part of beat 1, high part of beat 1
  Cell      : 0..2;
  Beat      : 0..1;
  BeatCount : 0..2;
  Line      : array [Cell] of Version;
  Class     : enum { NONE, CE, DE };
  Response  : enum { OKAY, SLVERR };
  Buffer    : 0..1;
  Phase     : enum { IDLE, FILLING, WAITING, READING, RETRY_DUE, RETRYING,
                     WRITE_DUE, WRITING, FINISHED };
  OpKind    : enum { OP_READ, OP_WRITE };
  Slot      : 0..FIFO_DEPTH - 1;
  Fill      : 0..FIFO_DEPTH;
  Order     : 0..4;

  Operation : record
    kind  : OpKind;
    owner : Request;
  end;

  ReadData : record
    owner : Request;
    data  : Line;
    class : array [Beat] of Class;
  end;

  Entry : record
    phase    : Phase;
    order    : Order;
    follows  : array [Request] of boolean;
    done     : boolean;
    buffer   : Buffer;
    decoded  : BeatCount;
    saw_ce   : boolean;
    saw_de   : boolean;
    sent     : BeatCount;
  end;

  Master : record
    sent       : boolean;
    finished   : boolean;
    response   : Response;
    acked      : array [Request] of boolean;
    data       : Line;
    beat_resp  : array [Beat] of Response;
    beats      : BeatCount;
  end;

var
  entry            : array [Request] of Entry;
  master           : array [Request] of Master;
  next_order       : Order;

  b_ready          : array [Request] of boolean;
  b_resp           : array [Request] of Response;

  buffer_used      : array [Buffer] of boolean;
  buffer_owner     : array [Buffer] of Request;
  buffer_data      : array [Buffer] of Line;

  op_fifo          : array [Slot] of Operation;
  op_count         : Fill;
  unreported       : array [Slot] of Request;
  unreported_count : Fill;

  capture          : array [Slot] of ReadData;
  capture_count    : Fill;

  report           : array [Slot] of Request;
  report_count     : Fill;

  memory           : Line;
  writing          : boolean;
  write_beat       : Beat;
  write_owner      : Request;

  in_reset         : boolean;
  reset_used       : boolean;
  de_left          : 0..DE_BUDGET;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_write(request : Request) : boolean;
begin
  return request = WR | request = PW;
end;

function writes_beat(request : Request; beat : Beat) : boolean;
begin
  -- the partial write touches beat 1 only, beat 0 is masked with DQM
  return request != PW | beat = 1;
end;

function active(request : Request) : boolean;
begin
  return entry[request].phase != IDLE & entry[request].phase != FINISHED;
end;

function must_follow(younger : Request; older : Request) : boolean;
begin
  if older = WR | older = PW | older = SC then
    return true;
  endif;
  return older = RD & is_write(younger);
end;

function followed_done(request : Request) : boolean;
begin
  return forall other : Request do
           entry[request].follows[other] -> entry[other].done
         endforall;
end;

function first_cell(beat : Beat) : Cell;
begin
  if beat = 0 then return 0; else return 1; endif;
end;

function last_cell(beat : Beat) : Cell;
begin
  if beat = 0 then return 0; else return 2; endif;
end;

-- The line after the chosen writes, applied in acceptance order. The scrub
-- write-back carries no version of its own.
function image(with_full : boolean; with_partial : boolean) : Line;
var
  result : Line;
begin
  for cell : Cell do result[cell] := INITIAL; endfor;
  if with_full then
    for cell : Cell do result[cell] := FULL; endfor;
  endif;
  if with_partial then
    result[2] := PARTIAL;
    if with_full then
      if entry[WR].order > entry[PW].order then
        result[2] := FULL;
      endif;
    endif;
  endif;
  return result;
end;

-- A read returns the line as left by every write acknowledged with OKAY
-- before the read was accepted, plus any of the writes outstanding with it.
function read_is_legal() : boolean;
var
  candidate : Line;
  matches   : boolean;
begin
  for full : boolean do
    for partial : boolean do
      if (master[RD].acked[WR] -> full) & (master[RD].acked[PW] -> partial)
         & (full -> entry[WR].phase != IDLE) & (partial -> entry[PW].phase != IDLE) then
        candidate := image(full, partial);
        matches := true;
        for beat : Beat do
          if master[RD].beat_resp[beat] = OKAY then
            for cell := first_cell(beat) to last_cell(beat) do
              if master[RD].data[cell] != candidate[cell] then matches := false; endif;
            endfor;
          endif;
        endfor;
        if matches then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function memory_holds(with_full : boolean; with_partial : boolean) : boolean;
var
  expected : Line;
begin
  expected := image(with_full, with_partial);
  return memory = expected;
end;

function quiescent() : boolean;
begin
  return (forall request : Request do
            master[request].sent & entry[request].phase = FINISHED
            & (request != SC -> master[request].finished)
          endforall)
         & op_count = 0 & capture_count = 0 & report_count = 0 & !writing & !in_reset;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push_op(kind : OpKind; owner : Request);
begin
  assert op_count < FIFO_DEPTH "operation FIFO overflow";
  op_fifo[op_count].kind := kind;
  op_fifo[op_count].owner := owner;
  op_count := op_count + 1;
end;

procedure pop_op();
begin
  for slot : Slot do
    if slot < op_count - 1 then op_fifo[slot] := op_fifo[slot + 1]; endif;
  endfor;
  op_count := op_count - 1;
  undefine op_fifo[op_count];
end;

procedure pop_capture();
begin
  for slot : Slot do
    if slot < capture_count - 1 then capture[slot] := capture[slot + 1]; endif;
  endfor;
  capture_count := capture_count - 1;
  undefine capture[capture_count];
end;

procedure pop_report();
begin
  for slot : Slot do
    if slot < report_count - 1 then report[slot] := report[slot + 1]; endif;
  endfor;
  report_count := report_count - 1;
  undefine report[report_count];
end;

procedure pop_unreported();
begin
  for slot : Slot do
    if slot < unreported_count - 1 then unreported[slot] := unreported[slot + 1]; endif;
  endfor;
  unreported_count := unreported_count - 1;
  undefine unreported[unreported_count];
end;

procedure release_buffer(owner : Request);
begin
  alias line : entry[owner].buffer do
    assert buffer_used[line] & buffer_owner[line] = owner "release of a buffer line not owned";
    buffer_used[line] := false;
    undefine buffer_owner[line];
    undefine buffer_data[line];
  endalias;
  undefine entry[owner].buffer;
end;

procedure retire(request : Request);
begin
  alias e : entry[request] do
    e.phase := FINISHED;
    e.done := true;
    undefine e.follows;
    undefine e.decoded;
    undefine e.saw_ce;
    undefine e.saw_de;
    undefine e.sent;
  endalias;
end;

-- only under FAULT 1 and 2: the entry leaves but stays not done
procedure retire_not_done(request : Request);
begin
  retire(request);
  entry[request].done := false;
end;

procedure clear_decode(request : Request);
begin
  entry[request].decoded := 0;
  entry[request].saw_ce := false;
  entry[request].saw_de := false;
end;

-- ----------------------------------------------------------------------------
-- Master side
-- ----------------------------------------------------------------------------

procedure deliver_beat(beat : Beat; data : Line; response : Response);
begin
  alias m : master[RD] do
    if !m.sent | m.finished | m.beats != beat then
      error "R beat the master does not expect";
    endif;
    m.beat_resp[beat] := response;
    if response = OKAY then
      for cell := first_cell(beat) to last_cell(beat) do
        m.data[cell] := data[cell];
        assert data[cell] != SUSPECT "read returned suspect data with OKAY";
      endfor;
    endif;
    m.beats := m.beats + 1;
    if m.beats = 2 then
      assert read_is_legal() "read returned a line no write order allows";
      m.finished := true;
    endif;
  endalias;
end;

procedure deliver_b(request : Request);
begin
  alias m : master[request] do
    if !m.sent | m.finished then
      error "B the master does not expect";
    endif;
    for other : Request do
      if is_write(other) & other != request & entry[other].phase != IDLE
         & entry[other].order < entry[request].order then
        assert master[other].finished "B of one ID out of AW order";
      endif;
    endfor;
    m.response := b_resp[request];
    m.finished := true;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for request : Request do
    entry[request].phase := IDLE;
    undefine entry[request].order;
    undefine entry[request].follows;
    entry[request].done := false;
    undefine entry[request].buffer;
    undefine entry[request].decoded;
    undefine entry[request].saw_ce;
    undefine entry[request].saw_de;
    undefine entry[request].sent;
    b_ready[request] := false;
    undefine b_resp[request];
    master[request].sent := false;
    master[request].finished := false;
    undefine master[request].response;
    undefine master[request].acked;
    undefine master[request].data;
    undefine master[request].beat_resp;
    undefine master[request].beats;
  endfor;
  next_order := 0;
  for line : Buffer do
    buffer_used[line] := false;
    undefine buffer_owner[line];
    undefine buffer_data[line];
  endfor;
  undefine op_fifo;
  op_count := 0;
  undefine unreported;
  unreported_count := 0;
  undefine capture;
  capture_count := 0;
  undefine report;
  report_count := 0;
  for cell : Cell do memory[cell] := INITIAL; endfor;
  writing := false;
  undefine write_beat;
  undefine write_owner;
  in_reset := false;
  reset_used := false;
  de_left := DE_BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Accept
-- ----------------------------------------------------------------------------

ruleset request : Request do
  rule "accept"
    !in_reset & !master[request].sent
    & (request = RD | exists line : Buffer do !buffer_used[line] endexists)
  ==>
  var
    line : Buffer;
  begin
    master[request].sent := true;
    alias e : entry[request] do
      e.order := next_order;
      next_order := next_order + 1;
      for other : Request do
        e.follows[other] := other != request & active(other) & must_follow(request, other);
      endfor;

      if request = RD then
        master[RD].beats := 0;
        for other : Request do
          master[RD].acked[other] := is_write(other) & master[other].finished
                                     & master[other].response = OKAY;
        endfor;
        e.phase := WAITING;
        e.sent := 0;
        clear_decode(request);
      else
        line := 0;
        if buffer_used[0] then line := 1; endif;
        buffer_used[line] := true;
        buffer_owner[line] := request;
        for cell : Cell do buffer_data[line][cell] := INITIAL; endfor;
        e.buffer := line;
        clear_decode(request);
        if request = SC then
          e.phase := WAITING;
        else
          e.phase := FILLING;
        endif;
      endif;
    endalias;
  endrule;
endruleset;

-- W beats of a write complete its buffer line
ruleset request : Request do
  rule "write data"
    is_write(request) & entry[request].phase = FILLING
  ==>
  begin
    alias e : entry[request] do
      if request = WR then
        for cell : Cell do buffer_data[e.buffer][cell] := FULL; endfor;
        b_ready[request] := true;
        b_resp[request] := OKAY;
      else
        buffer_data[e.buffer][2] := PARTIAL;
      endif;
      e.phase := WAITING;
    endalias;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------

ruleset request : Request do
  rule "issue"
    !in_reset & op_count < FIFO_DEPTH
    & (entry[request].phase = WAITING | entry[request].phase = RETRY_DUE
       | entry[request].phase = WRITE_DUE)
    & followed_done(request)
  ==>
  begin
    alias e : entry[request] do
      if e.phase = RETRY_DUE then
        push_op(OP_READ, request);
        e.phase := RETRYING;
        clear_decode(request);
      elsif e.phase = WRITE_DUE | (request = WR & e.phase = WAITING) then
        push_op(OP_WRITE, request);
        unreported[unreported_count] := request;
        unreported_count := unreported_count + 1;
        e.phase := WRITING;
        e.done := true;
        if FAULT = 7 then
          release_buffer(request);
        endif;
      else
        push_op(OP_READ, request);
        e.phase := READING;
        clear_decode(request);
        if FAULT = 3 & request = SC then
          e.done := true;
        endif;
      endif;
    endalias;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- SDRAM and launcher
-- ----------------------------------------------------------------------------

-- CE differs from NONE only for the scrub, so other reads see NONE or DE
ruleset class_0 : Class; class_1 : Class do
  rule "execute READ"
    !in_reset & !writing & op_count > 0 & op_fifo[0].kind = OP_READ
    & capture_count < FIFO_DEPTH
    & (de_left >= (class_0 = DE ? 1 : 0) + (class_1 = DE ? 1 : 0))
    & ((class_0 = CE | class_1 = CE) -> op_fifo[0].owner = SC)
  ==>
  var
    owner : Request;
  begin
    owner := op_fifo[0].owner;
    for other : Request do
      if entry[owner].follows[other] then
        assert entry[other].done "SDRAM READ ahead of an entry it follows";
      endif;
    endfor;
    capture[capture_count].owner := owner;
    capture[capture_count].data := memory;
    capture[capture_count].class[0] := class_0;
    capture[capture_count].class[1] := class_1;
    capture_count := capture_count + 1;
    if class_0 = DE then de_left := de_left - 1; endif;
    if class_1 = DE then de_left := de_left - 1; endif;
    pop_op();
  endrule;
endruleset;

rule "start WRITE"
  !in_reset & !writing & op_count > 0 & op_fifo[0].kind = OP_WRITE
==>
begin
  writing := true;
  write_beat := 0;
  write_owner := op_fifo[0].owner;
  pop_op();
endrule;

rule "drive WRITE beat"
  !in_reset & writing
==>
var
  line : Buffer;
begin
  if isundefined(entry[write_owner].buffer) then
    error "WRITE burst from a released buffer line";
  endif;
  line := entry[write_owner].buffer;
  if !buffer_used[line] | buffer_owner[line] != write_owner then
    error "WRITE burst from a buffer line of another entry";
  endif;
  if writes_beat(write_owner, write_beat) then
    for cell := first_cell(write_beat) to last_cell(write_beat) do
      memory[cell] := buffer_data[line][cell];
    endfor;
  endif;
  if write_beat = 1 then
    writing := false;
    report[report_count] := write_owner;
    report_count := report_count + 1;
    undefine write_beat;
    undefine write_owner;
  else
    write_beat := 1;
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- Driven report, releases the write-buffer line
-- ----------------------------------------------------------------------------

rule "burst driven"
  report_count > 0
==>
var
  owner : Request;
begin
  owner := report[0];
  pop_report();
  if unreported_count = 0 | unreported[0] != owner then
    error "driven report out of issue order";
  endif;
  pop_unreported();
  if entry[owner].phase != WRITING then
    error "driven report the entry does not expect";
  endif;
  if FAULT != 7 then
    release_buffer(owner);
  endif;
  retire(owner);
endrule;

-- ----------------------------------------------------------------------------
-- Decoder, one beat per step
-- ----------------------------------------------------------------------------

rule "decode beat"
  !in_reset & capture_count > 0
==>
var
  owner : Request;
  beat  : Beat;
  class : Class;
  data  : Line;
  line  : Buffer;
begin
  owner := capture[0].owner;
  data := capture[0].data;
  alias e : entry[owner] do
    if e.phase != READING & e.phase != RETRYING then
      error "read data the entry does not expect";
    endif;
    beat := e.decoded;
    class := capture[0].class[beat];
    if class = DE then
      for cell := first_cell(beat) to last_cell(beat) do data[cell] := SUSPECT; endfor;
      e.saw_de := true;
    elsif class = CE then
      e.saw_ce := true;
    endif;

    if owner = RD then
      if e.sent = beat & (e.phase = RETRYING | !e.saw_de) then
        deliver_beat(beat, data, class = DE ? SLVERR : OKAY);
        e.sent := e.sent + 1;
      endif;
    elsif owner = PW then
      if beat = 1 then
        buffer_data[e.buffer][1] := data[1];
      endif;
    elsif owner = SC then
      for cell := first_cell(beat) to last_cell(beat) do
        buffer_data[e.buffer][cell] := data[cell];
      endfor;
    endif;

    if beat = 0 then
      e.decoded := 1;
    else
      pop_capture();
      if owner = RD then
        if e.phase = READING & e.saw_de then
          e.phase := RETRY_DUE;
          if FAULT = 4 then
            e.done := true;
          endif;
        elsif FAULT = 1 & e.saw_de then
          retire_not_done(owner);
        else
          retire(owner);
        endif;
      elsif e.saw_de & FAULT != 6 then
        if owner = PW then
          b_ready[owner] := true;
          b_resp[owner] := SLVERR;
        endif;
        release_buffer(owner);
        retire(owner);
      elsif owner = SC & !e.saw_ce & !e.saw_de then
        release_buffer(owner);
        retire(owner);
      else
        if owner = PW then
          b_ready[owner] := true;
          b_resp[owner] := OKAY;
        endif;
        e.phase := WRITE_DUE;
      endif;
    endif;
  endalias;
endrule;

-- ----------------------------------------------------------------------------
-- B channel, one in-order queue for the write ID
-- ----------------------------------------------------------------------------

ruleset request : Request do
  rule "send B"
    is_write(request) & master[request].sent & !master[request].finished
    & b_ready[request]
    & (FAULT = 5 | forall other : Request do
         (is_write(other) & other != request & entry[other].phase != IDLE
          & entry[other].order < entry[request].order) -> master[other].finished
       endforall)
  ==>
  begin
    deliver_b(request);
    b_ready[request] := false;
    undefine b_resp[request];
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- rst_mem_n
-- ----------------------------------------------------------------------------

rule "rst_mem_n asserted"
  !reset_used
==>
begin
  reset_used := true;
  in_reset := true;
  undefine op_fifo;
  op_count := 0;
  undefine capture;
  capture_count := 0;
  undefine report;
  report_count := 0;
  writing := false;
  undefine write_beat;
  undefine write_owner;

  for request : Request do
    if request = RD & master[RD].sent & !master[RD].finished then
      while master[RD].beats < 2 do
        deliver_beat(master[RD].beats, memory, SLVERR);
      endwhile;
      if FAULT = 2 then
        retire_not_done(RD);
      else
        retire(RD);
      endif;
    elsif entry[request].phase = READING then
      entry[request].phase := WAITING;
      clear_decode(request);
    endif;
  endfor;

  if FAULT = 8 then
    while unreported_count > 0 do
      if entry[unreported[0]].phase = WRITING then
        release_buffer(unreported[0]);
        retire(unreported[0]);
      endif;
      pop_unreported();
    endwhile;
  endif;
  for slot : Slot do
    if slot < unreported_count then
      push_op(OP_WRITE, unreported[slot]);
    endif;
  endfor;
endrule;

rule "warm initialization done"
  in_reset
==>
begin
  in_reset := false;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

rule "idle"
  quiescent()
==>
begin
endrule;

invariant "memory never holds suspect data"
  forall cell : Cell do memory[cell] != SUSPECT endforall;

invariant "a cancelled partial write never reaches memory"
  (master[PW].finished & master[PW].response = SLVERR) -> memory[2] != PARTIAL;

invariant "memory holds every acknowledged write at the end"
  quiescent() -> memory_holds(master[WR].response = OKAY, master[PW].response = OKAY);

cover "read returns the partial write"
  master[RD].finished & master[RD].beat_resp[1] = OKAY & master[RD].data[2] = PARTIAL;

cover "retry ends in UE with a write waiting"
  entry[RD].phase = FINISHED & master[RD].beat_resp[1] = SLVERR & !reset_used
  & entry[WR].phase = WAITING;

cover "scrub write-back in flight"
  entry[SC].phase = WRITING;

cover "cancelled partial write"
  master[PW].finished & master[PW].response = SLVERR;

cover "write replayed after rst_mem_n"
  in_reset & op_count > 0;

cover "write waits for a buffer line"
  buffer_used[0] & buffer_used[1] & !master[WR].sent & entry[SC].phase != IDLE;

liveness "every request completes"
  quiescent();
