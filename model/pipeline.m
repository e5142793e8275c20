-- ----------------------------------------------------------------------------
-- pipeline.m
-- Command queue pipeline, one clk_core cycle per step
-- ----------------------------------------------------------------------------

-- FAULT 0 is the design. Each other value removes one rule, and model.mk
-- expects the checker to report an error for it.
--   1  accept compare does not mask entries freed in the same cycle
--   2  read done only when decoded with no DE
--   3  no AGE_CAP, a row hit always passes older misses
--   4  scrub done when its READ issues
--   5  full-write entry and its buffer line freed when its WRITE issues
--   6  AW accepted while the B queue is full

const
  FAULT      : 0;
  SLOTS      : 3;
  REQUESTS   : 4;
  AGE_CAP    : 1;
  FIFO_DEPTH : 2;
  DE_BUDGET  : 2;
  SUSPECT    : REQUESTS + 1;

type
  Slot        : 0..SLOTS - 1;
  Serial      : 1..REQUESTS;
  SerialCount : 1..REQUESTS + 1;
  Kind        : enum { RD, WR, PW, SC };
  LineIndex   : 0..1;
  Version     : 0..SUSPECT;
  Cell        : 0..2;
  Beat        : 0..1;
  BeatCount   : 0..2;
  Data        : array [Cell] of Version;
  Class       : enum { NONE, CE, DE };
  Response    : enum { OKAY, SLVERR };
  Phase       : enum { FILLING, WAITING, READING, RETRY_DUE, RETRYING, WRITE_DUE, WRITING };
  OpKind      : enum { OP_READ, OP_WRITE };
  OpSlot      : 0..FIFO_DEPTH - 1;
  OpFill      : 0..FIFO_DEPTH;
  Fill        : 0..SLOTS;
  Passes      : 0..REQUESTS;
  Choice      : 0..5;

  Entry : record
    valid   : boolean;
    kind    : Kind;
    line    : LineIndex;
    serial  : Serial;
    phase   : Phase;
    follows : array [Slot] of boolean;
    done    : boolean;
    passed  : Passes;
    buffer  : Data;
    decoded : Beat;
    saw_ce  : boolean;
    saw_de  : boolean;
    sent    : BeatCount;
    b_index : Slot;
  end;

  Operation : record
    kind   : OpKind;
    slot   : Slot;
    serial : Serial;
    line   : LineIndex;
  end;

  ReadData : record
    slot   : Slot;
    serial : Serial;
    data   : Data;
  end;

  Report : record
    slot   : Slot;
    serial : Serial;
  end;

  BElement : record
    serial : Serial;
    ready  : boolean;
    resp   : Response;
  end;

  -- what the master and scrubber see, by acceptance order
  Ghost : record
    kind      : Kind;
    line      : LineIndex;
    finished  : boolean;
    response  : Response;
    acked     : array [Serial] of boolean;
    data      : Data;
    beat_resp : array [Beat] of Response;
    beats     : BeatCount;
    bypassed  : Passes;
  end;

var
  entry         : array [Slot] of Entry;
  open_row      : LineIndex;
  row_open      : boolean;

  op_fifo       : array [OpSlot] of Operation;
  op_count      : OpFill;
  capture       : array [Slot] of ReadData;
  capture_count : Fill;
  report        : array [Slot] of Report;
  report_count  : Fill;

  b_queue       : array [Slot] of BElement;
  b_head        : Slot;
  b_count       : Fill;

  memory        : array [LineIndex] of Data;
  de_left       : 0..DE_BUDGET;

  ghost         : array [Serial] of Ghost;
  next_serial   : SerialCount;

-- ----------------------------------------------------------------------------
-- Rules of section 7
-- ----------------------------------------------------------------------------

function is_write(kind : Kind) : boolean;
begin
  return kind = WR | kind = PW;
end;

function must_follow(younger : Kind; older : Kind) : boolean;
begin
  if older = WR | older = PW | older = SC then
    return true;
  endif;
  return older = RD & is_write(younger);
end;

function first_cell(beat : Beat) : Cell;
begin
  if beat = 0 then return 0; else return 1; endif;
end;

function last_cell(beat : Beat) : Cell;
begin
  if beat = 0 then return 0; else return 2; endif;
end;

function writes_beat(kind : Kind; beat : Beat) : boolean;
begin
  return kind != PW | beat = 1;
end;

-- ----------------------------------------------------------------------------
-- Data check
-- ----------------------------------------------------------------------------

function bit(mask : 0..15; serial : Serial) : boolean;
var
  value : 0..15;
begin
  value := mask;
  for index : Serial do
    if index < serial then value := value / 2; endif;
  endfor;
  return value % 2 = 1;
end;

-- the line after the chosen writes, applied in acceptance order
function image(line : LineIndex; mask : 0..15) : Data;
var
  result : Data;
begin
  for cell : Cell do result[cell] := 0; endfor;
  for serial : Serial do
    if bit(mask, serial) then
      if ghost[serial].kind = WR then
        for cell : Cell do result[cell] := serial; endfor;
      else
        result[2] := serial;
      endif;
    endif;
  endfor;
  return result;
end;

-- Every write acknowledged with OKAY before the read was accepted, plus any
-- writes accepted since or outstanding then.
function read_is_legal(reader : Serial) : boolean;
var
  candidate : Data;
  allowed   : boolean;
  matches   : boolean;
begin
  for mask : 0..15 do
    allowed := true;
    for serial : Serial do
      if bit(mask, serial) then
        if serial >= next_serial then
          allowed := false;
        elsif !is_write(ghost[serial].kind) | ghost[serial].line != ghost[reader].line then
          allowed := false;
        endif;
      elsif serial < next_serial & serial != reader then
        if ghost[reader].acked[serial] & ghost[serial].line = ghost[reader].line then
          allowed := false;
        endif;
      endif;
    endfor;
    if allowed then
      candidate := image(ghost[reader].line, mask);
      matches := true;
      for beat : Beat do
        if ghost[reader].beat_resp[beat] = OKAY then
          for cell := first_cell(beat) to last_cell(beat) do
            if ghost[reader].data[cell] != candidate[cell] then matches := false; endif;
          endfor;
        endif;
      endfor;
      if matches then return true; endif;
    endif;
  endfor;
  return false;
end;

function acknowledged_mask(line : LineIndex) : 0..15;
var
  mask   : 0..15;
  weight : 1..8;
begin
  mask := 0;
  weight := 1;
  for serial : Serial do
    if serial < next_serial then
      if is_write(ghost[serial].kind) & ghost[serial].line = line
         & ghost[serial].finished & ghost[serial].response = OKAY then
        mask := mask + weight;
      endif;
    endif;
    if serial < REQUESTS then weight := weight * 2; endif;
  endfor;
  return mask;
end;

function memory_holds_acknowledged() : boolean;
var
  expected : Data;
begin
  for line : LineIndex do
    expected := image(line, acknowledged_mask(line));
    if memory[line] != expected then return false; endif;
  endfor;
  return true;
end;

function quiescent() : boolean;
begin
  return (forall slot : Slot do !entry[slot].valid endforall)
         & op_count = 0 & capture_count = 0 & report_count = 0 & b_count = 0;
end;

-- ----------------------------------------------------------------------------
-- Table helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(slot : Slot);
begin
  entry[slot].valid := false;
  undefine entry[slot].kind;
  undefine entry[slot].line;
  undefine entry[slot].serial;
  undefine entry[slot].phase;
  undefine entry[slot].follows;
  undefine entry[slot].done;
  undefine entry[slot].passed;
  undefine entry[slot].buffer;
  undefine entry[slot].decoded;
  undefine entry[slot].saw_ce;
  undefine entry[slot].saw_de;
  undefine entry[slot].sent;
  undefine entry[slot].b_index;
end;

procedure free_entry(slot : Slot);
begin
  if entry[slot].kind = SC then
    ghost[entry[slot].serial].finished := true;
  endif;
  undefine ghost[entry[slot].serial].bypassed;
  clear_entry(slot);
  for row : Slot do
    if entry[row].valid then entry[row].follows[slot] := false; endif;
  endfor;
end;

procedure set_b(slot : Slot; response : Response);
begin
  b_queue[entry[slot].b_index].ready := true;
  b_queue[entry[slot].b_index].resp := response;
  undefine entry[slot].b_index;
end;

procedure deliver_beat(reader : Serial; beat : Beat; data : Data; response : Response);
begin
  alias g : ghost[reader] do
    if g.finished | g.beats != beat then
      error "R beat the master does not expect";
    endif;
    g.beat_resp[beat] := response;
    if response = OKAY then
      for cell := first_cell(beat) to last_cell(beat) do
        assert data[cell] != SUSPECT "read returned suspect data with OKAY";
        g.data[cell] := data[cell];
      endfor;
    endif;
    g.beats := g.beats + 1;
    if g.beats = 2 then
      assert read_is_legal(reader) "read returned a line no write order allows";
      g.finished := true;
      undefine g.acked;
      undefine g.data;
      undefine g.beat_resp;
      undefine g.beats;
    endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure initialize();
begin
  for slot : Slot do
    clear_entry(slot);
  endfor;
  undefine open_row;
  row_open := false;
  undefine op_fifo;
  op_count := 0;
  undefine capture;
  capture_count := 0;
  undefine report;
  report_count := 0;
  undefine b_queue;
  b_head := 0;
  b_count := 0;
  for line : LineIndex do
    for cell : Cell do memory[line][cell] := 0; endfor;
  endfor;
  de_left := DE_BUDGET;
  undefine ghost;
  next_serial := 1;
end;

startstate
begin
  initialize();
end;

-- ----------------------------------------------------------------------------
-- One clk_core cycle
-- ----------------------------------------------------------------------------

-- choice 0 accepts nothing, 1 to 4 a read, full write, partial write or
-- scrub of line 0, and 5 a read of line 1, which sits in another row of the
-- same bank and only serves as a row miss or hit for the picker. wlast
-- completes the W beats of the oldest filling write. launch lets the
-- launcher, on its own clock, execute the oldest operation. decode_class is
-- the class of the beat decoded in this cycle, and bready is the master's.
-- CE differs from NONE only for a scrub, so other reads see NONE or DE.
-- Every stage reads the registered state (old) and writes the next one.

ruleset choice : Choice; wlast : boolean; launch : boolean;
        decode_class : Class; bready : boolean do
rule "cycle"
  (launch -> op_count > 0)
  & (bready -> b_count > 0)
  & (decode_class != NONE -> capture_count > 0)
  & (decode_class = CE -> entry[capture[0].slot].kind = SC)
  & (decode_class = DE -> de_left > 0)
  & (wlast -> exists slot : Slot do entry[slot].valid & entry[slot].phase = FILLING endexists)
  & ((choice = 2 | choice = 3) -> (b_count < SLOTS | FAULT = 6))
  & (choice = 0 | next_serial <= REQUESTS & exists slot : Slot do !entry[slot].valid endexists)
==>
var
  old          : array [Slot] of Entry;
  old_ops      : OpFill;
  old_capture  : Fill;
  old_reports  : Fill;
  old_b_ready  : boolean;
  freed        : array [Slot] of boolean;
  port_a_busy  : boolean;
  eligible     : array [Slot] of boolean;
  hit          : array [Slot] of boolean;
  pick         : Slot;
  picked       : boolean;
  oldest       : Slot;
  have_oldest  : boolean;
  owner        : Slot;
  beat         : Beat;
  class        : Class;
  data         : Data;
  operation    : Operation;
  kind         : Kind;
  line         : LineIndex;
  free_slot    : Slot;
  filler       : Slot;
  have_filler  : boolean;
  can_pass     : boolean;
  serial       : Serial;
begin
  old := entry;
  old_ops := op_count;
  old_capture := capture_count;
  old_reports := report_count;
  old_b_ready := bready;
  if old_b_ready then old_b_ready := b_queue[b_head].ready; endif;
  for slot : Slot do freed[slot] := false; endfor;
  port_a_busy := false;

  -- picker, from registered state
  picked := false;
  have_oldest := false;
  for slot : Slot do
    eligible[slot] := false;
    hit[slot] := false;
    if old[slot].valid then
      if old[slot].phase = WAITING | old[slot].phase = RETRY_DUE
         | old[slot].phase = WRITE_DUE then
        eligible[slot] := true;
        for other : Slot do
          if old[slot].follows[other] then
            if !old[other].valid then
              if FAULT != 1 then
                error "follow bit on a free slot";
              endif;
            elsif !old[other].done then
              eligible[slot] := false;
            endif;
          endif;
        endfor;
      endif;
      if eligible[slot] then
        hit[slot] := row_open;
        if row_open then hit[slot] := open_row = old[slot].line; endif;
        if !have_oldest then
          oldest := slot;
          have_oldest := true;
        elsif old[slot].serial < old[oldest].serial then
          oldest := slot;
        endif;
      endif;
    endif;
  endfor;

  if have_oldest & old_ops < FIFO_DEPTH then
    picked := true;
    pick := oldest;
    if !hit[oldest] then
      for slot : Slot do
        if eligible[slot] & hit[slot] then
          if !hit[pick] | old[slot].serial < old[pick].serial then
            pick := slot;
          endif;
        endif;
      endfor;
      if pick != oldest then
        can_pass := true;
        for slot : Slot do
          if eligible[slot] & !hit[slot] & old[slot].serial < old[pick].serial
             & old[slot].passed >= AGE_CAP & FAULT != 3 then
            can_pass := false;
          endif;
        endfor;
        if !can_pass then
          pick := oldest;
        endif;
      endif;
    endif;

    -- bypass count, kept apart from the picker's own counters
    for slot : Slot do
      if eligible[slot] & old[slot].serial < old[pick].serial then
        ghost[old[slot].serial].bypassed := ghost[old[slot].serial].bypassed + 1;
        assert ghost[old[slot].serial].bypassed <= AGE_CAP "entry passed more than AGE_CAP times";
        if !hit[slot] then
          entry[slot].passed := entry[slot].passed + 1;
        endif;
      endif;
    endfor;
  endif;

  -- launcher, on clk_mem
  if launch then
    operation := op_fifo[0];
    for slot : OpSlot do
      if slot < op_count - 1 then op_fifo[slot] := op_fifo[slot + 1]; endif;
    endfor;
    op_count := op_count - 1;
    undefine op_fifo[op_count];
    if operation.kind = OP_READ then
      capture[capture_count].slot := operation.slot;
      capture[capture_count].serial := operation.serial;
      capture[capture_count].data := memory[operation.line];
      capture_count := capture_count + 1;
    else
      if !entry[operation.slot].valid then
        error "WRITE burst from a freed entry's buffer line";
      endif;
      if entry[operation.slot].serial != operation.serial then
        error "WRITE burst from a buffer line of another entry";
      endif;
      for beat : Beat do
        if writes_beat(entry[operation.slot].kind, beat) then
          for cell := first_cell(beat) to last_cell(beat) do
            memory[operation.line][cell] := entry[operation.slot].buffer[cell];
          endfor;
        endif;
      endfor;
      report[report_count].slot := operation.slot;
      report[report_count].serial := operation.serial;
      report_count := report_count + 1;
    endif;
  endif;

  -- decoder, one beat of the oldest captured line
  if old_capture > 0 then
    owner := capture[0].slot;
    if !entry[owner].valid then
      error "read data for a free slot";
    endif;
    if entry[owner].serial != capture[0].serial then
      error "read data for another entry";
    endif;
    if entry[owner].phase != READING & entry[owner].phase != RETRYING then
      error "read data the entry does not expect";
    endif;
    alias e : entry[owner] do
      beat := e.decoded;
      class := decode_class;
      if class = DE then de_left := de_left - 1; endif;
      data := capture[0].data;
      if class = DE then
        for cell := first_cell(beat) to last_cell(beat) do data[cell] := SUSPECT; endfor;
        e.saw_de := true;
      elsif class = CE then
        e.saw_ce := true;
      endif;

      if e.kind = RD then
        if e.sent = beat & (e.phase = RETRYING | !e.saw_de) then
          deliver_beat(e.serial, beat, data, class = DE ? SLVERR : OKAY);
          e.sent := e.sent + 1;
        endif;
      elsif e.kind = PW then
        if beat = 1 then
          e.buffer[1] := data[1];
          port_a_busy := true;
        endif;
      else
        for cell := first_cell(beat) to last_cell(beat) do
          e.buffer[cell] := data[cell];
        endfor;
        port_a_busy := true;
      endif;

      if beat = 0 then
        e.decoded := 1;
      else
        for slot : Slot do
          if slot < capture_count - 1 then capture[slot] := capture[slot + 1]; endif;
        endfor;
        capture_count := capture_count - 1;
        undefine capture[capture_count];

        if e.kind = RD then
          if e.phase = READING & e.saw_de then
            e.phase := RETRY_DUE;
          elsif FAULT = 2 & e.saw_de then
            -- the entry stays, never done, as the plan's first table had it
            e.phase := RETRYING;
            e.decoded := 0;
            e.sent := 2;
          else
            freed[owner] := true;
          endif;
        elsif e.saw_de then
          if e.kind = PW then
            set_b(owner, SLVERR);
          endif;
          freed[owner] := true;
        elsif e.kind = SC & !e.saw_ce then
          freed[owner] := true;
        else
          if e.kind = PW then
            set_b(owner, OKAY);
          endif;
          e.phase := WRITE_DUE;
        endif;
        if !freed[owner] then
          e.decoded := 0;
          e.saw_ce := false;
          e.saw_de := false;
        endif;
      endif;
    endalias;
  endif;

  -- driven report, crossed from clk_mem
  if old_reports > 0 then
    owner := report[0].slot;
    if !entry[owner].valid then
      error "driven report for a free slot";
    endif;
    if entry[owner].serial != report[0].serial | entry[owner].phase != WRITING then
      error "driven report the entry does not expect";
    endif;
    for slot : Slot do
      if slot < report_count - 1 then report[slot] := report[slot + 1]; endif;
    endfor;
    report_count := report_count - 1;
    undefine report[report_count];
    freed[owner] := true;
  endif;

  -- issue the picked entry
  if picked then
    alias e : entry[pick] do
      e.passed := 0;
      ghost[e.serial].bypassed := 0;
      operation.slot := pick;
      operation.serial := e.serial;
      operation.line := e.line;
      if e.phase = WRITE_DUE | (e.kind = WR & e.phase = WAITING) then
        operation.kind := OP_WRITE;
        e.phase := WRITING;
        e.done := true;
      else
        operation.kind := OP_READ;
        if e.phase = RETRY_DUE then
          e.phase := RETRYING;
        else
          e.phase := READING;
        endif;
        if FAULT = 4 & e.kind = SC then
          e.done := true;
        endif;
      endif;
      op_fifo[op_count] := operation;
      op_count := op_count + 1;
      open_row := e.line;
      row_open := true;
    endalias;
  endif;

  -- W beats, in AW order
  if wlast & !port_a_busy then
    have_filler := false;
    for slot : Slot do
      if old[slot].valid then
        if old[slot].phase = FILLING then
          if !have_filler then
            filler := slot;
            have_filler := true;
          elsif old[slot].serial < old[filler].serial then
            filler := slot;
          endif;
        endif;
      endif;
    endfor;
    alias e : entry[filler] do
      if e.kind = WR then
        for cell : Cell do e.buffer[cell] := e.serial; endfor;
        set_b(filler, OKAY);
      else
        e.buffer[2] := e.serial;
      endif;
      e.phase := WAITING;
    endalias;
  endif;

  -- B, one in-order queue for the write ID
  if old_b_ready then
    serial := b_queue[b_head].serial;
    alias g : ghost[serial] do
      if g.finished then
        error "B the master does not expect";
      endif;
      for other : Serial do
        if other < serial then
          if is_write(ghost[other].kind) then
            assert ghost[other].finished "B of one ID out of AW order";
          endif;
        endif;
      endfor;
      g.response := b_queue[b_head].resp;
      g.finished := true;
    endalias;
    undefine b_queue[b_head];
    b_head := (b_head + 1) % SLOTS;
    b_count := b_count - 1;
    if b_count = 0 then b_head := 0; endif;
  endif;

  -- full write freed at issue, only under FAULT 5
  if FAULT = 5 & picked then
    if entry[pick].kind = WR & entry[pick].phase = WRITING then
      freed[pick] := true;
    endif;
  endif;

  -- retire
  for slot : Slot do
    if freed[slot] then free_entry(slot); endif;
  endfor;

  -- accept, compared with the registered table
  if choice != 0 then
    line := 0;
    if choice = 1 then
      kind := RD;
    elsif choice = 2 then
      kind := WR;
    elsif choice = 3 then
      kind := PW;
    elsif choice = 4 then
      kind := SC;
    else
      kind := RD;
      line := 1;
    endif;
    free_slot := 0;
    for slot : Slot do
      if !old[SLOTS - 1 - slot].valid then free_slot := SLOTS - 1 - slot; endif;
    endfor;
    serial := next_serial;
    next_serial := next_serial + 1;

    alias e : entry[free_slot] do
      e.valid := true;
      e.kind := kind;
      e.line := line;
      e.serial := serial;
      e.done := false;
      e.passed := 0;
      e.decoded := 0;
      e.saw_ce := false;
      e.saw_de := false;
      -- Mask entries that free in this cycle. Their column clear misses the
      -- new row, and the next request placed in that slot would be followed.
      for slot : Slot do
        e.follows[slot] := false;
        if old[slot].valid & slot != free_slot then
          if old[slot].line = line & must_follow(kind, old[slot].kind)
             & (FAULT = 1 | !freed[slot]) then
            e.follows[slot] := true;
          endif;
        endif;
      endfor;
      if kind = RD | kind = SC then
        e.phase := WAITING;
      else
        e.phase := FILLING;
      endif;
      if kind = RD then
        e.sent := 0;
      endif;
      if is_write(kind) then
        assert b_count < SLOTS "B queue overflow";
        e.b_index := (b_head + b_count) % SLOTS;
        b_queue[e.b_index].serial := serial;
        b_queue[e.b_index].ready := false;
        b_count := b_count + 1;
      endif;
    endalias;

    alias g : ghost[serial] do
      g.kind := kind;
      g.line := line;
      g.finished := false;
      g.bypassed := 0;
      if kind = RD then
        g.beats := 0;
        for other : Serial do
          g.acked[other] := false;
          if other < serial then
            if is_write(ghost[other].kind) & ghost[other].finished then
              g.acked[other] := ghost[other].response = OKAY;
            endif;
          endif;
        endfor;
      endif;
    endalias;
  endif;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "memory never holds suspect data"
  forall line : LineIndex do forall cell : Cell do
    memory[line][cell] != SUSPECT
  endforall endforall;

invariant "memory holds every acknowledged write when idle"
  quiescent() -> memory_holds_acknowledged();

cover "row hit passes an older miss"
  exists slot : Slot do entry[slot].valid & entry[slot].passed > 0 endexists;

cover "write waits behind a retrying read"
  exists reader : Slot do exists writer : Slot do
    entry[reader].valid & entry[writer].valid & entry[reader].phase = RETRYING
    & entry[writer].follows[reader]
  endexists endexists;

cover "scrub write-back issued"
  exists slot : Slot do
    entry[slot].valid & entry[slot].kind = SC & entry[slot].phase = WRITING
  endexists;

cover "partial write merged and issued"
  exists slot : Slot do
    entry[slot].valid & entry[slot].kind = PW & entry[slot].phase = WRITING
  endexists;

cover "B waits behind an older B"
  b_count > 1 & !b_queue[b_head].ready
  & b_queue[(b_head + 1) % SLOTS].ready;

-- A run that has used every request starts again, so that a state in
-- which no cycle changes anything is a deadlock.
rule "restart"
  quiescent() & next_serial > REQUESTS
==>
begin
  initialize();
end;
