-- =============================================================================
-- ime_miss_protocol.m: miss controller protocol as messages
-- =============================================================================

-- A lookup is one atomic step here; the cycle-level hazards of the lookup
-- pipeline are in ime_lookup_pipeline.m. A key version counts the rotations
-- of each slot, so a pad made under an old key is told apart from a new one.

const
  WAYS:         2;
  BLOCKS:       2;
  LINES:        2;
  SLOTS:        2;
  MISS_ENTRIES: 2;
  QUEUE_DEPTH:  2;
  VERSIONS:     2;

type
  way_t:     0..WAYS-1;
  block_t:   0..BLOCKS-1;
  line_t:    0..LINES-1;
  slot_t:    0..SLOTS-1;
  entry_t:   0..MISS_ENTRIES-1;
  index_t:   0..QUEUE_DEPTH-1;
  count_t:   0..QUEUE_DEPTH;
  version_t: 0..VERSIONS-1;
  rotate_t:  enum { IDLE, DRAIN, WALK };

  pad_t: record
    valid:   boolean;
    line:    line_t;
    slot:    slot_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    line:  line_t;
    slot:  slot_t;
  end;

  miss_t: record
    busy:    boolean;
    line:    line_t;
    slot:    slot_t;
    way:     way_t;
    job:     boolean;
    written: array [block_t] of boolean;
  end;

  -- pad block from the generator to the fill port
  fill_t: record
    sent:    boolean;
    version: version_t;
  end;

  -- accepted request, from lookup to its data leaving
  request_t: record
    line:    line_t;
    slot:    slot_t;
    version: version_t;
    write:   boolean;
    way:     way_t;
    waiting: boolean;
    entry:   entry_t;
    data:    boolean;
  end;

var
  tag:          array [way_t] of tag_t;
  pad:          array [way_t] of array [block_t] of pad_t;
  miss:         array [entry_t] of miss_t;
  fill:         array [entry_t] of array [block_t] of fill_t;
  queue:        array [index_t] of request_t;
  count:        count_t;
  lru:          way_t;
  key_version:  array [slot_t] of version_t;
  rotate:       rotate_t;
  rotate_slot:  slot_t;
  walk_way:     way_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function pinned(w: way_t): boolean;
begin
  return (exists i: index_t do i < count & queue[i].way = w end)
       | (exists e: entry_t do miss[e].busy & miss[e].way = w end);
end;

function other(w: way_t): way_t;
begin
  return (w + 1) % WAYS;
end;

function slot_in_flight(k: slot_t): boolean;
begin
  return (exists i: index_t do i < count & queue[i].slot = k end)
       | (exists e: entry_t do miss[e].busy & miss[e].slot = k end);
end;

function oldest(write: boolean): -1..QUEUE_DEPTH-1;
begin
  for i: index_t do
    if i < count then
      if queue[i].write = write then
        return i;
      endif;
    endif;
  end;
  return -1;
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

procedure check_pad(i: index_t);
begin
  for b: block_t do
    assert pad[queue[i].way][b].valid
         & pad[queue[i].way][b].line = queue[i].line
         & pad[queue[i].way][b].slot = queue[i].slot
         & pad[queue[i].way][b].version = queue[i].version
      "data XORed with a pad of another line, slot or key";
  end;
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  for w: way_t do
    tag[w].valid := false;
    undefine tag[w].line;
    undefine tag[w].slot;
    for b: block_t do
      pad[w][b].valid := false;
      undefine pad[w][b].line;
      undefine pad[w][b].slot;
      undefine pad[w][b].version;
    end;
  end;
  for e: entry_t do
    undefine miss[e];
    miss[e].busy := false;
    for b: block_t do
      fill[e][b].sent := false;
      undefine fill[e][b].version;
    end;
  end;
  undefine queue;
  count := 0;
  lru := 0;
  for k: slot_t do
    key_version[k] := 0;
  end;
  rotate := IDLE;
  undefine rotate_slot;
  undefine walk_way;
end;

-- =============================================================================
-- Lookup: hit, join or allocate
-- =============================================================================

ruleset l: line_t; k: slot_t; write: boolean do
rule "lookup"
  count < QUEUE_DEPTH & !(rotate != IDLE & rotate_slot = k)
==>
var
  hit:    boolean;
  way:    way_t;
  joined: boolean;
  entry:  entry_t;
  found:  boolean;
begin
  hit := false;
  joined := false;
  for w: way_t do
    if tag[w].valid & tag[w].line = l & tag[w].slot = k then
      hit := true;
      way := w;
    endif;
  end;
  for e: entry_t do
    if miss[e].busy & miss[e].line = l & miss[e].slot = k then
      assert !hit "line resident and being filled at once";
      joined := true;
      entry := e;
      way := miss[e].way;
    endif;
  end;

  if !hit & !joined then
    found := false;
    for e: entry_t do
      if !found & !miss[e].busy then
        found := true;
        entry := e;
      endif;
    end;
    if !found then
      return;
    endif;

    -- pseudo-LRU choice among the unpinned ways, else wait
    if !pinned(lru) then
      way := lru;
    elsif !pinned(other(lru)) then
      way := other(lru);
    else
      return;
    endif;

    -- victim invalidation and a pad job
    tag[way].valid := false;
    undefine tag[way].line;
    undefine tag[way].slot;
    miss[entry].busy := true;
    miss[entry].line := l;
    miss[entry].slot := k;
    miss[entry].way := way;
    miss[entry].job := true;
    for b: block_t do
      miss[entry].written[b] := false;
    end;
  endif;

  queue[count].line := l;
  queue[count].slot := k;
  queue[count].version := key_version[k];
  queue[count].write := write;
  queue[count].way := way;
  queue[count].waiting := !hit;
  if hit then
    undefine queue[count].entry;
  else
    queue[count].entry := entry;
  endif;
  queue[count].data := false;
  count := count + 1;
  lru := other(way);
end;
end;

-- =============================================================================
-- Pad generator and fill
-- =============================================================================

-- The job reads the slot key when it starts, as the ring does.
ruleset e: entry_t do
rule "pad job starts"
  miss[e].busy & miss[e].job
==>
begin
  miss[e].job := false;
  for b: block_t do
    fill[e][b].sent := true;
    fill[e][b].version := key_version[miss[e].slot];
  end;
end;
end;

ruleset e: entry_t; b: block_t do
rule "pad block written"
  fill[e][b].sent
==>
var
  way: way_t;
begin
  assert miss[e].busy "pad block for a released miss entry";
  assert !miss[e].written[b] "pad block written twice";
  way := miss[e].way;
  pad[way][b].valid := true;
  pad[way][b].line := miss[e].line;
  pad[way][b].slot := miss[e].slot;
  pad[way][b].version := fill[e][b].version;
  fill[e][b].sent := false;
  undefine fill[e][b].version;
  miss[e].written[b] := true;

  -- fourth block: tag valid, entry released, waiting requests go on
  if forall c: block_t do miss[e].written[c] end then
    tag[way].valid := true;
    tag[way].line := miss[e].line;
    tag[way].slot := miss[e].slot;
    for i: index_t do
      if i < count then
        if queue[i].waiting & queue[i].entry = e then
          queue[i].waiting := false;
          undefine queue[i].entry;
        endif;
      endif;
    end;
    undefine miss[e];
    miss[e].busy := false;
  endif;
end;
end;

-- =============================================================================
-- Data channels, in order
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

rule "read line returns south"
  exists i: index_t do i < count & !queue[i].write & !queue[i].data end
==>
begin
  for i: index_t do
    if i < count then
      if !queue[i].write & !queue[i].data then
        queue[i].data := true;
        return;
      endif;
    endif;
  end;
end;

ruleset write: boolean do
rule "line leaves"
  oldest(write) >= 0
==>
var
  i: index_t;
begin
  i := oldest(write);
  if queue[i].data & !queue[i].waiting then
    check_pad(i);
    remove(i);
  endif;
end;
end;

-- =============================================================================
-- Key rotation and flush
-- =============================================================================

ruleset k: slot_t do
rule "rotate command"
  rotate = IDLE & key_version[k] < VERSIONS - 1
==>
begin
  rotate := DRAIN;
  rotate_slot := k;
end;
end;

rule "key swap"
  rotate = DRAIN & !slot_in_flight(rotate_slot)
==>
begin
  key_version[rotate_slot] := key_version[rotate_slot] + 1;
  rotate := WALK;
  walk_way := 0;
end;

rule "flush walk"
  rotate = WALK
==>
begin
  if tag[walk_way].valid then
    if tag[walk_way].slot = rotate_slot then
      tag[walk_way].valid := false;
      undefine tag[walk_way].line;
      undefine tag[walk_way].slot;
    endif;
  endif;
  if walk_way = WAYS - 1 then
    rotate := IDLE;
    undefine rotate_slot;
    undefine walk_way;
  else
    walk_way := walk_way + 1;
  endif;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one way per line and slot"
  forall w: way_t do forall v: way_t do
    (w != v & tag[w].valid & tag[v].valid) ->
      !(tag[w].line = tag[v].line & tag[w].slot = tag[v].slot)
  end end;

invariant "a valid tag has its pads"
  forall w: way_t do tag[w].valid ->
    forall b: block_t do
      pad[w][b].valid & pad[w][b].line = tag[w].line & pad[w][b].slot = tag[w].slot
    end
  end;

invariant "a valid tag holds pads of the current key"
  forall w: way_t do tag[w].valid ->
    (rotate = WALK & tag[w].slot = rotate_slot)
    | forall b: block_t do pad[w][b].version = key_version[tag[w].slot] end
  end;

invariant "no two fills into one way"
  forall e: entry_t do forall f: entry_t do
    (e != f & miss[e].busy & miss[f].busy) -> miss[e].way != miss[f].way
  end end;

liveness "engine drains"
  count = 0 & rotate = IDLE & forall e: entry_t do !miss[e].busy end;
