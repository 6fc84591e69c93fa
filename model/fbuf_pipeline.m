-- ============================================================================
-- fbuf_pipeline.m   Fill and scoreboard pipeline, cycle by cycle
-- ============================================================================

-- FLAW selects a broken variant for the expected-failure runs (0 is the plan):
--   1 a shrink frees its lines in its acceptance cycle
--   2 a read takes its slot from the read base when it leaves for the banks
--   3 the head steps over one incomplete line ahead of a completed one
--   4 a fill does not stall the read of its lane
--   5 the head passes the last line of a run only with a completed line after it

const
  LANES  : 2;
  LINES  : 4;
  TAGS   : 4;
  EDGES  : 1;
  SKID   : 2;
  ERRORS : 0;
  FLAW   : 0;

  NO_READ : LINES * EDGES + 1;

type
  lane_t    : 0..LANES-1;
  slot_t    : 0..LINES-1;
  pointer_t : 0..2*LINES-1;
  count_t   : 0..LINES;
  tag_t     : scalarset(TAGS);
  edge_t    : 0..EDGES-1;
  offset_t  : 0..LINES*EDGES;
  input_t   : 0..NO_READ;
  flight_t  : 0..SKID+1;

  owner_state_t : enum { FREE, ALLOCATED, COMPLETE };
  tag_state_t   : enum { IDLE, OUTSTANDING };

  -- Identity of a line is its alloc pointer, wrap bit included
  word_t : record
    line   : pointer_t;
    failed : boolean;
  end;

  owner_t : record
    state  : owner_state_t;
    line   : pointer_t;
    failed : boolean;
  end;

  expect_t : record
    hit    : boolean;
    line   : pointer_t;
    edge   : edge_t;
    failed : boolean;
  end;

  read_t : record
    slot   : slot_t;
    edge   : edge_t;
    hit    : boolean;
    offset : offset_t;
    expect : expect_t;
  end;

  request_t : record
    valid  : boolean;
    offset : offset_t;
  end;

  shrink_t : record
    valid : boolean;
    lines : count_t;
  end;

  fill_t : record
    valid  : boolean;
    lane   : lane_t;
    slot   : slot_t;
    line   : pointer_t;
    failed : boolean;
  end;

  tag_entry_t : record
    state : tag_state_t;
    lane  : lane_t;
    slot  : slot_t;
  end;

  memory_t : record
    valid : boolean;
    line  : pointer_t;
  end;

  lane_state_t : record
    alloc         : pointer_t;
    head          : pointer_t;
    base          : pointer_t;
    release       : pointer_t;
    visible       : count_t;
    done          : array [slot_t] of boolean;
    bank          : array [slot_t] of word_t;
    owner         : array [slot_t] of owner_t;
    rd_ready      : boolean;
    request       : request_t;
    shrink        : shrink_t;
    skid          : array [0..SKID-1] of read_t;
    skid_count    : 0..SKID;
    release_lines : count_t;
    release_wait  : 0..SKID;
    in_flight     : flight_t;
  end;

var
  lane        : array [lane_t] of lane_state_t;
  tags        : array [tag_t] of tag_entry_t;
  memory      : array [tag_t] of memory_t;
  lookup      : fill_t;
  fill        : fill_t;
  priority    : lane_t;
  errors_left : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function step(p : pointer_t; n : count_t) : pointer_t;
begin
  return (p + n) % (2 * LINES);
end;

function distance(older : pointer_t; newer : pointer_t) : count_t;
begin
  return (newer + 2 * LINES - older) % (2 * LINES);
end;

function free_lines(l : lane_t) : count_t;
begin
  return LINES - distance(lane[l].release, lane[l].alloc);
end;

function head_advance(old : lane_state_t) : count_t;
var n    : count_t;
    room : count_t;
begin
  room := distance(old.head, old.alloc);
  n := 0;
  while n < 4 & n < room & old.done[(old.head + n) % LINES] do
    n := n + 1;
  end;

  if FLAW = 3 & n + 1 < room
     & !old.done[(old.head + n) % LINES] & old.done[(old.head + n + 1) % LINES] then
    n := n + 2;
  end;
  if FLAW = 5 & n > 0 then
    if n = room then
      n := n - 1;
    elsif !old.done[(old.head + n) % LINES] then
      n := n - 1;
    end;
  end;
  return n;
end;

function work_done() : boolean;
begin
  return !lookup.valid & !fill.valid
       & forall t : tag_t do tags[t].state = IDLE end
       & forall l : lane_t do
           lane[l].head = lane[l].alloc
           & lane[l].release = lane[l].base
           & !lane[l].request.valid & !lane[l].shrink.valid
           & lane[l].skid_count = 0
         end;
end;

function quiet() : boolean;
begin
  return !lookup.valid & !fill.valid
       & !(exists t : tag_t do tags[t].state = IDLE end
           & exists l : lane_t do free_lines(l) > 0 end)
       & forall l : lane_t do
           head_advance(lane[l]) = 0
           & !lane[l].request.valid & !lane[l].shrink.valid
           & lane[l].skid_count = 0 & lane[l].release_lines = 0
         end;
end;

-- ----------------------------------------------------------------------------
-- Splitter: one line request a cycle, lanes in round-robin order
-- ----------------------------------------------------------------------------

procedure allocate();
var l     : lane_t;
    t     : tag_t;
    s     : slot_t;
    found : boolean;
begin
  -- Free tags hold no fields, so any one of them is as good as another
  found := false;
  for i : tag_t do
    if !found & tags[i].state = IDLE then
      t := i;
      found := true;
    end;
  end;
  if !found then return; end;

  l := priority;
  if free_lines(l) = 0 then
    l := (l + 1) % LANES;
    if free_lines(l) = 0 then return; end;
  end;

  s := lane[l].alloc % LINES;
  if lane[l].owner[s].state != FREE then error "slot allocated twice"; end;
  if memory[t].valid then error "tag allocated twice"; end;

  lane[l].owner[s].state := ALLOCATED;
  lane[l].owner[s].line := lane[l].alloc;
  tags[t].state := OUTSTANDING;
  tags[t].lane := l;
  tags[t].slot := s;
  memory[t].valid := true;
  memory[t].line := lane[l].alloc;
  lane[l].alloc := step(lane[l].alloc, 1);
  priority := (l + 1) % LANES;
end;

-- ----------------------------------------------------------------------------
-- Fill path: beat lookup and line register
-- ----------------------------------------------------------------------------

procedure fill_path(beat_valid : boolean; beat : tag_t; bad : boolean);
begin
  fill := lookup;

  -- The R register and the tag read are one stage here, and the tag is free
  -- from the next cycle.
  undefine lookup;
  lookup.valid := false;
  if beat_valid then
    if tags[beat].state != OUTSTANDING then error "beat for a tag not outstanding"; end;
    lookup.valid := true;
    lookup.lane := tags[beat].lane;
    lookup.slot := tags[beat].slot;
    lookup.line := memory[beat].line;
    lookup.failed := bad;
    undefine tags[beat];
    tags[beat].state := IDLE;
    undefine memory[beat];
    memory[beat].valid := false;
    if bad then errors_left := 0; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane: banks, scoreboard, read pipeline, shrink and release
-- ----------------------------------------------------------------------------

function pending_read(read : read_t; s : slot_t) : boolean;
begin
  return read.hit & read.slot = s;
end;

procedure lane_cycle(l : lane_t; old : lane_state_t; line : fill_t;
                     offset : 0..NO_READ; shrink_lines : count_t);
var filling  : boolean;
    s        : slot_t;
    advance  : count_t;
    shrunk   : count_t;
    accepted : boolean;
    read     : read_t;
    issue    : boolean;
    first    : read_t;
    queue    : array [0..SKID] of read_t;
    queued   : 0..SKID+1;
    ok       : boolean;
    lines    : count_t;
    waiting  : 0..SKID;
begin
  -- Head advance over completed lines
  advance := head_advance(old);
  for i := 0 to LINES - 1 do
    if i < advance then
      lane[l].done[(old.head + i) % LINES] := false;
    end;
  end;
  lane[l].head := step(old.head, advance);

  -- Bank write and bitmap set
  filling := line.valid & line.lane = l;
  if filling then
    s := line.slot;
    if old.owner[s].state != ALLOCATED then error "slot filled while not allocated"; end;
    if old.owner[s].line != line.line then error "fill data is not the line allocated to the slot"; end;
    for i := 0 to SKID - 1 do
      if i < old.skid_count & pending_read(old.skid[i], s) then
        error "slot refilled under a pending read";
      end;
    end;
    -- Lane 1 takes no reads, so its banks are not kept
    if l = 0 then
      lane[l].bank[s].line := line.line;
      lane[l].bank[s].failed := line.failed;
    end;
    lane[l].owner[s].state := COMPLETE;
    lane[l].owner[s].failed := line.failed;
    lane[l].done[s] := true;
  end;

  -- Shrink accepted in the cycle after its port transfer
  shrunk := 0;
  if old.shrink.valid then
    shrunk := old.shrink.lines;
    if shrunk > old.visible then shrunk := old.visible; end;
  end;
  lane[l].base := step(old.base, shrunk);

  -- Read accepted: slot and window check fixed here
  accepted := old.request.valid;
  undefine read;
  if accepted then
    read.edge := old.request.offset % EDGES;
    read.hit := old.request.offset / EDGES < old.visible;
    read.slot := (old.base + old.request.offset / EDGES) % LINES;
    if FLAW = 2 then read.offset := old.request.offset; end;
    read.expect.hit := read.hit;
    read.expect.edge := read.edge;
    read.expect.line := step(old.base, old.request.offset / EDGES);
    read.expect.failed := false;
    if read.hit then
      if old.owner[read.slot].state != COMPLETE
         | old.owner[read.slot].line != read.expect.line then
        error "read accepted for a line not in the window";
      end;
      read.expect.failed := old.owner[read.slot].failed;
    end;
  end;

  -- Reads wait in order, oldest first
  undefine queue;
  queued := old.skid_count;
  for i := 0 to SKID - 1 do
    if i < old.skid_count then queue[i] := old.skid[i]; end;
  end;
  if accepted then
    queue[queued] := read;
    queued := queued + 1;
  end;

  -- A fill takes all four banks for its cycle
  issue := queued > 0 & (!filling | FLAW = 4);
  if issue then
    if filling then error "bank read and written in one cycle"; end;
    first := queue[0];
    if FLAW = 2 then
      first.slot := (old.base + first.offset / EDGES) % LINES;
    end;
    -- Bank read, compared with the edge fixed at acceptance
    if first.hit & isundefined(old.bank[first.slot].line) then
      ok := false;
    elsif first.hit & !old.bank[first.slot].failed then
      ok := first.expect.hit & !first.expect.failed
          & old.bank[first.slot].line = first.expect.line;
    else
      ok := !(first.expect.hit & !first.expect.failed);
    end;
    if !ok then error "read result differs from the edge fixed at acceptance"; end;
    if lane[l].in_flight = 0 then error "read data without a read"; end;
    lane[l].in_flight := lane[l].in_flight - 1;
    for i := 0 to SKID - 1 do
      if i + 1 < queued then queue[i] := queue[i + 1]; end;
    end;
    queued := queued - 1;
  end;

  if queued > SKID then error "accepted read lost"; end;
  undefine lane[l].skid;
  for i := 0 to SKID - 1 do
    if i < queued then lane[l].skid[i] := queue[i]; end;
  end;
  lane[l].skid_count := queued;

  -- Ready falls when a read taken now could not be held
  lane[l].rd_ready := queued + (old.rd_ready ? 1 : 0) <= 1;

  -- Release after every read accepted before the shrink has left the skid buffer
  lines := old.release_lines;
  waiting := old.release_wait;
  if issue & waiting > 0 then waiting := waiting - 1; end;
  if shrunk > 0 then
    lines := lines + shrunk;
    waiting := queued;
  end;
  if FLAW = 1 then waiting := 0; end;
  if lines > 0 & waiting = 0 then
    for i := 1 to LINES do
      if i <= lines then
        s := lane[l].release % LINES;
        if lane[l].owner[s].state != COMPLETE then error "line released while not complete"; end;
        for k := 0 to SKID - 1 do
          if k < queued & pending_read(queue[k], s) then
            error "line released under a pending read";
          end;
        end;
        lane[l].owner[s].state := FREE;
        undefine lane[l].bank[s];
        undefine lane[l].owner[s].line;
        undefine lane[l].owner[s].failed;
        lane[l].release := step(lane[l].release, 1);
      end;
    end;
    lines := 0;
  end;
  lane[l].release_lines := lines;
  lane[l].release_wait := (lines > 0) ? waiting : 0;

  -- Port registers
  undefine lane[l].request;
  lane[l].request.valid := false;
  if offset != NO_READ then
    lane[l].request.valid := true;
    lane[l].request.offset := offset;
    lane[l].in_flight := lane[l].in_flight + 1;
  end;
  undefine lane[l].shrink;
  lane[l].shrink.valid := false;
  if shrink_lines > 0 then
    lane[l].shrink.valid := true;
    lane[l].shrink.lines := shrink_lines;
  end;

  lane[l].visible := distance(lane[l].base, lane[l].head);
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure clock(beat_valid : boolean; beat : tag_t; bad : boolean;
                offset : 0..NO_READ; shrink0 : count_t);
var old  : array [lane_t] of lane_state_t;
    line : fill_t;
begin
  old := lane;
  line := fill;

  allocate();
  fill_path(beat_valid, beat, bad);
  lane_cycle(0, old[0], line, offset, shrink0);
  lane_cycle(1, old[1], line, NO_READ, 0);
end;

-- Reads ask for the oldest or the newest line of a full ring
function read_offset(choice : 0..2) : input_t;
begin
  switch choice
    case 0: return 0;
    case 1: return (LINES - 1) * EDGES;
    else    return NO_READ;
  end;
end;

-- Lane 1 takes no reads or shrinks, so it fills its ring once. It competes
-- for tags and the fill path until then, and lane 0 runs on alone after.
ruleset beat : tag_t; bad : boolean; choice : 0..2; shrink0 : 0..1 do
  rule "clock with R beat"
    memory[beat].valid & (!bad | errors_left > 0) & (choice = 2 | lane[0].rd_ready)
  ==>
  begin
    clock(true, beat, bad, read_offset(choice), shrink0);
  end;
end;

ruleset choice : 0..2; shrink0 : 0..1 do
  rule "clock"
    choice = 2 | lane[0].rd_ready
  ==>
  var beat : tag_t;
  begin
    undefine beat;
    clock(false, beat, false, read_offset(choice), shrink0);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine lane;
  undefine tags;
  undefine memory;
  undefine lookup;
  undefine fill;

  for l : lane_t do
    lane[l].alloc := 0;
    lane[l].head := 0;
    lane[l].base := 0;
    lane[l].release := 0;
    lane[l].visible := 0;
    for s : slot_t do
      lane[l].done[s] := false;
      lane[l].owner[s].state := FREE;
    end;
    lane[l].rd_ready := true;
    lane[l].request.valid := false;
    lane[l].shrink.valid := false;
    lane[l].skid_count := 0;
    lane[l].release_lines := 0;
    lane[l].release_wait := 0;
    lane[l].in_flight := 0;
  end;

  for t : tag_t do
    tags[t].state := IDLE;
    memory[t].valid := false;
  end;
  lookup.valid := false;
  fill.valid := false;
  priority := 0;
  errors_left := ERRORS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one tag a slot"
  forall t : tag_t do
    tags[t].state = OUTSTANDING ->
      forall u : tag_t do
        (u != t & tags[u].state = OUTSTANDING) ->
          (tags[u].lane != tags[t].lane | tags[u].slot != tags[t].slot)
      end
  end;

invariant "visible line not complete"
  forall l : lane_t do
    forall i : 0..LINES-1 do
      i < distance(lane[l].release, lane[l].head) ->
        lane[l].owner[(lane[l].release + i) % LINES].state = COMPLETE
    end
  end;

invariant "read base outside release to head"
  forall l : lane_t do
    distance(lane[l].release, lane[l].base) <= distance(lane[l].release, lane[l].head)
    & distance(lane[l].release, lane[l].head) <= distance(lane[l].release, lane[l].alloc)
  end;

invariant "one result per accepted read"
  forall l : lane_t do
    lane[l].in_flight = (lane[l].request.valid ? 1 : 0) + lane[l].skid_count
  end;

-- Cycles without inputs only move pointers forward and empty registers, so
-- they always end in a quiet state. Work that is still outstanding there, with
-- no beat left to return, can never complete.
invariant "outstanding work can complete"
  quiet() & forall t : tag_t do !memory[t].valid end -> work_done();
