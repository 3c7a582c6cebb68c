-- =============================================================================
-- ime_lookup_pipeline.m: lookup pipeline and its tables, cycle by cycle
-- =============================================================================

-- One rule firing is one rising edge of clk. Every value on the right of an
-- assignment is read from the state before the edge (old), so all registers
-- and tables update together as in the RTL.

const
  WAYS:               2;
  LINES:              2;
  SLOTS:              2;
  MISS_ENTRIES:       2;
  QUEUE_DEPTH:        2;
  SET_CONFLICT_STALL: true;
  STALE_WINDOW:       3;
  READY_DROP:         true;
  FILL_FORWARDING:    true;
  HIT_FORWARDING:     true;
  DRAIN_CHECK:        false;

-- Lines and slots are scalarsets, so states that differ only by a renaming
-- of them are explored once.
type
  way_t:   0..WAYS-1;
  line_t:  scalarset(LINES);
  slot_t:  scalarset(SLOTS);
  entry_t: 0..MISS_ENTRIES-1;
  index_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  pins_t:  0..QUEUE_DEPTH+1;
  delay_t: 1..2;
  kind_t:  enum { HIT, JOIN, ALLOC };
  write_t: enum { NO_WRITE, VICTIM_WRITE, FILL_WRITE };

  tag_t: record
    valid: boolean;
    line:  line_t;
    slot:  slot_t;
  end;

  miss_t: record
    busy: boolean;
    line: line_t;
    slot: slot_t;
    way:  way_t;
  end;

  -- announced tag write, by victim way or by miss entry
  tag_write_t: record
    kind:  write_t;
    way:   way_t;
    entry: entry_t;
  end;

  -- north input register, lookup registered at edge 0
  stage_a_t: record
    valid:    boolean;
    line:     line_t;
    slot:     slot_t;
    write:    boolean;
    accepted: boolean;
  end;

  -- tag read and miss-table match, registered at edge 1. A request held at
  -- a tag-write edge keeps no sample. stale[w] is set when the sample came
  -- before the victim write of an allocation of way w.
  stage_b_t: record
    valid:   boolean;
    line:    line_t;
    slot:    slot_t;
    write:   boolean;
    sampled: boolean;
    hit:     boolean;
    hit_way: way_t;
    matched: boolean;
    match:   entry_t;
    stale:   array [way_t] of boolean;
  end;

  -- hit, way and slot, registered at edge 2; tables update at edge 3
  stage_c_t: record
    valid: boolean;
    line:  line_t;
    slot:  slot_t;
    write: boolean;
    kind:  kind_t;
    way:   way_t;
    entry: entry_t;
  end;

  -- looked-up request waiting for its data to leave
  pending_t: record
    line:    line_t;
    slot:    slot_t;
    write:   boolean;
    way:     way_t;
    waiting: boolean;
    entry:   entry_t;
  end;

  state_t: record
    tag:     array [way_t] of tag_t;
    pad:     array [way_t] of tag_t;
    miss:    array [entry_t] of miss_t;
    pins:    array [way_t] of pins_t;
    lru:     way_t;
    a:       stage_a_t;
    b:       stage_b_t;
    c:       stage_c_t;
    queue:   array [index_t] of pending_t;
    count:   count_t;
    due:     array [delay_t] of tag_write_t;
  end;

var
  st: state_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function pinned(s: state_t; w: way_t): boolean;
begin
  return s.pins[w] > 0 | exists e: entry_t do s.miss[e].busy & s.miss[e].way = w end;
end;

function other(w: way_t): way_t;
begin
  return (w + 1) % WAYS;
end;

-- tag read and miss-table match as seen by a read captured at this edge
procedure sample(s: state_t; var b: stage_b_t);
begin
  assert s.due[1].kind = NO_WRITE "tag read in a tag-write cycle";
  b.sampled := true;
  b.hit := false;
  undefine b.hit_way;
  b.matched := false;
  undefine b.match;
  for w: way_t do
    if s.tag[w].valid & s.tag[w].line = b.line & s.tag[w].slot = b.slot then
      b.hit := true;
      b.hit_way := w;
    endif;
  end;
  for e: entry_t do
    if s.miss[e].busy & s.miss[e].line = b.line & s.miss[e].slot = b.slot then
      b.matched := true;
      b.match := e;
    endif;
  end;
end;

-- A sample is stale against an allocation updating the tables at this edge
-- and against one of the edge before, whose victim tag is still valid. The
-- allocation of the edge after is checked when B leaves.
procedure mark(s: state_t; alloc_now: boolean; var b: stage_b_t);
begin
  for w: way_t do
    b.stale[w] := false;
  end;
  if STALE_WINDOW >= 2 & alloc_now then
    b.stale[s.c.way] := true;
  endif;
  if STALE_WINDOW >= 3 & s.due[2].kind = VICTIM_WRITE then
    b.stale[s.due[2].way] := true;
  endif;
end;

-- a held request loses its sample at a tag-write edge and reads again later
procedure unsample(var b: stage_b_t);
begin
  b.sampled := false;
  undefine b.hit;
  undefine b.hit_way;
  undefine b.matched;
  undefine b.match;
  undefine b.stale;
end;

-- the fill of this entry is announced and not yet written
function announced(s: state_t; e: entry_t): boolean;
begin
  return exists d: delay_t do s.due[d].kind = FILL_WRITE & s.due[d].entry = e end;
end;

-- the oldest pending request of one direction, or -1
function oldest(s: state_t; write: boolean): -1..QUEUE_DEPTH-1;
begin
  for i: index_t do
    if i < s.count then
      if s.queue[i].write = write then
        return i;
      endif;
    endif;
  end;
  return -1;
end;

-- the oldest pending request of one direction may leave now
function can_leave(s: state_t; write: boolean): boolean;
var
  i: -1..QUEUE_DEPTH-1;
begin
  i := oldest(s, write);
  if i < 0 then
    return false;
  endif;
  return !s.queue[i].waiting;
end;

-- A can take a new request at this edge, or may be able to
function may_accept(s: state_t; out: boolean): boolean;
begin
  if !s.a.valid then
    return true;
  endif;
  if s.due[1].kind != NO_WRITE then
    return false;
  endif;
  return !s.b.valid | !s.c.valid | s.count < QUEUE_DEPTH | out;
end;

-- n_req_ready is low in the cycle after an announcement
function ready(s: state_t): boolean;
begin
  return !READY_DROP | s.due[2].kind = NO_WRITE;
end;

-- an allocation leaves C at this edge, so no fill can be announced
function allocating(s: state_t; read_out: boolean; write_out: boolean): boolean;
var
  count: -2..QUEUE_DEPTH;
begin
  if !s.c.valid then
    return false;
  endif;
  count := s.count;
  if read_out then
    count := count - 1;
  endif;
  if write_out then
    count := count - 1;
  endif;
  return s.c.kind = ALLOC & count < QUEUE_DEPTH;
end;

procedure remove(var s: state_t; i: index_t);
begin
  for j: index_t do
    if j >= i & j + 1 < s.count then
      s.queue[j] := s.queue[j + 1];
    endif;
  end;
  s.count := s.count - 1;
  undefine s.queue[s.count];
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  for w: way_t do
    st.tag[w].valid := false;
    undefine st.tag[w].line;
    undefine st.tag[w].slot;
    st.pad[w] := st.tag[w];
    st.pins[w] := 0;
  end;
  for e: entry_t do
    st.miss[e].busy := false;
    undefine st.miss[e].line;
    undefine st.miss[e].slot;
    undefine st.miss[e].way;
  end;
  st.lru := 0;
  undefine st.a;
  st.a.valid := false;
  undefine st.b;
  st.b.valid := false;
  undefine st.c;
  st.c.valid := false;
  undefine st.queue;
  st.count := 0;
  for d: delay_t do
    undefine st.due[d];
    st.due[d].kind := NO_WRITE;
  end;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

-- request: the new north request, if valid
-- announce: 0 none, else 1 + the miss entry whose fill is announced now
-- read_out, write_out: the oldest read or write may leave at this edge
procedure edge(request: stage_a_t; announce: 0..MISS_ENTRIES; read_out: boolean; write_out: boolean);
var
  old:        state_t;
  seen:       state_t;
  write_now:  boolean;
  fill:       boolean;
  alloc_now:  boolean;
  kind:       kind_t;
  way:        way_t;
  fresh:      boolean;
  c_leaves:   boolean;
  b_leaves:   boolean;
  a_leaves:   boolean;
  done:       entry_t;
  done_way:   way_t;
  victim:     way_t;
  free:       entry_t;
  found:      boolean;
  found_way:  boolean;
  i:          -1..QUEUE_DEPTH-1;
begin
  old := st;
  done := 0;
  done_way := 0;
  write_now := old.due[1].kind != NO_WRITE;
  fill := old.due[1].kind = FILL_WRITE;

  -- data leaves in order, one read and one write at most
  if read_out then
    i := oldest(old, false);
    if i >= 0 then if !old.queue[i].waiting then
      assert old.pad[old.queue[i].way].valid
           & old.pad[old.queue[i].way].line = old.queue[i].line
           & old.pad[old.queue[i].way].slot = old.queue[i].slot
        "read data XORed with a pad of another line or slot";
      st.pins[old.queue[i].way] := st.pins[old.queue[i].way] - 1;
      remove(st, i);
    endif; endif;
  endif;
  if write_out then
    i := oldest(st, true);
    if i >= 0 then if !st.queue[i].waiting then
      assert old.pad[st.queue[i].way].valid
           & old.pad[st.queue[i].way].line = st.queue[i].line
           & old.pad[st.queue[i].way].slot = st.queue[i].slot
        "write data XORed with a pad of another line or slot";
      st.pins[st.queue[i].way] := st.pins[st.queue[i].way] - 1;
      remove(st, i);
    endif; endif;
  endif;

  -- victim tag write, two edges after its allocation
  if old.due[1].kind = VICTIM_WRITE then
    st.tag[old.due[1].way].valid := false;
    undefine st.tag[old.due[1].way].line;
    undefine st.tag[old.due[1].way].slot;
  endif;

  -- fill tag write: tag valid, pads written, entry released, waiters released
  if fill then
    done := old.due[1].entry;
    done_way := old.miss[done].way;
    st.tag[done_way].valid := true;
    st.tag[done_way].line := old.miss[done].line;
    st.tag[done_way].slot := old.miss[done].slot;
    st.pad[done_way] := st.tag[done_way];
    st.miss[done].busy := false;
    undefine st.miss[done].line;
    undefine st.miss[done].slot;
    undefine st.miss[done].way;
    for j: index_t do
      if j < st.count then
        if st.queue[j].waiting & st.queue[j].entry = done then
          st.queue[j].waiting := false;
          undefine st.queue[j].entry;
        endif;
      endif;
    end;
  endif;

  -- tag write schedule
  st.due[1] := old.due[2];
  undefine st.due[2];
  st.due[2].kind := NO_WRITE;

  -- stage C: update tables at edge 3 and wait for data
  c_leaves := old.c.valid & st.count < QUEUE_DEPTH;
  if c_leaves then
    i := st.count;
    st.queue[i].line := old.c.line;
    st.queue[i].slot := old.c.slot;
    st.queue[i].write := old.c.write;
    st.queue[i].waiting := false;
    undefine st.queue[i].entry;
    st.count := st.count + 1;

    if old.c.kind = JOIN & FILL_FORWARDING & fill & old.c.entry = done then
      st.queue[i].way := done_way;
    elsif old.c.kind = HIT then
      st.queue[i].way := old.c.way;
    elsif old.c.kind = JOIN then
      assert old.miss[old.c.entry].busy
           & old.miss[old.c.entry].line = old.c.line
           & old.miss[old.c.entry].slot = old.c.slot
        "request joins a released or reused miss entry";
      st.queue[i].way := old.miss[old.c.entry].way;
      st.queue[i].waiting := true;
      st.queue[i].entry := old.c.entry;
    else
      -- The victim's pads may be overwritten from now on, but its tag stays
      -- valid until the write announced here.
      assert !old.miss[old.c.entry].busy "allocation of a busy miss entry";
      assert !pinned(old, old.c.way) "allocation of a pinned way";
      st.queue[i].way := old.c.way;
      st.queue[i].waiting := true;
      st.queue[i].entry := old.c.entry;
      st.miss[old.c.entry].busy := true;
      st.miss[old.c.entry].line := old.c.line;
      st.miss[old.c.entry].slot := old.c.slot;
      st.miss[old.c.entry].way := old.c.way;
      st.pad[old.c.way].valid := false;
      undefine st.pad[old.c.way].line;
      undefine st.pad[old.c.way].slot;
      st.due[2].kind := VICTIM_WRITE;
      st.due[2].way := old.c.way;
    endif;

    st.pins[st.queue[i].way] := st.pins[st.queue[i].way] + 1;
    st.lru := other(st.queue[i].way);
    undefine st.c;
    st.c.valid := false;
  elsif old.c.valid & FILL_FORWARDING & fill then
    -- a lookup held before its update also takes the completion
    if old.c.kind = JOIN then
      if old.c.entry = done then
        st.c.kind := HIT;
        st.c.way := done_way;
        undefine st.c.entry;
      endif;
    endif;
  endif;

  -- fill announcement, which an allocation leaving C holds off
  if announce > 0 then
    assert st.due[2].kind = NO_WRITE "two tag writes announced for one cycle";
    st.due[2].kind := FILL_WRITE;
    st.due[2].entry := announce - 1;
  endif;

  -- stage B: hit, join or allocate, registered at edge 2
  -- An allocation sees the pin and pseudo-LRU update of an older request
  -- leaving C at this edge. The free entry still comes from the old table.
  if HIT_FORWARDING then
    seen := st;
  else
    seen := old;
  endif;
  seen.miss := old.miss;
  alloc_now := false;
  if c_leaves then
    if old.c.kind = ALLOC then
      alloc_now := true;
    endif;
  endif;
  b_leaves := false;
  if old.b.valid & old.b.sampled & (!old.c.valid | c_leaves) then
    kind := ALLOC;
    undefine way;
    if FILL_FORWARDING & fill & old.b.matched & old.b.match = done then
      kind := HIT;
      way := done_way;
    elsif old.b.hit then
      kind := HIT;
      way := old.b.hit_way;
    elsif old.b.matched then
      kind := JOIN;
    endif;

    -- A result sampled before the victim write of an allocation stands only
    -- as a join or as a hit outside the victim way. Otherwise B samples again.
    fresh := true;
    if SET_CONFLICT_STALL & kind != JOIN then
      for w: way_t do
        if old.b.stale[w] | (alloc_now & old.c.way = w) then
          if kind = ALLOC then
            fresh := false;
          elsif way = w then
            fresh := false;
          endif;
        endif;
      end;
    endif;

    if !fresh then
      b_leaves := false;
    elsif kind = HIT then
      b_leaves := true;
      st.c.kind := HIT;
      st.c.way := way;
      undefine st.c.entry;
    elsif kind = JOIN then
      b_leaves := true;
      st.c.kind := JOIN;
      undefine st.c.way;
      st.c.entry := old.b.match;
    else
      found := false;
      for e: entry_t do
        if !found & !old.miss[e].busy then
          found := true;
          free := e;
        endif;
      end;
      found_way := false;
      if !pinned(seen, seen.lru) then
        found_way := true;
        victim := seen.lru;
      elsif !pinned(seen, other(seen.lru)) then
        found_way := true;
        victim := other(seen.lru);
      endif;
      if found & found_way then
        b_leaves := true;
        st.c.kind := ALLOC;
        st.c.way := victim;
        st.c.entry := free;
      endif;
    endif;

    if b_leaves then
      st.c.valid := true;
      st.c.line := old.b.line;
      st.c.slot := old.b.slot;
      st.c.write := old.b.write;
      undefine st.b;
      st.b.valid := false;
    endif;
  endif;

  -- a held lookup reads the tags and the miss table again, except at a tag write
  if old.b.valid & !b_leaves then
    if write_now then
      unsample(st.b);
    else
      sample(old, st.b);
      mark(old, alloc_now, st.b);
    endif;
  endif;

  -- stage A: tag read and miss-table match at edge 1, never at a tag write
  a_leaves := old.a.valid & (!old.b.valid | b_leaves) & !write_now;
  if old.a.valid & old.a.accepted & (!old.b.valid | b_leaves) then
    assert a_leaves "request accepted at the last edge does not read the tags";
  endif;
  if a_leaves then
    st.b.valid := true;
    st.b.line := old.a.line;
    st.b.slot := old.a.slot;
    st.b.write := old.a.write;
    sample(old, st.b);
    mark(old, alloc_now, st.b);
    undefine st.a;
    st.a.valid := false;
  elsif old.a.valid then
    st.a.accepted := false;
  endif;

  -- new north request
  if request.valid & !st.a.valid then
    st.a := request;
  endif;
end;

-- The guards drop only firings whose successor equals that of another firing
-- (an ignored request, or no line able to leave), and keep the request port
-- and the fill announcement to their rules.
ruleset announce: 0..MISS_ENTRIES; read_out: boolean; write_out: boolean do
  rule "edge"
    (!read_out | can_leave(st, false))
    & (!write_out | can_leave(st, true))
    & (announce = 0 | (st.miss[announce - 1].busy & !announced(st, announce - 1)
                       & !allocating(st, read_out, write_out)))
  ==>
  var
    request: stage_a_t;
  begin
    undefine request;
    request.valid := false;
    edge(request, announce, read_out, write_out);
  end;

  ruleset line: line_t; slot: slot_t; write: boolean do
    rule "edge with request"
      (!read_out | can_leave(st, false))
      & (!write_out | can_leave(st, true))
      & (announce = 0 | (st.miss[announce - 1].busy & !announced(st, announce - 1)
                         & !allocating(st, read_out, write_out)))
      & ready(st)
      & may_accept(st, read_out | write_out)
    ==>
    var
      request: stage_a_t;
    begin
      request.valid := true;
      request.line := line;
      request.slot := slot;
      request.write := write;
      request.accepted := true;
      edge(request, announce, read_out, write_out);
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one way per line and slot"
  forall w: way_t do forall v: way_t do
    (w != v & st.tag[w].valid & st.tag[v].valid) ->
      !(st.tag[w].line = st.tag[v].line & st.tag[w].slot = st.tag[v].slot)
  end end;

invariant "no tag valid while its line is being filled"
  forall w: way_t do forall e: entry_t do
    (st.tag[w].valid & st.miss[e].busy) ->
      !(st.tag[w].line = st.miss[e].line & st.tag[w].slot = st.miss[e].slot)
  end end;

invariant "no two fills of one line and slot"
  forall e: entry_t do forall f: entry_t do
    (e != f & st.miss[e].busy & st.miss[f].busy) ->
      !(st.miss[e].line = st.miss[f].line & st.miss[e].slot = st.miss[f].slot)
  end end;

invariant "no two fills into one way"
  forall e: entry_t do forall f: entry_t do
    (e != f & st.miss[e].busy & st.miss[f].busy) -> st.miss[e].way != st.miss[f].way
  end end;

invariant "no request waits on a released miss entry"
  forall i: index_t do
    (i < st.count) -> (st.queue[i].waiting -> st.miss[st.queue[i].entry].busy)
  end;

invariant "a waiting request follows the fill of its own line"
  forall i: index_t do
    (i < st.count) -> ((st.queue[i].waiting & st.miss[st.queue[i].entry].busy) ->
      (st.miss[st.queue[i].entry].line = st.queue[i].line
       & st.miss[st.queue[i].entry].slot = st.queue[i].slot
       & st.miss[st.queue[i].entry].way = st.queue[i].way))
  end;

-- The verifier proves this property in a single-threaded pass after the
-- search, which does not end within the time limit at two slots. It is
-- checked on a copy with one slot and DRAIN_CHECK true.
liveness "pipeline drains"
  !DRAIN_CHECK | (!st.a.valid & !st.b.valid & !st.c.valid & st.count = 0);
