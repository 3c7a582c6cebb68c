-- =============================================================================
-- ime_south_protocol.m: south channels, write credits and macro reservation
-- =============================================================================

-- Every set lies in one half, so a pad macro is named by way and block alone
-- and the sets share it, as the RTL index {way, block, set[8]} does.

-- READ_LIMIT equal to TRACKER stands for the lookup's own read count, which
-- lets no more reads past the lookup than the read tracker holds (29 counted
-- and three in the pipeline against 32 lines).
const
  SETS:                 2;
  WAYS:                 1;
  BLOCKS:               2;
  LINES:                2;
  MISS_ENTRIES:         1;
  DEPTH:                3;
  TRACKER:              1;
  READ_LIMIT:           1;
  CREDITS:              1;
  CONTROLLER_WAITS:     true;
  RESERVE_NEEDS_CREDIT: true;

type
  set_t:    0..SETS-1;
  way_t:    0..WAYS-1;
  block_t:  0..BLOCKS-1;
  beats_t:  0..BLOCKS;
  line_t:   0..LINES-1;
  entry_t:  0..MISS_ENTRIES-1;
  misses_t: 0..MISS_ENTRIES;
  index_t:  0..DEPTH-1;
  count_t:  0..DEPTH;

  tag_t: record
    valid: boolean;
    line:  line_t;
  end;

  pad_t: record
    valid: boolean;
    line:  line_t;
  end;

  -- busy miss entry, in allocation order, which is the fill order
  miss_t: record
    line:    line_t;
    way:     way_t;
    written: beats_t;
  end;

  -- accepted request, from lookup until it retires
  request_t: record
    line:     line_t;
    write:    boolean;
    way:      way_t;
    waiting:  boolean;
    sent:     boolean;
    data:     boolean;
    issued:   beats_t;
    taken:    beats_t;
    answered: boolean;
  end;

var
  tag:    array [set_t] of array [way_t] of tag_t;
  pad:    array [set_t] of array [way_t] of array [block_t] of pad_t;
  miss:   array [entry_t] of miss_t;
  misses: misses_t;
  queue:  array [index_t] of request_t;
  count:  count_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function pinned(s: set_t; w: way_t): boolean;
begin
  return (exists i: index_t do
            i < count & set_of(queue[i].line) = s & queue[i].way = w end)
       | (exists e: entry_t do
            e < misses & set_of(miss[e].line) = s & miss[e].way = w end);
end;

function reads(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < count then
      if !queue[i].write then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- reads pushed into the read tracker
function tracked(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < count then
      if !queue[i].write & queue[i].sent then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- beats issued and not yet taken south, one credit each
function in_flight(): 0..DEPTH*BLOCKS;
var
  n: 0..DEPTH*BLOCKS;
begin
  n := 0;
  for i: index_t do
    if i < count then
      if queue[i].write then
        n := n + queue[i].issued - queue[i].taken;
      endif;
    endif;
  end;
  return n;
end;

-- oldest write with a beat left to issue, the front of the write stream
function front(): -1..DEPTH-1;
begin
  for i: index_t do
    if i < count then
      if queue[i].write & queue[i].issued < BLOCKS then
        return i;
      endif;
    endif;
  end;
  return -1;
end;

-- oldest write with a beat waiting in the south output
function south_beat(): -1..DEPTH-1;
begin
  for i: index_t do
    if i < count then
      if queue[i].write & queue[i].taken < queue[i].issued then
        return i;
      endif;
    endif;
  end;
  return -1;
end;

function oldest_unsent(): -1..DEPTH-1;
begin
  for i: index_t do
    if i < count then
      if !queue[i].sent then
        return i;
      endif;
    endif;
  end;
  return -1;
end;

function oldest_unanswered(): -1..DEPTH-1;
begin
  for i: index_t do
    if i < count then
      if !queue[i].write & !queue[i].answered then
        return i;
      endif;
    endif;
  end;
  return -1;
end;

function oldest_read(): -1..DEPTH-1;
begin
  for i: index_t do
    if i < count then
      if !queue[i].write then
        return i;
      endif;
    endif;
  end;
  return -1;
end;

-- The front write reserves the macro of its next beat once the line is
-- resident and a beat is buffered. The release RTL does so without a credit.
function reserved(w: way_t; b: block_t): boolean;
var
  f: -1..DEPTH-1;
begin
  f := front();
  if f < 0 then
    return false;
  endif;
  return !queue[f].waiting & queue[f].data
       & (!RESERVE_NEEDS_CREDIT | in_flight() < CREDITS)
       & queue[f].way = w & queue[f].issued = b;
end;

function write_pending(i: index_t): boolean;
begin
  return exists j: index_t do
           j < i & queue[j].write & queue[j].line = queue[i].line
           & queue[j].taken < BLOCKS
         end;
end;

procedure remove(i: index_t);
begin
  for j: index_t do
    if j >= i & j + 1 < count then
      queue[j] := queue[j + 1];
    endif;
  end;
  count := count - 1;
  undefine queue[count];
end;

procedure remove_miss();
begin
  for e: entry_t do
    if e + 1 < misses then
      miss[e] := miss[e + 1];
    endif;
  end;
  misses := misses - 1;
  undefine miss[misses];
end;

procedure check_pad(i: index_t; b: block_t);
var
  s: set_t;
begin
  s := set_of(queue[i].line);
  assert pad[s][queue[i].way][b].valid
       & pad[s][queue[i].way][b].line = queue[i].line
    "data XORed with a pad of another line";
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      tag[s][w].valid := false;
      undefine tag[s][w].line;
      for b: block_t do
        pad[s][w][b].valid := false;
        undefine pad[s][w][b].line;
      end;
    end;
  end;
  undefine miss;
  misses := 0;
  undefine queue;
  count := 0;
end;

-- =============================================================================
-- Lookup: hit, join or allocate
-- =============================================================================

-- The lookup counts reads from here until they leave north
ruleset l: line_t; write: boolean do
rule "request"
  count < DEPTH & (write | reads() < READ_LIMIT)
==>
var
  s:      set_t;
  hit:    boolean;
  joined: boolean;
  found:  boolean;
  way:    way_t;
begin
  s := set_of(l);
  hit := false;
  joined := false;
  for w: way_t do
    if tag[s][w].valid & tag[s][w].line = l then
      hit := true;
      way := w;
    endif;
  end;
  for e: entry_t do
    if e < misses then
      if miss[e].line = l then
        assert !hit "line resident and being filled at once";
        joined := true;
        way := miss[e].way;
      endif;
    endif;
  end;

  if !hit & !joined then
    if misses = MISS_ENTRIES then
      return;
    endif;
    found := false;
    for w: way_t do
      if !found & !pinned(s, w) then
        found := true;
        way := w;
      endif;
    end;
    if !found then
      return;
    endif;

    -- victim invalidation and the pad job
    tag[s][way].valid := false;
    undefine tag[s][way].line;
    miss[misses].line := l;
    miss[misses].way := way;
    miss[misses].written := 0;
    misses := misses + 1;
  endif;

  queue[count].line := l;
  queue[count].write := write;
  queue[count].way := way;
  queue[count].waiting := !hit;
  queue[count].sent := false;
  if write then
    queue[count].data := false;
    queue[count].issued := 0;
    queue[count].taken := 0;
  else
    queue[count].answered := false;
  endif;
  count := count + 1;
end;
end;

-- =============================================================================
-- Fill
-- =============================================================================

-- Blocks reach the pad store in allocation order through one held register,
-- so a block refused at its macro stops every later block.
rule "pad block written"
  misses > 0 & !reserved(miss[0].way, miss[0].written)
==>
var
  s: set_t;
  w: way_t;
  l: line_t;
begin
  l := miss[0].line;
  s := set_of(l);
  w := miss[0].way;
  assert !tag[s][w].valid "pad block written into a resident way";
  pad[s][w][miss[0].written].valid := true;
  pad[s][w][miss[0].written].line := l;
  miss[0].written := miss[0].written + 1;

  -- last block: tag valid, entry released, waiting requests go on
  if miss[0].written = BLOCKS then
    tag[s][w].valid := true;
    tag[s][w].line := l;
    for i: index_t do
      if i < count then
        if queue[i].line = l then
          assert queue[i].waiting "request of a line in fill found resident";
          queue[i].waiting := false;
        endif;
      endif;
    end;
    remove_miss();
  endif;
end;

-- =============================================================================
-- South request queue, in order
-- =============================================================================

-- A read leaves only when the read tracker has a line for it
rule "request taken south"
  oldest_unsent() >= 0
==>
var
  i: index_t;
begin
  i := oldest_unsent();
  if !queue[i].write & tracked() = TRACKER then
    return;
  endif;
  queue[i].sent := true;
  if queue[i].write & queue[i].taken = BLOCKS then
    remove(i);
  endif;
end;

-- =============================================================================
-- Write stream and south write data
-- =============================================================================

rule "write line arrives north"
  exists i: index_t do i < count & queue[i].write & !queue[i].data end
==>
begin
  for i: index_t do
    if i < count then
      if queue[i].write & !queue[i].data then
        queue[i].data := true;
        return;
      endif;
    endif;
  end;
end;

rule "beat issues"
  front() >= 0
==>
var
  i: index_t;
begin
  i := front();
  if queue[i].waiting | !queue[i].data | in_flight() = CREDITS then
    return;
  endif;
  check_pad(i, queue[i].issued);
  queue[i].issued := queue[i].issued + 1;
end;

-- A waiting controller takes a write's beats only after its request
rule "beat taken south"
  south_beat() >= 0
==>
var
  i: index_t;
begin
  i := south_beat();
  if CONTROLLER_WAITS & !queue[i].sent then
    return;
  endif;
  assert queue[i].data "write beat sent south before its line arrived north";
  assert !exists j: index_t do j < i & queue[j].write & queue[j].taken < BLOCKS end
    "write beat ahead of an older write's data";
  queue[i].taken := queue[i].taken + 1;
  if queue[i].taken = BLOCKS & queue[i].sent then
    remove(i);
  endif;
end;

-- =============================================================================
-- Read data, in order
-- =============================================================================

-- The controller answers reads in order, and a read only after the data of
-- every older write of its line.
rule "read line returns south"
  oldest_unanswered() >= 0
==>
var
  i: index_t;
begin
  i := oldest_unanswered();
  if !queue[i].sent | write_pending(i) then
    return;
  endif;
  queue[i].answered := true;
end;

-- The pad reads of a read lose to the write stream at a reserved macro
rule "read line leaves north"
  oldest_read() >= 0
==>
var
  i: index_t;
begin
  i := oldest_read();
  if !queue[i].answered | queue[i].waiting then
    return;
  endif;
  if exists b: block_t do reserved(queue[i].way, b) end then
    return;
  endif;
  assert queue[i].sent "read data for a read not sent south";
  for b: block_t do
    check_pad(i, b);
  end;
  remove(i);
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one way per line"
  forall s: set_t do forall w: way_t do forall v: way_t do
    (w != v & tag[s][w].valid & tag[s][v].valid) -> tag[s][w].line != tag[s][v].line
  end end end;

invariant "a valid tag has its pads"
  forall s: set_t do forall w: way_t do tag[s][w].valid ->
    forall b: block_t do pad[s][w][b].valid & pad[s][w][b].line = tag[s][w].line end
  end end;

invariant "no two fills into one way"
  forall e: entry_t do forall f: entry_t do
    (e < misses & f < misses & e != f) ->
      !(set_of(miss[e].line) = set_of(miss[f].line) & miss[e].way = miss[f].way)
  end end;

invariant "write beats within the credits"
  in_flight() <= CREDITS;

invariant "reads within the read tracker"
  tracked() <= TRACKER;

invariant "a waiting request follows the fill of its own line"
  forall i: index_t do (i < count & queue[i].waiting) ->
    exists e: entry_t do e < misses & miss[e].line = queue[i].line & miss[e].way = queue[i].way end
  end;

liveness "engine drains"
  count = 0 & misses = 0;
