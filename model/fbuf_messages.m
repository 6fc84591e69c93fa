-- ============================================================================
-- fbuf_messages.m   Reorder path messages between units
-- ============================================================================

-- FLAW selects a broken variant for the expected-failure runs (0 is the plan):
--   1 lines are freed when the shrink is accepted
--   2 the lane clock gate ignores a pending splitter context
--   3 clearing a lane enable stops its active context
--   4 a tag is reusable once its beat is in the R register
--   5 the head steps over a line that is not complete
--   6 end-of-list is set on the last slot of every line
--   7 the list queue pops its newest entry
--   8 an error response does not complete its line
--   9 the fill path looks up the outstanding bit after the R register

const
  LANES     : 2;
  LINES     : 4;
  TAGS      : 4;
  EDGES     : 2;
  LISTS     : 3;
  QUEUE     : 2;
  PORT_FIFO : 2;
  THRESHOLD : 1;
  FLAW      : 0;

type
  lane_t    : 0..LANES-1;
  slot_t    : 0..LINES-1;
  pointer_t : 0..2*LINES-1;
  count_t   : 0..LINES;
  tag_t     : scalarset(TAGS);
  list_t    : 0..LISTS-1;
  line_t    : 0..2;
  edge_t    : 0..EDGES-1;
  index_t   : 0..7;
  offset_t  : 0..LINES*EDGES;

  slot_state_t : enum { FREE, ALLOCATED, FILLED, VISIBLE };
  tag_state_t  : enum { IDLE, OUTSTANDING };
  list_state_t : enum { WAITING, ASSIGNED, POPPED, DONE };
  request_t    : enum { READ, SHRINK };

  line_data_t : record
    list  : list_t;
    line  : line_t;
    failed : boolean;
  end;

  edge_record_t : record
    null  : boolean;
    list  : list_t;
    index : index_t;
    eol   : boolean;
  end;

  tag_entry_t : record
    state : tag_state_t;
    lane  : lane_t;
    slot  : slot_t;
    list  : list_t;
    line  : line_t;
  end;

  memory_request_t : record
    valid : boolean;
    list  : list_t;
    line  : line_t;
  end;

  beat_t : record
    valid : boolean;
    tag         : tag_t;
    stray       : boolean;
    outstanding : boolean;
    failed      : boolean;
    list  : list_t;
    line  : line_t;
  end;

  fill_t : record
    slot  : slot_t;
    list  : list_t;
    line  : line_t;
    failed : boolean;
  end;

  port_request_t : record
    kind   : request_t;
    offset : offset_t;
    lines  : count_t;
  end;

  pending_read_t : record
    slot : slot_t;
    edge : edge_t;
    hit  : boolean;
  end;

  context_t : record
    active : boolean;
    list   : list_t;
    line   : line_t;
  end;

  lane_state_t : record
    enabled        : boolean;
    alloc          : pointer_t;
    head           : pointer_t;
    base           : pointer_t;
    release        : pointer_t;
    slots          : array [slot_t] of slot_state_t;
    bank           : array [slot_t] of line_data_t;
    queue          : array [0..QUEUE-1] of list_t;
    queue_count    : 0..QUEUE;
    requests       : array [0..PORT_FIFO-1] of port_request_t;
    request_count  : 0..PORT_FIFO;
    pipe           : array [0..1] of pending_read_t;
    pipe_count     : 0..2;
    responses      : array [0..1] of edge_record_t;
    response_count : 0..2;
    release_lines  : count_t;
    release_wait   : 0..2;
  end;

  consumer_t : record
    active  : boolean;
    list    : list_t;
    index   : index_t;
    offset  : offset_t;
    waiting : boolean;
    expect  : index_t;
  end;

var
  lane        : array [lane_t] of lane_state_t;
  consumer    : array [lane_t] of consumer_t;
  context     : array [lane_t] of context_t;
  credit      : array [lane_t] of count_t;
  tags        : array [tag_t] of tag_entry_t;
  memory      : array [tag_t] of memory_request_t;
  rbeat       : beat_t;
  next_list   : 0..LISTS;
  last_lane   : lane_t;
  list_state  : array [list_t] of list_state_t;
  list_lane   : array [list_t] of lane_t;
  line_error  : array [list_t] of array [line_t] of boolean;
  errors_left : 0..1;
  strays_left : 0..1;
  clears_left : 0..1;

-- ----------------------------------------------------------------------------
-- List shapes (2 edges a line)
-- ----------------------------------------------------------------------------

function list_lines(l : list_t) : line_t;
begin
  switch l
    case 0: return 3;
    case 1: return 2;
    else    return 2;
  end;
end;

function first_slot(l : list_t) : edge_t;
begin
  switch l
    case 0: return 1;
    case 1: return 1;
    else    return 0;
  end;
end;

function last_slot(l : list_t) : edge_t;
begin
  switch l
    case 0: return 0;
    case 2: return 0;
    else    return 1;
  end;
end;

function degree(l : list_t) : index_t;
begin
  return list_lines(l) * EDGES - first_slot(l) - (EDGES - 1 - last_slot(l));
end;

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

function visible(l : lane_t) : count_t;
begin
  return distance(lane[l].base, lane[l].head);
end;

function queued_shrink(l : lane_t) : count_t;
var total : count_t;
begin
  total := 0;
  for i := 0 to PORT_FIFO - 1 do
    if i < lane[l].request_count & lane[l].requests[i].kind = SHRINK then
      total := total + lane[l].requests[i].lines;
    end;
  end;
  return total;
end;

function fills_in_flight(l : lane_t) : boolean;
begin
  return exists t : tag_t do tags[t].state = OUTSTANDING & tags[t].lane = l end;
end;

function gate_open(l : lane_t) : boolean;
begin
  return lane[l].enabled
       | lane[l].alloc != lane[l].release
       | fills_in_flight(l)
       | lane[l].queue_count > 0
       | lane[l].request_count > 0
       | lane[l].pipe_count > 0
       | lane[l].response_count > 0
       | lane[l].release_lines > 0
       | (FLAW != 2 & context[l].active);
end;

function assignable(l : lane_t) : boolean;
begin
  return lane[l].enabled
       & !context[l].active
       & credit[l] >= THRESHOLD
       & lane[l].queue_count < QUEUE;
end;

function tag_free(t : tag_t) : boolean;
begin
  if tags[t].state = IDLE then return true; end;
  return FLAW = 4 & rbeat.valid & !rbeat.stray & rbeat.tag = t;
end;

function make_record(data : line_data_t; e : edge_t) : edge_record_t;
var result : edge_record_t;
    inside : boolean;
    last   : boolean;
begin
  undefine result;
  inside := (data.line > 0 | e >= first_slot(data.list))
          & (data.line < list_lines(data.list) - 1 | e <= last_slot(data.list));
  last := data.line = list_lines(data.list) - 1 & e = last_slot(data.list);
  if FLAW = 6 & e = EDGES - 1 then last := true; end;
  if !inside then
    result.null := true;
    result.eol := false;
  elsif data.failed then
    result.null := true;
    result.eol := last;
  else
    result.null := false;
    result.list := data.list;
    result.index := data.line * EDGES + e - first_slot(data.list);
    result.eol := last;
  end;
  return result;
end;

procedure free_lines(l : lane_t; n : count_t);
var s : slot_t;
begin
  for i := 1 to LINES do
    if i <= n then
      s := lane[l].release % LINES;
      if lane[l].slots[s] != VISIBLE then error "line released while not visible"; end;
      lane[l].slots[s] := FREE;
      undefine lane[l].bank[s];
      lane[l].release := step(lane[l].release, 1);
    end;
  end;
  credit[l] := credit[l] + n;
end;

procedure advance_head(l : lane_t);
var n : 0..4;
begin
  if FLAW = 5 & lane[l].slots[lane[l].head % LINES] = ALLOCATED
     & lane[l].slots[(lane[l].head + 1) % LINES] = FILLED then
    lane[l].slots[lane[l].head % LINES] := VISIBLE;
    lane[l].head := step(lane[l].head, 1);
  end;
  n := 0;
  while n < 4 & distance(lane[l].head, lane[l].alloc) > 0
        & lane[l].slots[lane[l].head % LINES] = FILLED do
    lane[l].slots[lane[l].head % LINES] := VISIBLE;
    lane[l].head := step(lane[l].head, 1);
    n := n + 1;
  end;
end;

procedure fill_line(l : lane_t; f : fill_t);
begin
  if lane[l].slots[f.slot] != ALLOCATED then error "slot filled while not allocated"; end;
  for i := 0 to 1 do
    if i < lane[l].pipe_count & lane[l].pipe[i].slot = f.slot then
      error "slot refilled under a pending read";
    end;
  end;
  if lane[l].bank[f.slot].list != f.list | lane[l].bank[f.slot].line != f.line then
    error "fill data is not the line requested for the slot";
  end;

  lane[l].bank[f.slot].failed := f.failed;
  if !(FLAW = 8 & f.failed) then
    lane[l].slots[f.slot] := FILLED;
  end;
  advance_head(l);
end;

procedure push_request(l : lane_t; kind : request_t; offset : offset_t; lines : count_t);
var n : 0..PORT_FIFO;
begin
  n := lane[l].request_count;
  undefine lane[l].requests[n];
  lane[l].requests[n].kind := kind;
  if kind = READ then
    lane[l].requests[n].offset := offset;
  else
    lane[l].requests[n].lines := lines;
  end;
  lane[l].request_count := n + 1;
end;

-- ----------------------------------------------------------------------------
-- Splitter
-- ----------------------------------------------------------------------------

rule "descriptor"
  next_list < LISTS & exists l : lane_t do assignable(l) end
==>
var l : lane_t;
    n : 0..QUEUE;
begin
  l := (last_lane + 1) % LANES;
  while !assignable(l) do
    l := (l + 1) % LANES;
  end;

  if !gate_open(l) then error "list pushed to a stopped lane"; end;
  n := lane[l].queue_count;
  lane[l].queue[n] := next_list;
  lane[l].queue_count := n + 1;

  context[l].active := true;
  context[l].list := next_list;
  context[l].line := 0;
  list_state[next_list] := ASSIGNED;
  list_lane[next_list] := l;
  last_lane := l;
  next_list := next_list + 1;
end;

ruleset l : lane_t; t : tag_t do
  rule "line request"
    context[l].active & credit[l] > 0 & tag_free(t) & (FLAW != 3 | lane[l].enabled)
  ==>
  var s : slot_t;
  begin
    if !gate_open(l) then error "line issued to a stopped lane"; end;
    s := lane[l].alloc % LINES;
    if lane[l].slots[s] != FREE then error "slot allocated twice"; end;
    if memory[t].valid then error "tag allocated twice"; end;

    lane[l].slots[s] := ALLOCATED;
    lane[l].bank[s].list := context[l].list;
    lane[l].bank[s].line := context[l].line;
    lane[l].bank[s].failed := false;
    lane[l].alloc := step(lane[l].alloc, 1);
    credit[l] := credit[l] - 1;

    tags[t].state := OUTSTANDING;
    tags[t].lane := l;
    tags[t].slot := s;
    tags[t].list := context[l].list;
    tags[t].line := context[l].line;
    memory[t].valid := true;
    memory[t].list := context[l].list;
    memory[t].line := context[l].line;

    if context[l].line + 1 = list_lines(context[l].list) then
      undefine context[l];
      context[l].active := false;
    else
      context[l].line := context[l].line + 1;
    end;
  end;
end;

ruleset l : lane_t do
  rule "lane enable clear"
    clears_left > 0 & lane[l].enabled & lane[(l + 1) % LANES].enabled
  ==>
  begin
    lane[l].enabled := false;
    clears_left := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory and fill path
-- ----------------------------------------------------------------------------

ruleset t : tag_t; bad : boolean do
  rule "response"
    memory[t].valid & !rbeat.valid & (!bad | (errors_left > 0 & memory[t].list = 0))
  ==>
  begin
    rbeat.valid := true;
    rbeat.tag := t;
    rbeat.stray := false;
    rbeat.outstanding := tags[t].state = OUTSTANDING;
    rbeat.failed := bad;
    rbeat.list := memory[t].list;
    rbeat.line := memory[t].line;
    if bad then
      errors_left := 0;
      line_error[memory[t].list][memory[t].line] := true;
    end;
    undefine memory[t];
    memory[t].valid := false;
  end;
end;

ruleset t : tag_t do
  rule "stray beat"
    !memory[t].valid & !rbeat.valid & strays_left > 0
    & forall u : tag_t do !memory[u].valid end
  ==>
  begin
    rbeat.valid := true;
    rbeat.tag := t;
    rbeat.stray := true;
    rbeat.outstanding := tags[t].state = OUTSTANDING;
    rbeat.failed := false;
    strays_left := 0;
  end;
end;

rule "fill path"
  rbeat.valid
==>
var t : tag_t;
    l : lane_t;
    f : fill_t;
begin
  t := rbeat.tag;
  if FLAW = 9 then
    rbeat.outstanding := tags[t].state = OUTSTANDING;
  end;
  if !rbeat.outstanding then
    if !rbeat.stray then error "response for a tag not outstanding"; end;
  else
    if rbeat.stray then error "stray beat taken as a fill"; end;
    l := tags[t].lane;
    if !gate_open(l) then error "fill sent to a stopped lane"; end;
    f.slot := tags[t].slot;
    f.list := rbeat.list;
    f.line := rbeat.line;
    f.failed := rbeat.failed;
    fill_line(l, f);
    undefine tags[t];
    tags[t].state := IDLE;
  end;
  undefine rbeat;
  rbeat.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Lane
-- ----------------------------------------------------------------------------

ruleset l : lane_t do

  rule "accept request"
    lane[l].request_count > 0
    & (lane[l].requests[0].kind = SHRINK | lane[l].pipe_count < 2)
  ==>
  var r : port_request_t;
      n : count_t;
      p : 0..2;
  begin
    if !gate_open(l) then error "request accepted by a stopped lane"; end;
    r := lane[l].requests[0];
    for i := 0 to PORT_FIFO - 2 do
      if i + 1 < lane[l].request_count then
        lane[l].requests[i] := lane[l].requests[i + 1];
      else
        undefine lane[l].requests[i];
      end;
    end;
    undefine lane[l].requests[PORT_FIFO - 1];
    lane[l].request_count := lane[l].request_count - 1;

    if r.kind = READ then
      p := lane[l].pipe_count;
      lane[l].pipe[p].slot := (lane[l].base + r.offset / EDGES) % LINES;
      lane[l].pipe[p].edge := r.offset % EDGES;
      lane[l].pipe[p].hit := r.offset < EDGES * visible(l);
      lane[l].pipe_count := p + 1;
    else
      n := r.lines;
      if n > visible(l) then n := visible(l); end;
      lane[l].base := step(lane[l].base, n);
      if FLAW = 1 then
        free_lines(l, n);
      else
        lane[l].release_lines := lane[l].release_lines + n;
        lane[l].release_wait := lane[l].pipe_count;
        if lane[l].pipe_count = 0 then
          free_lines(l, lane[l].release_lines);
          lane[l].release_lines := 0;
        end;
      end;
    end;
  end;

  rule "bank stage"
    lane[l].pipe_count > 0 & lane[l].response_count < 2
  ==>
  var p : pending_read_t;
      n : 0..2;
  begin
    p := lane[l].pipe[0];
    if lane[l].pipe_count > 1 then
      lane[l].pipe[0] := lane[l].pipe[1];
    else
      undefine lane[l].pipe[0];
    end;
    undefine lane[l].pipe[1];
    lane[l].pipe_count := lane[l].pipe_count - 1;

    n := lane[l].response_count;
    undefine lane[l].responses[n];
    if p.hit then
      if lane[l].slots[p.slot] != VISIBLE then error "read of a slot not visible"; end;
      lane[l].responses[n] := make_record(lane[l].bank[p.slot], p.edge);
    else
      lane[l].responses[n].null := true;
      lane[l].responses[n].eol := false;
    end;
    lane[l].response_count := n + 1;

    if lane[l].release_wait > 0 then
      lane[l].release_wait := lane[l].release_wait - 1;
    end;
    if lane[l].release_lines > 0 & lane[l].release_wait = 0 then
      free_lines(l, lane[l].release_lines);
      lane[l].release_lines := 0;
    end;
  end;

-- ----------------------------------------------------------------------------
-- Edge processor
-- ----------------------------------------------------------------------------

  rule "list pop"
    !consumer[l].active & lane[l].queue_count > 0
  ==>
  var list : list_t;
      n    : 0..QUEUE;
  begin
    n := lane[l].queue_count;
    if FLAW = 7 then
      list := lane[l].queue[n - 1];
    else
      list := lane[l].queue[0];
      for i := 0 to QUEUE - 2 do
        if i + 1 < n then lane[l].queue[i] := lane[l].queue[i + 1]; end;
      end;
    end;
    undefine lane[l].queue[n - 1];
    lane[l].queue_count := n - 1;

    if list_state[list] != ASSIGNED | list_lane[list] != l then
      error "list entry popped from the wrong lane";
    end;
    for other : list_t do
      if other < list & list_state[other] = ASSIGNED & list_lane[other] = l then
        error "list entry popped out of list order";
      end;
    end;
    list_state[list] := POPPED;

    consumer[l].active := true;
    consumer[l].list := list;
    consumer[l].index := 0;
    consumer[l].offset := first_slot(list);
    consumer[l].waiting := false;
  end;

  rule "read"
    consumer[l].active & !consumer[l].waiting
    & lane[l].request_count < PORT_FIFO
    & consumer[l].index < degree(consumer[l].list)
    & consumer[l].offset < EDGES
    & consumer[l].offset < EDGES * (visible(l) - queued_shrink(l))
  ==>
  begin
    push_request(l, READ, consumer[l].offset, 0);
    consumer[l].waiting := true;
    consumer[l].expect := consumer[l].index;
    consumer[l].index := consumer[l].index + 1;
    consumer[l].offset := consumer[l].offset + 1;
  end;

  rule "early shrink"
    consumer[l].active & consumer[l].offset >= EDGES
    & lane[l].request_count < PORT_FIFO
  ==>
  begin
    push_request(l, SHRINK, 0, 1);
    consumer[l].offset := consumer[l].offset - EDGES;
  end;

  rule "read data"
    lane[l].response_count > 0 & lane[l].request_count < PORT_FIFO
  ==>
  var result : edge_record_t;
      list   : list_t;
      k      : index_t;
      last   : boolean;
  begin
    result := lane[l].responses[0];
    if lane[l].response_count > 1 then
      lane[l].responses[0] := lane[l].responses[1];
    else
      undefine lane[l].responses[0];
    end;
    undefine lane[l].responses[1];
    lane[l].response_count := lane[l].response_count - 1;

    if !consumer[l].active | !consumer[l].waiting then error "read data not expected"; end;
    list := consumer[l].list;
    k := consumer[l].expect;
    last := k = degree(list) - 1;
    if line_error[list][(first_slot(list) + k) / EDGES] then
      if !result.null then error "error line returned data"; end;
    else
      if result.null then error "null edge inside the list"; end;
      if result.list != list then error "edge from the wrong list"; end;
      if result.index != k then error "edge out of list order"; end;
    end;
    if result.eol != last then error "end-of-list flag wrong"; end;
    consumer[l].waiting := false;

    if last then
      if consumer[l].offset > 0 then
        push_request(l, SHRINK, 0, (consumer[l].offset + EDGES - 1) / EDGES);
      end;
      list_state[list] := DONE;
      undefine consumer[l];
      consumer[l].active := false;
      consumer[l].waiting := false;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine lane;
  undefine consumer;
  undefine context;
  undefine tags;
  undefine memory;
  undefine rbeat;
  undefine list_lane;

  for l : lane_t do
    lane[l].enabled := true;
    lane[l].alloc := 0;
    lane[l].head := 0;
    lane[l].base := 0;
    lane[l].release := 0;
    for s : slot_t do
      lane[l].slots[s] := FREE;
    end;
    lane[l].queue_count := 0;
    lane[l].request_count := 0;
    lane[l].pipe_count := 0;
    lane[l].response_count := 0;
    lane[l].release_lines := 0;
    lane[l].release_wait := 0;
    consumer[l].active := false;
    consumer[l].waiting := false;
    context[l].active := false;
    credit[l] := LINES;
  end;

  for t : tag_t do
    tags[t].state := IDLE;
    memory[t].valid := false;
  end;
  rbeat.valid := false;

  for list : list_t do
    list_state[list] := WAITING;
    for i : line_t do
      line_error[list][i] := false;
    end;
  end;
  next_list := 0;
  last_lane := LANES - 1;
  errors_left := 1;
  strays_left := 1;
  clears_left := 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credit matches the free lines"
  forall l : lane_t do
    credit[l] + distance(lane[l].release, lane[l].alloc) = LINES
  end;

invariant "one tag a slot"
  forall t : tag_t do
    tags[t].state = OUTSTANDING ->
      forall u : tag_t do
        (u != t & tags[u].state = OUTSTANDING) ->
          (tags[u].lane != tags[t].lane | tags[u].slot != tags[t].slot)
      end
  end;

-- The checker runs with stuck-state detection, so a state with no rule left
-- to fire is an error unless every list is done.
rule "all lists done"
  forall list : list_t do list_state[list] = DONE end
==>
begin
end;
