-- ============================================================================
-- strand_pipeline.m : tag pipeline and its tables, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WAY_COUNT     : 2;
  LINE_COUNT    : 2;
  MISS_COUNT    : 1;
  REQUEST_COUNT : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  way_t   : 0..WAY_COUNT-1;
  line_t  : scalarset(LINE_COUNT);
  entry_t : scalarset(MISS_COUNT);
  age_t   : 0..3;
  op_t    : enum { READ, WRITE, PARTIAL };

  -- A lookup of a second set of the bank is always an allocation with a
  -- dirty victim
  kind_t  : enum { EMPTY, LOOKUP_READ, LOOKUP_WRITE, LOOKUP_PARTIAL, LOOKUP_JOIN,
                   LOOKUP_FILL, LOOKUP_OWN, LOOKUP_PEER };

  command_t : enum { IDLE, BANK_READ, BANK_WRITE, MERGE_READ, MERGE_STORE,
                     MERGE_WRITE, FORWARD };

  -- A fill arrives in the cycle in which it issues. One that waits in the
  -- fill buffer behaves as one that arrives later.
  miss_state_t  : enum { MISS_FREE, MISS_SENT, MISS_ISSUED };
  merge_state_t : enum { MERGE_FREE, MERGE_PENDING, MERGE_WAITING, MERGE_ISSUED,
                         MERGE_HELD };

  -- A way may hold a line of the set that no modelled request names
  tag_r : record
    valid : boolean;
    other : boolean;
    line  : line_t;
    dirty : boolean;
  end;

  -- Tag row and age row of the set, and a correctable error in the tag row
  row_r : record
    tags      : array [way_t] of tag_r;
    ages      : array [way_t] of age_t;
    tag_error : boolean;
  end;

  -- The row is the one read at issue in compare, the one compared in decide
  -- and the one to be written in dispatch
  op_r : record
    kind         : kind_t;
    line         : line_t;
    entry        : entry_t;
    row          : row_r;
    rechecked    : boolean;
    tag_write    : boolean;
    age_write    : boolean;
    way          : way_t;
    first        : command_t;
    first_frees  : boolean;
    second       : command_t;
    second_frees : boolean;
  end;

  token_r : record
    valid   : boolean;
    peer    : boolean;
    command : command_t;
    way     : way_t;
    frees   : boolean;
  end;

  stage_r : record
    op    : op_r;
    token : token_r;
  end;

  request_r : record
    op     : op_t;
    line   : line_t;
    replay : boolean;
  end;

  miss_r : record
    state  : miss_state_t;
    line   : line_t;
    marked : boolean;
  end;

  merge_r : record
    state : merge_state_t;
    line  : line_t;
    way   : way_t;
  end;

  fill_t : record
    kind  : enum { NO_FILL, FILL_MISS, FILL_OWN };
    entry : entry_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  stored        : row_r;
  reference     : row_r;
  compare       : stage_r;
  decide        : stage_r;
  dispatch      : stage_r;
  waiting       : token_r;
  skid_valid    : boolean;
  skid          : row_r;
  access_valid  : boolean;
  access_ages   : array [way_t] of age_t;
  misses        : array [entry_t] of miss_r;
  merge         : merge_r;
  requests      : array [0..REQUEST_COUNT-1] of request_r;
  request_count : 0..REQUEST_COUNT;

-- ----------------------------------------------------------------------------
-- Rows
-- ----------------------------------------------------------------------------

function same_row(a: row_r; b: row_r): boolean;
begin
  for w: way_t do
    if a.tags[w].valid != b.tags[w].valid | a.ages[w] != b.ages[w] then
      return false;
    endif;
    if a.tags[w].valid
       & (a.tags[w].other != b.tags[w].other | a.tags[w].dirty != b.tags[w].dirty) then
      return false;
    endif;
    if a.tags[w].valid & !a.tags[w].other & a.tags[w].line != b.tags[w].line then
      return false;
    endif;
  endfor;
  return true;
end;

function hits(row: row_r; line: line_t): boolean;
begin
  return exists w: way_t do
    row.tags[w].valid & !row.tags[w].other & row.tags[w].line = line
  endexists;
end;

function hit_way(row: row_r; line: line_t): way_t;
begin
  for w: way_t do
    if row.tags[w].valid & !row.tags[w].other & row.tags[w].line = line then
      return w;
    endif;
  endfor;
  error "hit way asked of a line that misses";
end;

-- ----------------------------------------------------------------------------
-- Occupants
-- ----------------------------------------------------------------------------

function lookup(op: op_r): boolean;
begin
  return op.kind != EMPTY;
end;

function peer(op: op_r): boolean;
begin
  return op.kind = LOOKUP_PEER;
end;

function this_set(op: op_r): boolean;
begin
  return lookup(op) & !peer(op);
end;

function can_need_second(op: op_r): boolean;
begin
  return op.kind = LOOKUP_WRITE | op.kind = LOOKUP_PARTIAL
       | op.kind = LOOKUP_FILL | op.kind = LOOKUP_OWN;
end;

function writes_way(token: token_r; w: way_t): boolean;
begin
  return token.valid & !token.peer & token.command != IDLE & token.way = w;
end;

function sram_command(command: command_t): boolean;
begin
  return command = BANK_READ | command = BANK_WRITE
       | command = MERGE_READ | command = MERGE_WRITE;
end;

function peer_token(token: token_r): boolean;
begin
  return token.valid & token.peer;
end;

function peer_busy(): boolean;
begin
  return peer(compare.op) | peer(decide.op) | peer(dispatch.op)
       | peer_token(compare.token) | peer_token(decide.token)
       | peer_token(dispatch.token) | peer_token(waiting);
end;

function pipeline_empty(): boolean;
begin
  return !lookup(compare.op) & !compare.token.valid
       & !lookup(decide.op) & !decide.token.valid
       & !lookup(dispatch.op) & !dispatch.token.valid
       & !waiting.valid;
end;

-- A write, fill or partial write in compare or decide blocks the lookups of
-- its set
function set_busy(): boolean;
begin
  return can_need_second(compare.op) | can_need_second(decide.op);
end;

-- ----------------------------------------------------------------------------
-- Decide outcome
-- ----------------------------------------------------------------------------

function dispatch_frees(): boolean;
begin
  return (lookup(dispatch.op) & dispatch.op.first_frees)
       | (dispatch.token.valid & dispatch.token.frees);
end;

-- A merged write dispatched in this cycle reaches the bank ahead of any
-- command of this decision, so its way is no longer held.
function held(w: way_t): boolean;
begin
  return merge.state = MERGE_HELD & merge.way = w & !dispatch_frees();
end;

function hold(): boolean;
begin
  return lookup(decide.op) & decide.op.row.tag_error & !decide.op.rechecked;
end;

-- Decide applies the tag and age writes of the operation in dispatch
function decide_row(): row_r;
var
  row: row_r;
begin
  row := decide.op.row;
  if peer(decide.op) then
    return row;
  endif;
  if this_set(dispatch.op) & dispatch.op.tag_write then
    row.tags := dispatch.op.row.tags;
  endif;
  if this_set(dispatch.op) & dispatch.op.age_write then
    row.ages := dispatch.op.row.ages;
  endif;
  return row;
end;

-- Compare takes the row of the operation in dispatch. The age memory returns
-- the old row when it is written in the read cycle, so the ages of the
-- operation now in access are taken as well.
function compare_row(): row_r;
var
  row: row_r;
begin
  if skid_valid then
    return skid;
  endif;
  row := compare.op.row;
  if peer(compare.op) then
    if peer(dispatch.op) & dispatch.op.tag_write then
      row.tag_error := false;
    endif;
    return row;
  endif;
  if this_set(dispatch.op) & dispatch.op.tag_write then
    row.tags := dispatch.op.row.tags;
    row.tag_error := false;
  endif;
  if this_set(dispatch.op) & dispatch.op.age_write then
    row.ages := dispatch.op.row.ages;
  elsif access_valid then
    row.ages := access_ages;
  endif;
  return row;
end;

function victim(row: row_r): way_t;
var
  oldest: age_t;
begin
  for w: way_t do
    if !held(w) & !row.tags[w].valid then
      return w;
    endif;
  endfor;
  oldest := 0;
  for w: way_t do
    if !held(w) & row.ages[w] > oldest then
      oldest := row.ages[w];
    endif;
  endfor;
  for w: way_t do
    if !held(w) & row.ages[w] = oldest then
      return w;
    endif;
  endfor;
  error "no victim candidate";
end;

-- Ages of an allocation into way v, candidates aged only with no invalid one
procedure age_allocation(var row: row_r; v: way_t);
var
  oldest : age_t;
  shift  : age_t;
begin
  if !(exists w: way_t do !held(w) & !row.tags[w].valid endexists) then
    oldest := 0;
    for w: way_t do
      if !held(w) & row.ages[w] > oldest then
        oldest := row.ages[w];
      endif;
    endfor;
    shift := 3 - oldest;
    for w: way_t do
      if !held(w) then
        row.ages[w] := row.ages[w] + shift;
      endif;
    endfor;
  endif;
  row.ages[v] := 2;
end;

-- ----------------------------------------------------------------------------
-- Issue checks
-- ----------------------------------------------------------------------------

function free_entries(): 0..MISS_COUNT;
var
  count: 0..MISS_COUNT;
begin
  count := 0;
  for e: entry_t do
    if misses[e].state = MISS_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A read in compare, or in decide unless it has hit, may still take an entry
function miss_room(): boolean;
var
  taken: 0..2;
begin
  taken := 0;
  if compare.op.kind = LOOKUP_READ then
    taken := taken + 1;
  endif;
  if decide.op.kind = LOOKUP_READ & (hold() | !hits(decide_row(), decide.op.line)) then
    taken := taken + 1;
  endif;
  return free_entries() > taken;
end;

function joins(request: request_r): boolean;
begin
  return (request.op = WRITE | request.op = PARTIAL)
       & (merge.state = MERGE_WAITING | merge.state = MERGE_ISSUED)
       & merge.line = request.line;
end;

function request_ready(request: request_r): boolean;
begin
  if set_busy() then
    return false;
  endif;
  if joins(request) then
    return true;
  endif;
  if merge.state != MERGE_FREE & merge.line = request.line then
    return false;
  endif;
  switch request.op
  case READ:
    return miss_room();
  case WRITE:
    return true;
  case PARTIAL:
    return merge.state = MERGE_FREE;
  endswitch;
end;

function replay_head(): 0..REQUEST_COUNT;
begin
  for i := 0 to REQUEST_COUNT - 1 do
    if i < request_count & requests[i].replay then
      return i;
    endif;
  endfor;
  return REQUEST_COUNT;
end;

function first_new(): 0..REQUEST_COUNT;
begin
  for i := 0 to REQUEST_COUNT - 1 do
    if i < request_count & !requests[i].replay then
      return i;
    endif;
  endfor;
  return REQUEST_COUNT;
end;

function behind_replay(request: request_r): boolean;
begin
  return exists i: 0..REQUEST_COUNT-1 do
    i < request_count & requests[i].replay & requests[i].line = request.line
  endexists;
end;

function replay_ready(): boolean;
var
  head: 0..REQUEST_COUNT;
begin
  head := replay_head();
  return head < REQUEST_COUNT & request_ready(requests[head]);
end;

function arrival_ready(): boolean;
var
  index: 0..REQUEST_COUNT;
begin
  index := first_new();
  return index < REQUEST_COUNT
       & !behind_replay(requests[index])
       & request_ready(requests[index]);
end;

function slot_free(): boolean;
begin
  return !hold() & !(lookup(dispatch.op) & dispatch.op.tag_write) & !waiting.valid;
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------

procedure mark(line: line_t);
begin
  for e: entry_t do
    if misses[e].state != MISS_FREE & misses[e].line = line then
      misses[e].marked := true;
    endif;
  endfor;
end;

procedure free_merge();
begin
  assert merge.state = MERGE_HELD "merged write of a merge entry that holds no way";
  assert !(compare.op.kind = LOOKUP_JOIN | decide.op.kind = LOOKUP_JOIN)
    "merged write ahead of a join of its entry";
  undefine merge;
  merge.state := MERGE_FREE;
end;

procedure remove_request(index: 0..REQUEST_COUNT-1);
begin
  for i := 0 to REQUEST_COUNT - 1 do
    if i >= index & i < REQUEST_COUNT - 1 then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  undefine requests[REQUEST_COUNT - 1];
  request_count := request_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------------

-- A bank command must not reach a way whose new line an earlier operation
-- still has to write by its token.
procedure check_way(w: way_t);
begin
  assert !writes_way(compare.token, w) & !writes_way(decide.token, w)
         & !writes_way(waiting, w)
    "way accessed before the second bank cycle that writes its new line";
end;

procedure dispatch_step();
var
  commands: 0..2;
begin
  commands := 0;

  -- First bank command
  if lookup(dispatch.op) then
    if dispatch.op.first != IDLE then
      commands := commands + 1;
      if sram_command(dispatch.op.first) & !peer(dispatch.op) then
        check_way(dispatch.op.way);
      endif;
    endif;
    if this_set(dispatch.op) & dispatch.op.tag_write then
      stored.tags := dispatch.op.row.tags;
      stored.tag_error := false;
    endif;
    if this_set(dispatch.op) & dispatch.op.age_write then
      stored.ages := dispatch.op.row.ages;
    endif;
    if dispatch.op.first_frees then
      free_merge();
    endif;
  endif;

  -- Second bank command
  if dispatch.token.valid then
    if dispatch.token.command != IDLE then
      cover "second bank cycle sent by a token" true;
      commands := commands + 1;
      if !dispatch.token.peer then
        check_way(dispatch.token.way);
      endif;
    endif;
    if dispatch.token.frees then
      free_merge();
    endif;
  endif;

  assert commands <= 1 "two bank commands in one cycle";

  -- Access stage age write
  if this_set(dispatch.op) & dispatch.op.age_write then
    access_valid := true;
    access_ages := dispatch.op.row.ages;
  else
    access_valid := false;
    undefine access_ages;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Decide
-- ----------------------------------------------------------------------------

procedure allocate(var result: op_r; line: line_t; dirty: boolean; merged: boolean);
var
  v: way_t;
begin
  v := victim(result.row);
  if result.row.tags[v].valid & result.row.tags[v].dirty then
    result.first := BANK_READ;
    if merged then
      result.second := MERGE_WRITE;
      result.second_frees := true;
    else
      result.second := BANK_WRITE;
    endif;
  elsif merged then
    result.first := MERGE_WRITE;
    result.first_frees := true;
  else
    result.first := BANK_WRITE;
  endif;
  age_allocation(result.row, v);
  result.way := v;
  result.row.tags[v].valid := true;
  result.row.tags[v].other := false;
  result.row.tags[v].line := line;
  result.row.tags[v].dirty := dirty;
  result.age_write := true;
  mark(line);
end;

procedure modify(var result: op_r; w: way_t);
begin
  result.way := w;
  result.row.tags[w].dirty := true;
  result.row.ages[w] := 0;
  result.age_write := true;
end;

procedure fire(var result: op_r);
var
  op    : op_r;
  row   : row_r;
  w     : way_t;
  found : boolean;
begin
  op := decide.op;
  row := decide_row();
  if !peer(op) then
    cover "decide applies the write of the operation in dispatch"
      this_set(dispatch.op) & dispatch.op.tag_write;
    assert same_row(row, reference) "lookup saw a row other than the sequential one";
  endif;

  result := op;
  result.row := row;
  result.row.tag_error := false;
  result.tag_write := op.rechecked;
  result.age_write := false;
  result.first := IDLE;
  result.first_frees := false;
  result.second := IDLE;
  result.second_frees := false;
  undefine result.way;

  switch op.kind

  -- Read
  case LOOKUP_READ:
    if hits(row, op.line) then
      w := hit_way(row, op.line);
      result.first := BANK_READ;
      result.way := w;
      result.row.ages[w] := 0;
      result.age_write := true;
    else
      assert free_entries() > 0 "read miss with the miss table full";
      found := false;
      for e: entry_t do
        if !found & misses[e].state = MISS_FREE then
          misses[e].state := MISS_SENT;
          misses[e].line := op.line;
          misses[e].marked := false;
          found := true;
        endif;
      endfor;
    endif;

  -- Full-line write
  case LOOKUP_WRITE:
    result.tag_write := true;
    mark(op.line);
    if hits(row, op.line) then
      modify(result, hit_way(row, op.line));
      result.first := BANK_WRITE;
    else
      allocate(result, op.line, true, false);
    endif;

  -- Partial write
  case LOOKUP_PARTIAL:
    assert merge.state = MERGE_PENDING & merge.line = op.line "partial write without its merge entry";
    result.tag_write := true;
    mark(op.line);
    if hits(row, op.line) then
      w := hit_way(row, op.line);
      modify(result, w);
      result.first := MERGE_READ;
      result.second := MERGE_WRITE;
      result.second_frees := true;
      merge.state := MERGE_HELD;
      merge.way := w;
    else
      result.first := MERGE_STORE;
      merge.state := MERGE_WAITING;
    endif;

  -- Write joining a merge entry
  case LOOKUP_JOIN:
    assert (merge.state = MERGE_WAITING | merge.state = MERGE_ISSUED)
           & merge.line = op.line "join of a merge entry that no longer waits for its fill";
    mark(op.line);
    result.first := MERGE_STORE;

  -- Fill of a read miss
  case LOOKUP_FILL:
    assert misses[op.entry].state = MISS_ISSUED & misses[op.entry].line = op.line
      "fill names no outstanding miss";
    result.tag_write := true;
    if misses[op.entry].marked | hits(row, op.line) then
      result.first := FORWARD;
    else
      allocate(result, op.line, false, false);
    endif;
    undefine misses[op.entry];
    misses[op.entry].state := MISS_FREE;

  -- Fill for ownership
  case LOOKUP_OWN:
    assert merge.state = MERGE_ISSUED & merge.line = op.line "ownership fill without its merge entry";
    result.tag_write := true;
    mark(op.line);
    if hits(row, op.line) then
      w := hit_way(row, op.line);
      modify(result, w);
      result.first := MERGE_WRITE;
      result.first_frees := true;
    else
      allocate(result, op.line, true, true);
    endif;
    merge.state := MERGE_HELD;
    merge.way := result.way;

  -- Second set
  case LOOKUP_PEER:
    result.tag_write := true;
    result.first := BANK_READ;
    result.second := BANK_WRITE;

  endswitch;

  if !peer(op) then
    reference.tags := result.row.tags;
    reference.ages := result.row.ages;
  endif;

  -- Dispatch keeps only what it writes
  undefine result.line;
  undefine result.entry;
  if !result.tag_write then
    undefine result.row.tags;
  endif;
  if !result.age_write then
    undefine result.row.ages;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------

procedure issue_request(index: 0..REQUEST_COUNT-1; join: boolean; row: row_r; var result: op_r);
var
  request: request_r;
begin
  request := requests[index];
  for i := 0 to REQUEST_COUNT - 1 do
    if i < index then
      assert requests[i].line != request.line "request issued ahead of an older request to its line";
    endif;
  endfor;
  remove_request(index);

  undefine result;
  result.line := request.line;
  result.row := row;
  result.rechecked := false;
  if join then
    result.kind := LOOKUP_JOIN;
    return;
  endif;
  switch request.op
  case READ:
    result.kind := LOOKUP_READ;
  case WRITE:
    result.kind := LOOKUP_WRITE;
  case PARTIAL:
    assert merge.state = MERGE_FREE "partial write issued with its merge entry taken";
    result.kind := LOOKUP_PARTIAL;
    merge.state := MERGE_PENDING;
    merge.line := request.line;
  endswitch;
end;

procedure issue_fill(fill: fill_t; row: row_r; var result: op_r);
begin
  undefine result;
  result.row := row;
  result.rechecked := false;
  switch fill.kind
  case FILL_OWN:
    assert merge.state = MERGE_WAITING "ownership fill with no request";
    result.kind := LOOKUP_OWN;
    result.line := merge.line;
    merge.state := MERGE_ISSUED;
  case FILL_MISS:
    assert misses[fill.entry].state = MISS_SENT "fill with no miss request";
    result.kind := LOOKUP_FILL;
    result.line := misses[fill.entry].line;
    result.entry := fill.entry;
    misses[fill.entry].state := MISS_ISSUED;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

procedure make_token(op: op_r; var token: token_r);
begin
  undefine token;
  token.valid := true;
  token.peer := peer(op);
  token.command := op.second;
  token.frees := op.second_frees;
  if op.second != IDLE & !peer(op) then
    token.way := op.way;
  endif;
end;

procedure clock(fill: fill_t; peer_lookup: boolean; peer_error: boolean);
var
  holding       : boolean;
  free          : boolean;
  take_fill     : boolean;
  take_replay   : boolean;
  take_arrival  : boolean;
  move_arrival  : boolean;
  head          : 0..REQUEST_COUNT;
  index         : 0..REQUEST_COUNT;
  join          : boolean;
  read_row      : row_r;
  compared      : row_r;
  next_compare  : stage_r;
  next_decide   : stage_r;
  next_dispatch : stage_r;
begin
  -- Decisions on the registers as they stand
  holding := hold();
  free := slot_free();
  take_fill := fill.kind != NO_FILL;
  assert !take_fill | (free & !set_busy()) "fill issued in a taken slot";
  take_replay := free & !take_fill & replay_ready();
  take_arrival := free & !take_fill & !take_replay & arrival_ready();
  head := replay_head();
  index := first_new();
  move_arrival := !holding & !take_arrival & index < REQUEST_COUNT
                & (behind_replay(requests[index]) | !request_ready(requests[index]));
  if take_replay then
    join := joins(requests[head]);
  elsif take_arrival then
    join := joins(requests[index]);
  else
    join := false;
  endif;
  read_row := stored;
  if lookup(compare.op) then
    compared := compare_row();
  else
    undefine compared;
  endif;

  cover "new request passes a waiting replay head" take_arrival & head < REQUEST_COUNT;
  cover "lookup ages from the access stage"
    lookup(compare.op) & !skid_valid & access_valid
    & !(lookup(dispatch.op) & dispatch.op.age_write);
  cover "lookup waits for a write of its set"
    free & set_busy() & (head < REQUEST_COUNT | index < REQUEST_COUNT);
  cover "read waits for room in the miss table"
    free & !set_busy() & index < REQUEST_COUNT & requests[index].op = READ
    & merge.state = MERGE_FREE & !miss_room();

  undefine next_compare;
  next_compare.op.kind := EMPTY;
  next_compare.token.valid := false;
  undefine next_decide;
  next_decide.op.kind := EMPTY;
  next_decide.token.valid := false;
  undefine next_dispatch;
  next_dispatch.op.kind := EMPTY;
  next_dispatch.token.valid := false;

  -- Dispatch
  dispatch_step();

  -- Decide
  if holding then
    cover "hold with a lookup in compare" lookup(compare.op);
    cover "hold behind a hold" lookup(dispatch.op) & dispatch.op.rechecked;
    next_decide := decide;
    next_decide.op.row := decide_row();
    next_decide.op.row.tag_error := false;
    next_decide.op.rechecked := true;
  else
    if lookup(decide.op) then
      fire(next_dispatch.op);
    endif;
    next_dispatch.token := decide.token;
  endif;

  -- Compare and its skid
  if holding then
    next_compare := compare;
    if lookup(compare.op) then
      skid_valid := true;
      skid := compared;
    endif;
  else
    next_decide.token := compare.token;
    if lookup(compare.op) then
      next_decide.op := compare.op;
      next_decide.op.row := compared;
      cover "lookup row from the skid" skid_valid;
    endif;
    skid_valid := false;
    undefine skid;
  endif;

  -- Tokens take the issue slot
  if holding & lookup(dispatch.op) & dispatch.op.tag_write then
    cover "token waits out a hold" true;
    cover "token with a second bank cycle waits out a hold" dispatch.op.second != IDLE;
    assert !waiting.valid "second token waiting";
    make_token(dispatch.op, waiting);
  elsif !holding then
    if waiting.valid then
      next_compare.token := waiting;
      undefine waiting;
      waiting.valid := false;
    elsif lookup(dispatch.op) & dispatch.op.tag_write then
      make_token(dispatch.op, next_compare.token);
    endif;
  endif;

  -- Issue
  assert !((take_fill | take_replay | take_arrival) & lookup(dispatch.op) & dispatch.op.tag_write)
    "lookup issued in the cycle of a tag write";
  if move_arrival then
    requests[index].replay := true;
  endif;
  if take_fill then
    issue_fill(fill, read_row, next_compare.op);
  elsif take_replay then
    issue_request(head, join, read_row, next_compare.op);
  elsif take_arrival then
    issue_request(index, join, read_row, next_compare.op);
  elsif peer_lookup then
    assert free "lookup of the second set in a taken slot";
    undefine next_compare.op;
    next_compare.op.kind := LOOKUP_PEER;
    next_compare.op.rechecked := false;
    next_compare.op.row.tag_error := peer_error;
  endif;

  compare := next_compare;
  decide := next_decide;
  dispatch := next_dispatch;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- The set starts full of lines that no request names, so that the first
-- allocations have dirty victims. Way 0 starts oldest, and way 1 starts
-- either newest or as old, so that the first new line is or is not the next
-- victim.
ruleset dirty_0: boolean; dirty_1: boolean; same_age: boolean do
  startstate "set of other lines"
  begin
    undefine stored;
    for w: way_t do
      stored.tags[w].valid := true;
      stored.tags[w].other := true;
    endfor;
    stored.tags[0].dirty := dirty_0;
    stored.tags[1].dirty := dirty_1;
    stored.ages[0] := 3;
    if same_age then
      stored.ages[1] := 3;
    else
      stored.ages[1] := 0;
    endif;
    stored.tag_error := false;
    reference := stored;
    undefine compare;
    compare.op.kind := EMPTY;
    compare.token.valid := false;
    decide := compare;
    dispatch := compare;
    undefine waiting;
    waiting.valid := false;
    skid_valid := false;
    undefine skid;
    access_valid := false;
    undefine access_ages;
    for e: entry_t do
      undefine misses[e];
      misses[e].state := MISS_FREE;
    endfor;
    undefine merge;
    merge.state := MERGE_FREE;
    undefine requests;
    request_count := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Requester, memory and tag errors
-- ----------------------------------------------------------------------------

ruleset line: line_t; op: op_t do
  rule "request arrives"
    request_count < REQUEST_COUNT
  ==>
  begin
    requests[request_count].op := op;
    requests[request_count].line := line;
    requests[request_count].replay := false;
    request_count := request_count + 1;
  end;
end;

rule "tag row takes a correctable error"
  !stored.tag_error & !peer_busy()
==>
begin
  stored.tag_error := true;
end;

rule "clock"
  true
==>
var
  fill: fill_t;
begin
  undefine fill;
  fill.kind := NO_FILL;
  clock(fill, false, false);
end;

ruleset e: entry_t do
  rule "clock with a fill"
    misses[e].state = MISS_SENT & slot_free() & !set_busy()
  ==>
  var
    fill: fill_t;
  begin
    fill.kind := FILL_MISS;
    fill.entry := e;
    clock(fill, false, false);
  end;
end;

rule "clock with an ownership fill"
  merge.state = MERGE_WAITING & slot_free() & !set_busy()
==>
var
  fill: fill_t;
begin
  undefine fill;
  fill.kind := FILL_OWN;
  clock(fill, false, false);
end;

-- The second set takes only slots that the modelled set leaves empty, and
-- has one lookup in flight at most
ruleset peer_error: boolean do
  rule "clock with a lookup of the second set"
    slot_free() & !replay_ready() & !arrival_ready() & !peer_busy()
  ==>
  var
    fill: fill_t;
  begin
    undefine fill;
    fill.kind := NO_FILL;
    clock(fill, true, peer_error);
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "a line is in one way at most"
  forall x: way_t do forall y: way_t do
    (x != y & stored.tags[x].valid & !stored.tags[x].other & stored.tags[y].valid & !stored.tags[y].other)
    -> stored.tags[x].line != stored.tags[y].line
  endforall endforall;

invariant "pending work can move"
  (pipeline_empty() & merge.state != MERGE_WAITING
   & !(exists e: entry_t do misses[e].state = MISS_SENT endexists))
  -> (request_count = 0 & merge.state = MERGE_FREE
      & (forall e: entry_t do misses[e].state = MISS_FREE endforall))
     | replay_ready() | first_new() < REQUEST_COUNT;
