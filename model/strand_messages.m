-- ============================================================================
-- strand_messages.m : slice messages and tables at one set
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINE_COUNT    : 2;
  WAY_COUNT     : 2;
  MISS_COUNT    : 2;
  MERGE_COUNT   : 1;
  FILL_COUNT    : MISS_COUNT + MERGE_COUNT;
  REQUEST_COUNT : 2;
  EGRESS_COUNT  : 2;
  MEMORY_COUNT  : 2;
  VERSION_COUNT : 3;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  line_t    : scalarset(LINE_COUNT);
  way_t     : scalarset(WAY_COUNT);
  entry_t   : scalarset(MISS_COUNT);
  version_t : 0..VERSION_COUNT-1;
  op_t      : enum { READ, WRITE, PARTIAL };
  message_t : enum { READ_DATA, MISS, OWN, WRITEBACK };

  -- A read carries the version it must return, a write the version it makes
  request_r : record
    op      : op_t;
    line    : line_t;
    version : version_t;
    replay  : boolean;
  end;

  -- A way may hold a line of the set that no modelled request names
  way_r : record
    valid : boolean;
    other : boolean;
    line  : line_t;
    dirty : boolean;
    data  : version_t;
  end;

  miss_r : record
    valid  : boolean;
    line   : line_t;
    marked : boolean;
    expect : version_t;
  end;

  -- Bytes of writes first to last wait here for the ownership fill
  merge_r : record
    valid : boolean;
    line  : line_t;
    first : version_t;
    last  : version_t;
    full  : boolean;
  end;

  -- Egress messages, requests held by memory and fills
  message_r : record
    kind  : message_t;
    line  : line_t;
    entry : entry_t;
    data  : version_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  golden        : array [line_t] of version_t;
  memory        : array [line_t] of version_t;
  ways          : array [way_t] of way_r;
  misses        : array [entry_t] of miss_r;
  merge         : merge_r;
  requests      : array [0..REQUEST_COUNT-1] of request_r;
  request_count : 0..REQUEST_COUNT;
  egress        : array [0..EGRESS_COUNT-1] of message_r;
  egress_count  : 0..EGRESS_COUNT;
  pending       : array [0..MEMORY_COUNT-1] of message_r;
  pending_count : 0..MEMORY_COUNT;
  fills         : array [0..FILL_COUNT-1] of message_r;
  fill_count    : 0..FILL_COUNT;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function next_version(version: version_t): version_t;
begin
  return (version + 1) % VERSION_COUNT;
end;

function previous_version(version: version_t): version_t;
begin
  return (version + VERSION_COUNT - 1) % VERSION_COUNT;
end;

function room(): 0..EGRESS_COUNT;
begin
  return EGRESS_COUNT - egress_count;
end;

function present(line: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = line endexists;
end;

function held(w: way_t): boolean;
begin
  return merge.valid & ways[w].valid & ways[w].line = merge.line;
end;

-- Ages are left out, so any valid candidate may be the victim
function victim_ok(w: way_t): boolean;
begin
  if held(w) then
    return false;
  endif;
  if exists x: way_t do !ways[x].valid & !ways[x].other endexists then
    return !ways[w].valid & !ways[w].other;
  endif;
  return true;
end;

function miss_free(): boolean;
begin
  return exists e: entry_t do !misses[e].valid endexists;
end;

function joins(request: request_r): boolean;
begin
  return request.op != READ & merge.valid & merge.line = request.line;
end;

function can_issue(request: request_r): boolean;
begin
  if joins(request) then
    return true;
  endif;
  if merge.valid & merge.line = request.line then
    return false;
  endif;
  switch request.op
  case READ:
    return miss_free() & room() >= 1;
  case WRITE:
    return room() >= 1;
  case PARTIAL:
    return !merge.valid & room() >= 1;
  endswitch;
end;

-- Only a full-line write miss allocates at issue
function request_victim_ok(request: request_r; w: way_t): boolean;
begin
  if request.op = WRITE & !joins(request) & !present(request.line) then
    return victim_ok(w);
  endif;
  return true;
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

function in_replay(line: line_t): boolean;
begin
  return exists i: 0..REQUEST_COUNT-1 do
    i < request_count & requests[i].replay & requests[i].line = line
  endexists;
end;

function replay_ready(): boolean;
var
  head: 0..REQUEST_COUNT;
begin
  head := replay_head();
  return head < REQUEST_COUNT & can_issue(requests[head]);
end;

-- Reserve for every message the fill can make: read data and a writeback
function fill_need(fill: message_r): 0..2;
begin
  if fill.kind = MISS then
    return 2;
  endif;
  return 1;
end;

function fill_ready(): boolean;
begin
  return fill_count > 0 & room() >= fill_need(fills[0]);
end;

function fill_allocates(fill: message_r): boolean;
begin
  if fill.kind = MISS then
    return misses[fill.entry].valid & !misses[fill.entry].marked & !present(fill.line);
  endif;
  return !present(fill.line);
end;

function fill_victim_ok(w: way_t): boolean;
begin
  if fill_allocates(fills[0]) then
    return victim_ok(w);
  endif;
  return true;
end;

function busy(line: line_t): boolean;
begin
  return (exists i: 0..REQUEST_COUNT-1 do
            i < request_count & requests[i].line = line endexists)
       | (exists e: entry_t do misses[e].valid & misses[e].line = line endexists)
       | (merge.valid & merge.line = line)
       | (exists i: 0..EGRESS_COUNT-1 do
            i < egress_count & egress[i].kind != READ_DATA & egress[i].line = line endexists)
       | (exists i: 0..MEMORY_COUNT-1 do
            i < pending_count & pending[i].line = line endexists)
       | (exists i: 0..FILL_COUNT-1 do
            i < fill_count & fills[i].line = line endexists);
end;

function value(line: line_t): version_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      return ways[w].data;
    endif;
  endfor;
  return memory[line];
end;

function can_move(): boolean;
begin
  return fill_ready() | replay_ready() | first_new() < REQUEST_COUNT
       | egress_count > 0 | pending_count > 0;
end;

function idle(): boolean;
begin
  return request_count = 0 & egress_count = 0 & pending_count = 0 & fill_count = 0
       & !merge.valid & !(exists e: entry_t do misses[e].valid endexists);
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------

procedure send_read_data();
begin
  assert egress_count < EGRESS_COUNT "egress overflow";
  undefine egress[egress_count];
  egress[egress_count].kind := READ_DATA;
  egress_count := egress_count + 1;
end;

procedure send(kind: message_t; line: line_t; data: version_t);
begin
  assert egress_count < EGRESS_COUNT "egress overflow";
  undefine egress[egress_count];
  egress[egress_count].kind := kind;
  egress[egress_count].line := line;
  if kind = WRITEBACK then
    egress[egress_count].data := data;
  endif;
  egress_count := egress_count + 1;
end;

procedure send_miss(line: line_t; entry: entry_t);
begin
  send(MISS, line, 0);
  egress[egress_count - 1].entry := entry;
end;

procedure mark(line: line_t);
begin
  for e: entry_t do
    if misses[e].valid & misses[e].line = line then
      misses[e].marked := true;
    endif;
  endfor;
end;

procedure allocate(w: way_t; line: line_t; dirty: boolean; data: version_t);
begin
  assert victim_ok(w) "victim is held by a merge entry";
  cover "victim chosen beside a merge-held way"
    exists x: way_t do held(x) endexists;
  if ways[w].valid & ways[w].dirty then
    send(WRITEBACK, ways[w].line, ways[w].data);
  endif;
  ways[w].valid := true;
  ways[w].other := false;
  ways[w].line := line;
  ways[w].dirty := dirty;
  ways[w].data := data;
  mark(line);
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

procedure pop_egress();
begin
  for i := 0 to EGRESS_COUNT - 1 do
    if i < EGRESS_COUNT - 1 then
      egress[i] := egress[i + 1];
    endif;
  endfor;
  undefine egress[EGRESS_COUNT - 1];
  egress_count := egress_count - 1;
end;

procedure remove_pending(index: 0..MEMORY_COUNT-1);
begin
  for i := 0 to MEMORY_COUNT - 1 do
    if i >= index & i < MEMORY_COUNT - 1 then
      pending[i] := pending[i + 1];
    endif;
  endfor;
  undefine pending[MEMORY_COUNT - 1];
  pending_count := pending_count - 1;
end;

procedure pop_fill();
begin
  for i := 0 to FILL_COUNT - 1 do
    if i < FILL_COUNT - 1 then
      fills[i] := fills[i + 1];
    endif;
  endfor;
  undefine fills[FILL_COUNT - 1];
  fill_count := fill_count - 1;
end;

-- Versions count from the memory copy of their line, which therefore stays at
-- 0. Every check compares versions for equality only, so the shift is safe and
-- it keeps runs that differ only in their write count from being stored apart.
procedure rebase(line: line_t; offset: version_t);
begin
  golden[line] := (golden[line] + VERSION_COUNT - offset) % VERSION_COUNT;
  memory[line] := (memory[line] + VERSION_COUNT - offset) % VERSION_COUNT;
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      ways[w].data := (ways[w].data + VERSION_COUNT - offset) % VERSION_COUNT;
    endif;
  endfor;
  for e: entry_t do
    if misses[e].valid & misses[e].line = line then
      misses[e].expect := (misses[e].expect + VERSION_COUNT - offset) % VERSION_COUNT;
    endif;
  endfor;
  if merge.valid & merge.line = line then
    merge.first := (merge.first + VERSION_COUNT - offset) % VERSION_COUNT;
    merge.last := (merge.last + VERSION_COUNT - offset) % VERSION_COUNT;
  endif;
  for i := 0 to REQUEST_COUNT - 1 do
    if i < request_count & requests[i].line = line then
      requests[i].version := (requests[i].version + VERSION_COUNT - offset) % VERSION_COUNT;
    endif;
  endfor;
  for i := 0 to EGRESS_COUNT - 1 do
    if i < egress_count & egress[i].kind = WRITEBACK & egress[i].line = line then
      egress[i].data := (egress[i].data + VERSION_COUNT - offset) % VERSION_COUNT;
    endif;
  endfor;
  for i := 0 to MEMORY_COUNT - 1 do
    if i < pending_count & pending[i].line = line then
      pending[i].data := (pending[i].data + VERSION_COUNT - offset) % VERSION_COUNT;
    endif;
  endfor;
  for i := 0 to FILL_COUNT - 1 do
    if i < fill_count & fills[i].line = line then
      fills[i].data := (fills[i].data + VERSION_COUNT - offset) % VERSION_COUNT;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Request issue
-- ----------------------------------------------------------------------------

procedure issue(index: 0..REQUEST_COUNT-1; victim: way_t);
var
  request : request_r;
  line    : line_t;
  found   : boolean;
begin
  request := requests[index];
  line := request.line;
  for i := 0 to REQUEST_COUNT - 1 do
    if i < index then
      assert requests[i].line != line "request issued ahead of an older request to its line";
    endif;
  endfor;
  remove_request(index);

  -- Join the merge entry
  if joins(request) then
    cover "full-line write joins a merge entry" request.op = WRITE;
    merge.last := request.version;
    if request.op = WRITE then
      merge.full := true;
    endif;
    return;
  endif;

  switch request.op

  -- Read
  case READ:
    if present(line) then
      assert value(line) = request.version "read hit returned a line other than the one at its order";
      send_read_data();
    else
      found := false;
      for e: entry_t do
        if !found & !misses[e].valid then
          cover "second miss of one line"
            exists x: entry_t do misses[x].valid & misses[x].line = line endexists;
          misses[e].valid := true;
          misses[e].line := line;
          misses[e].marked := false;
          misses[e].expect := request.version;
          send_miss(line, e);
          found := true;
        endif;
      endfor;
    endif;

  -- Full-line write
  case WRITE:
    mark(line);
    if present(line) then
      for w: way_t do
        if ways[w].valid & ways[w].line = line then
          ways[w].dirty := true;
          ways[w].data := request.version;
        endif;
      endfor;
    else
      allocate(victim, line, true, request.version);
    endif;

  -- Partial write
  case PARTIAL:
    if present(line) then
      mark(line);
      for w: way_t do
        if ways[w].valid & ways[w].line = line then
          assert ways[w].data = previous_version(request.version) "partial write merged into a stale line";
          ways[w].dirty := true;
          ways[w].data := request.version;
        endif;
      endfor;
    else
      merge.valid := true;
      merge.line := line;
      merge.first := request.version;
      merge.last := request.version;
      merge.full := false;
      send(OWN, line, 0);
    endif;

  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Fill issue
-- ----------------------------------------------------------------------------

procedure issue_fill(victim: way_t);
var
  fill   : message_r;
  base   : version_t;
  result : version_t;
begin
  fill := fills[0];
  pop_fill();

  -- Read-miss fill
  if fill.kind = MISS then
    assert misses[fill.entry].valid "fill names no outstanding miss";
    assert misses[fill.entry].line = fill.line "fill address differs from its miss entry";
    assert fill.data = misses[fill.entry].expect "read returned a line other than the one at its order";
    cover "stale read fill after a writeback of its line"
      misses[fill.entry].marked & !present(fill.line) & fill.data != memory[fill.line];
    cover "fills of one line return out of order"
      exists e: entry_t do
        e != fill.entry & misses[e].valid & misses[e].line = fill.line
      endexists;
    send_read_data();
    if !misses[fill.entry].marked & !present(fill.line) then
      allocate(victim, fill.line, false, fill.data);
    endif;
    undefine misses[fill.entry];
    misses[fill.entry].valid := false;
    return;
  endif;

  -- Ownership fill
  assert fill.kind = OWN "fill of an unknown kind";
  assert merge.valid "ownership fill with no merge entry";
  assert merge.line = fill.line "ownership fill for another line";
  cover "ownership fill meets the line a read fill allocated" present(fill.line);
  cover "ownership fill ahead of the fill of a read of its line"
    exists e: entry_t do misses[e].valid & misses[e].line = fill.line endexists;
  if present(fill.line) then
    base := value(fill.line);
  else
    base := fill.data;
  endif;
  if !merge.full then
    assert base = previous_version(merge.first) "partial write merged into a stale line";
  endif;
  result := merge.last;
  if present(fill.line) then
    for w: way_t do
      if ways[w].valid & ways[w].line = fill.line then
        ways[w].dirty := true;
        ways[w].data := result;
      endif;
    endfor;
    mark(fill.line);
  else
    allocate(victim, fill.line, true, result);
  endif;
  undefine merge;
  merge.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "empty slice"
begin
  for l: line_t do
    golden[l] := 0;
    memory[l] := 0;
  endfor;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].other := false;
  endfor;
  for e: entry_t do
    undefine misses[e];
    misses[e].valid := false;
  endfor;
  undefine merge;
  merge.valid := false;
  undefine requests;
  request_count := 0;
  undefine egress;
  egress_count := 0;
  undefine pending;
  pending_count := 0;
  undefine fills;
  fill_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Requester
-- ----------------------------------------------------------------------------

ruleset line: line_t; op: op_t do
  rule "requester sends"
    request_count < REQUEST_COUNT
  ==>
  var
    request: request_r;
  begin
    request.op := op;
    request.line := line;
    request.replay := false;
    if op != READ then
      golden[line] := next_version(golden[line]);
    endif;
    request.version := golden[line];
    requests[request_count] := request;
    request_count := request_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue arbitration
-- ----------------------------------------------------------------------------

ruleset victim: way_t do
  rule "fill issues"
    fill_ready() & fill_victim_ok(victim)
  ==>
  begin
    issue_fill(victim);
  end;
end;

-- Fill of a line that no modelled request names, so that both lines can be
-- evicted. It is issued like any read-miss fill.
ruleset victim: way_t do
  rule "fill of another line issues"
    room() >= 2 & victim_ok(victim) & !ways[victim].other
  ==>
  begin
    send_read_data();
    if ways[victim].valid & ways[victim].dirty then
      send(WRITEBACK, ways[victim].line, ways[victim].data);
    endif;
    undefine ways[victim];
    ways[victim].valid := false;
    ways[victim].other := true;
  end;
end;

ruleset index: 0..REQUEST_COUNT-1; victim: way_t do
  rule "replay head issues"
    !fill_ready()
    & index = replay_head()
    & replay_ready()
    & request_victim_ok(requests[index], victim)
  ==>
  begin
    issue(index, victim);
  end;

  rule "new request issues"
    !fill_ready()
    & !replay_ready()
    & index = first_new()
    & !in_replay(requests[index].line)
    & can_issue(requests[index])
    & request_victim_ok(requests[index], victim)
  ==>
  begin
    cover "new request passes the replay queue" replay_head() < REQUEST_COUNT;
    issue(index, victim);
  end;
end;

-- A new request to a line in the replay queue joins it even when it could issue
ruleset index: 0..REQUEST_COUNT-1 do
  rule "new request enters replay queue"
    !fill_ready()
    & !replay_ready()
    & index = first_new()
    & (in_replay(requests[index].line) | !can_issue(requests[index]))
  ==>
  begin
    requests[index].replay := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Egress and memory
-- ----------------------------------------------------------------------------

rule "read data leaves"
  egress_count > 0 & egress[0].kind = READ_DATA
==>
begin
  pop_egress();
end;

rule "writeback reaches memory"
  egress_count > 0 & egress[0].kind = WRITEBACK
==>
var
  line   : line_t;
  offset : version_t;
begin
  line := egress[0].line;
  offset := egress[0].data;
  pop_egress();
  memory[line] := offset;
  rebase(line, offset);
end;

-- Memory reads the line when the request arrives and answers later
rule "request reaches memory"
  egress_count > 0
  & (egress[0].kind = MISS | egress[0].kind = OWN)
  & pending_count < MEMORY_COUNT
==>
begin
  pending[pending_count] := egress[0];
  pending[pending_count].data := memory[egress[0].line];
  pending_count := pending_count + 1;
  pop_egress();
end;

ruleset index: 0..MEMORY_COUNT-1 do
  rule "memory answers"
    index < pending_count
  ==>
  begin
    cover "fill arrives while the egress is full of requests"
      egress_count = EGRESS_COUNT
      & forall i: 0..EGRESS_COUNT-1 do egress[i].kind = MISS | egress[i].kind = OWN endforall;
    assert fill_count < FILL_COUNT "fill arrived with no free fill slot";
    fills[fill_count] := pending[index];
    fill_count := fill_count + 1;
    remove_pending(index);
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "a line is in one way at most"
  forall x: way_t do forall y: way_t do
    (x != y & ways[x].valid & ways[y].valid) -> ways[x].line != ways[y].line
  endforall endforall;

invariant "a dirty line is never requested from memory"
  forall w: way_t do
    (ways[w].valid & ways[w].dirty)
    -> ((forall e: entry_t do
           (misses[e].valid & misses[e].line = ways[w].line) -> misses[e].marked
         endforall)
        & !(merge.valid & merge.line = ways[w].line))
  endforall;

invariant "a clean line equals memory"
  forall w: way_t do
    (ways[w].valid & !ways[w].dirty) -> ways[w].data = memory[ways[w].line]
  endforall;

invariant "a settled line holds its last write"
  forall l: line_t do
    !busy(l) -> value(l) = golden[l]
  endforall;

invariant "pending work can move"
  !idle() -> can_move();
