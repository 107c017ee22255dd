-- SIZES

const
  SM_COUNT: 2;
  WAY_COUNT: 2;           -- one set
  BLOCK_COUNT: 2;
  ENTRY_COUNT: 4;
  RECORD_COUNT: 4;
  ID_COUNT: 3;            -- outstanding requests per SM
  SM_CREDITS: 2;
  FILL_DEPTH: 1;          -- below ID_COUNT, so the walk can stall
  RESERVE: 3;             -- slots in flight between the compare and the stations
  AGE_MAX: 1;

  EVENT_NONE: 0;
  EVENT_L2_RETURN: 1;
  EVENT_INVALIDATE: 2;

-- TYPES

type
  sm_t: 0..SM_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  way_t: scalarset(WAY_COUNT);
  block_t: scalarset(BLOCK_COUNT);
  record_t: scalarset(RECORD_COUNT);
  id_t: scalarset(ID_COUNT);
  age_t: 0..AGE_MAX;      -- invalidates seen, saturating

  entry_state_t: enum { FREE, WAIT_WAY, NEED_L2, WAIT_L2, FILLING, DRAIN };
  kind_t: enum { NONE, LOOKUP, HIT, FILL, MISS_WRITE, MISS };

  texels_t: record
    block: block_t;
    age: age_t;
  end;

  tag_rec: record
    written: boolean;
    block: block_t;
  end;

  entry_rec: record
    state: entry_state_t;
    block: block_t;
    way: way_t;
    marked: boolean;
    head: record_t;
    walk: 0..RECORD_COUNT;     -- records on the list
  end;

  waiter_rec: record
    used: boolean;             -- free bitmap, flops
    written: boolean;
    sm: sm_t;
    id: id_t;
    has_next: boolean;
    next: record_t;
  end;

  fill_item: record
    id: id_t;
    way: way_t;
    spoiled: boolean;          -- way taken as a victim since the push
  end;

  fill_rec: record
    count: 0..FILL_DEPTH;
    item: array [0..FILL_DEPTH-1] of fill_item;
    waited: 0..2;
  end;

  -- One slot in the bank: the input register in b0 and b1, the decision
  -- register in b2 and b3, the output side in b4 and b5.
  stage_rec: record
    kind: kind_t;
    permit: boolean;
    sm: sm_t;
    id: id_t;
    block: block_t;
    tag: array [way_t] of tag_rec;
    way: way_t;
    entry: entry_t;
    waiter_index: record_t;
    spoiled: boolean;
  end;

  announce_rec: record
    sm: sm_t;
    open: boolean;
    permit: boolean;
  end;

  sampled_rec: record
    valid: boolean;
    id: id_t;
    block: block_t;
  end;

  request_rec: record
    busy: boolean;
    block: block_t;
    age: age_t;
  end;

  fetch_rec: record
    busy: boolean;
    age: age_t;
  end;

  fill_path_rec: record
    step: 0..2;                -- 0 free, 1 macros 0/1 next, 2 tag next
    entry: entry_t;
    texels: texels_t;
  end;

  settle_rec: record
    busy: boolean;
    entry: entry_t;
    count: 0..1;
  end;

  walk_rec: record
    busy: boolean;
    entry: entry_t;
    waiter_index: record_t;
  end;

  unpin_rec: record
    valid: boolean;
    way: way_t;
  end;

-- STATE

var
  phase: 0..1;                 -- 0: b0, b2, b4 (phase A)

  tags: array [way_t] of tag_rec;
  valid: array [way_t] of boolean;
  low01: array [way_t] of texels_t;     -- data macros 0 and 1
  high23: array [way_t] of texels_t;    -- data macros 2 and 3
  plru: way_t;                          -- way to replace next

  entry: array [entry_t] of entry_rec;
  waiter: array [record_t] of waiter_rec;
  fill: array [sm_t] of fill_rec;

  s0: stage_rec;
  s2: stage_rec;
  s4: stage_rec;

  fill_path: fill_path_rec;
  settle: settle_rec;
  walk: walk_rec;
  unpin: unpin_rec;            -- way released by a b4 fill read, retried in phase B
  fetch: array [entry_t] of fetch_rec;

  current: announce_rec;       -- slot being presented
  announced: announce_rec;     -- slot after it
  sampled: sampled_rec;        -- station request register
  credits: array [sm_t] of 0..SM_CREDITS;

  request: array [sm_t] of array [id_t] of request_rec;
  invalidated: boolean;

  present: sampled_rec;        -- what the L1 drives this cycle

-- TABLE QUERIES

function free_entries(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function free_records(): 0..RECORD_COUNT;
var n: 0..RECORD_COUNT;
begin
  n := 0;
  for r: record_t do
    if !waiter[r].used then n := n + 1; endif;
  endfor;
  return n;
end;

function hold(): boolean;
begin
  return free_entries() <= RESERVE | free_records() <= RESERVE;
end;

function fill_pending(k: sm_t): boolean;
begin
  return fill[k].count > 0 & fill[k].waited = 2;
end;

function has_way(s: entry_state_t): boolean;
begin
  return s != FREE & s != WAIT_WAY;
end;

-- PINNED WAYS
-- A way stays pinned after its entry is freed, while a fill return of its
-- line waits in a fill buffer or has yet to read the line at b3 or b4.

function held_by_entry(w: way_t): boolean;
begin
  return exists e: entry_t do has_way(entry[e].state) & entry[e].way = w endexists;
end;

function held_by_buffer(w: way_t): boolean;
begin
  return exists k: sm_t do
           exists f: 0..FILL_DEPTH-1 do f < fill[k].count & fill[k].item[f].way = w endexists
         endexists;
end;

function held_by_stage(s: stage_rec; w: way_t): boolean;
begin
  return s.kind = FILL & s.way = w;
end;

function pinned(w: way_t): boolean;
begin
  return held_by_entry(w) | held_by_buffer(w) | held_by_stage(s2, w) | held_by_stage(s4, w);
end;

function matching(e: entry_t; b: block_t): boolean;
begin
  return entry[e].state != FREE & entry[e].state != DRAIN
         & !entry[e].marked & entry[e].block = b;
end;

function age_up(a: age_t): age_t;
begin
  if a < AGE_MAX then return a + 1; endif;
  return a;
end;

procedure touch(w: way_t);
begin
  for v: way_t do
    if v != w then plru := v; endif;
  endfor;
end;

procedure check_texels(t: texels_t; k: sm_t; i: id_t);
begin
  if !request[k][i].busy then
    error "data read for a request that is not outstanding";
  endif;
  if t.block != request[k][i].block then
    error "return carries another block";
  endif;
  if t.age > request[k][i].age then
    error "return carries texels read before an invalidate that preceded the request";
  endif;
end;

procedure give_credit(k: sm_t);
begin
  if credits[k] = SM_CREDITS then
    error "station credit beyond the L1 return buffer";
  endif;
  credits[k] := credits[k] + 1;
end;

procedure clear_stage(var s: stage_rec);
begin
  undefine s;
  s.kind := NONE;
  s.permit := false;
end;

-- Marks every fill return that has been pushed for the line of way w. The
-- flag feeds only the read check below.
procedure spoil(w: way_t);
begin
  for k: sm_t do
    for f := 0 to FILL_DEPTH-1 do
      if f < fill[k].count & fill[k].item[f].way = w then
        fill[k].item[f].spoiled := true;
      endif;
    endfor;
  endfor;
  if held_by_stage(s2, w) then s2.spoiled := true; endif;
  if held_by_stage(s4, w) then s4.spoiled := true; endif;
end;

procedure check_line_kept(s: stage_rec);
begin
  if s.spoiled then
    error "fill return reads a line chosen as a victim after its push";
  endif;
end;

-- COMPARE (b2)

procedure compare();
var hit: boolean; hit_way: way_t; matched: boolean; match_entry: entry_t;
    found: boolean; k: sm_t; victim_found: boolean; victim: way_t;
begin
  k := s2.sm;

  if s2.kind = NONE then
    if s2.permit & fill[k].count > 0 then
      s2.kind := FILL;
      s2.id := fill[k].item[0].id;
      s2.way := fill[k].item[0].way;
      s2.spoiled := fill[k].item[0].spoiled;
      for n := 0 to FILL_DEPTH-1 do
        if n + 1 < FILL_DEPTH then
          fill[k].item[n] := fill[k].item[n+1];
        endif;
      endfor;
      undefine fill[k].item[FILL_DEPTH-1];
      fill[k].count := fill[k].count - 1;
      fill[k].waited := 0;
    endif;
    return;
  endif;

  if fill[k].count > 0 & fill[k].waited < 2 then
    fill[k].waited := fill[k].waited + 1;
  endif;

  -- tag hit first, then the miss table
  hit := false;
  for w: way_t do
    if !hit & valid[w] & s2.tag[w].written & s2.tag[w].block = s2.block then
      hit := true;
      hit_way := w;
    endif;
  endfor;
  matched := false;
  for e: entry_t do
    if !matched & matching(e, s2.block) then
      matched := true;
      match_entry := e;
    endif;
  endfor;
  undefine s2.tag;

  if hit then
    s2.kind := HIT;
    s2.way := hit_way;
    touch(hit_way);
    return;
  endif;

  found := false;
  for r: record_t do
    if !found & !waiter[r].used then
      found := true;
      waiter[r].used := true;
      s2.waiter_index := r;
    endif;
  endfor;
  if !found then
    error "waiter allocation found no free record";
  endif;
  s2.kind := MISS_WRITE;

  if matched then
    s2.entry := match_entry;
    return;
  endif;

  found := false;
  for e: entry_t do
    if !found & entry[e].state = FREE then
      found := true;
      s2.entry := e;
    endif;
  endfor;
  if !found then
    error "miss allocation found no free entry";
  endif;

  victim_found := false;
  if !pinned(plru) then
    victim_found := true;
    victim := plru;
  else
    for w: way_t do
      if !victim_found & !pinned(w) then
        victim_found := true;
        victim := w;
      endif;
    endfor;
  endif;

  alias a: entry[s2.entry] do
    a.block := s2.block;
    a.marked := false;
    a.walk := 0;
    if victim_found then
      a.way := victim;
      a.state := NEED_L2;
      valid[victim] := false;
      spoil(victim);
    else
      a.state := WAIT_WAY;
    endif;
  endalias;
end;

-- WAITER RECORD WRITE (b3)
-- The head pointer moves with the record write, in the same phase B edge
-- as a walk push, so a merge into an entry under walk would lose one of
-- the two head updates.

procedure write_record();
var r: record_t; e: entry_t;
begin
  r := s2.waiter_index;
  e := s2.entry;
  waiter[r].written := true;
  waiter[r].sm := s2.sm;
  waiter[r].id := s2.id;
  if entry[e].walk > 0 then
    waiter[r].has_next := true;
    waiter[r].next := entry[e].head;
  else
    waiter[r].has_next := false;
  endif;
  entry[e].head := r;
  entry[e].walk := entry[e].walk + 1;
  s2.kind := MISS;
  undefine s2.waiter_index;
end;

-- SM RETURN (b5)

procedure deliver();
var k: sm_t; i: id_t;
begin
  k := s4.sm;
  if s4.kind = HIT | s4.kind = FILL then
    i := s4.id;
    if !s4.permit then
      error "return in a slot without a permit";
    endif;
    if !request[k][i].busy then
      error "return for a request that is not outstanding";
    endif;
    undefine request[k][i];
    request[k][i].busy := false;
    give_credit(k);
  elsif s4.permit then
    give_credit(k);
  endif;
end;

-- STATION
-- A slot for the bank carries a permit whenever the SM has a credit, also
-- when it is closed for hold, so that fill returns drain while the bank
-- refuses requests.

procedure announce(k: sm_t);
begin
  announced.sm := k;
  announced.permit := credits[k] > 0;
  announced.open := credits[k] > 0 & !hold() & !fill_pending(k);
  if announced.permit then
    credits[k] := credits[k] - 1;
  endif;
end;

-- FILL PATH

procedure tag_write();
var e: entry_t; w: way_t;
begin
  e := fill_path.entry;
  w := entry[e].way;
  tags[w].written := true;
  tags[w].block := entry[e].block;
  high23[w] := fill_path.texels;
  undefine fill_path;
  fill_path.step := 0;
  if settle.busy then
    error "second fill settling";
  endif;
  settle.busy := true;
  settle.entry := e;
  settle.count := 0;
end;

-- Valid is set, and FILLING ends, two edges after the tag write. A
-- lookup whose tag read came before the write compares inside this
-- window and merges instead of hitting on the old tag.
procedure settle_step();
var e: entry_t;
begin
  if settle.busy then
    if settle.count = 0 then
      settle.count := 1;
    else
      e := settle.entry;
      if !entry[e].marked then
        valid[entry[e].way] := true;
        touch(entry[e].way);
      endif;
      entry[e].state := DRAIN;
      undefine settle;
      settle.busy := false;
    endif;
  endif;
end;

procedure walk_push();
var e: entry_t; r: record_t; k: sm_t;
begin
  e := walk.entry;
  r := walk.waiter_index;
  k := waiter[r].sm;
  if !waiter[r].used | !waiter[r].written then
    error "walk read a record that holds no waiter";
  endif;
  if fill[k].count < FILL_DEPTH then
    fill[k].item[fill[k].count].id := waiter[r].id;
    fill[k].item[fill[k].count].way := entry[e].way;
    fill[k].item[fill[k].count].spoiled := false;
    fill[k].count := fill[k].count + 1;
    if waiter[r].has_next then
      entry[e].head := waiter[r].next;
    else
      undefine entry[e].head;
    endif;
    entry[e].walk := entry[e].walk - 1;
    if entry[e].walk = 0 then
      undefine entry[e];
      entry[e].state := FREE;
    endif;
    undefine waiter[r];
    waiter[r].used := false;
    waiter[r].written := false;
    undefine walk;
    walk.busy := false;
  endif;
end;

procedure walk_read();
var done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & entry[e].state = DRAIN & entry[e].walk > 0 then
      done := true;
      walk.busy := true;
      walk.entry := e;
      walk.waiter_index := entry[e].head;
    endif;
  endfor;
end;

-- The b4 read of a fill return releases its way when nothing else holds
-- it. The fill itself no longer counts, and a fill behind it in b2 does.
procedure release_way();
var w: way_t;
begin
  w := s4.way;
  if !held_by_entry(w) & !held_by_buffer(w) & !held_by_stage(s2, w) then
    unpin.valid := true;
    unpin.way := w;
  endif;
end;

procedure retry_wait_way();
var done: boolean; w: way_t;
begin
  if unpin.valid then
    w := unpin.way;
    done := false;
    for e: entry_t do
      if !done & entry[e].state = WAIT_WAY then
        done := true;
        if pinned(w) then
          error "retried way is pinned";
        endif;
        entry[e].way := w;
        entry[e].state := NEED_L2;
        valid[w] := false;
        spoil(w);
      endif;
    endfor;
  endif;
  undefine unpin;
  unpin.valid := false;
end;

procedure l2_request();
var done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & entry[e].state = NEED_L2 then
      done := true;
      if fetch[e].busy then
        error "second fetch in flight for one entry";
      endif;
      fetch[e].busy := true;
      fetch[e].age := 0;
      entry[e].state := WAIT_L2;
    endif;
  endfor;
end;

procedure l2_return(e: entry_t);
begin
  if entry[e].state != WAIT_L2 then
    error "L2 return for an entry that is not waiting for one";
  endif;
  fill_path.step := 1;
  fill_path.entry := e;
  fill_path.texels.block := entry[e].block;
  fill_path.texels.age := fetch[e].age;
  undefine fetch[e];
  fetch[e].busy := false;
  entry[e].state := FILLING;
end;

-- INVALIDATE
-- Memory changes with every invalidate, so all texels read so far and all
-- requests accepted so far age by one. Clearing wins over a valid bit set
-- at the same edge.

procedure invalidate();
begin
  for w: way_t do
    valid[w] := false;
    if !isundefined(low01[w].age) then low01[w].age := age_up(low01[w].age); endif;
    if !isundefined(high23[w].age) then high23[w].age := age_up(high23[w].age); endif;
  endfor;
  for e: entry_t do
    if entry[e].state != FREE then
      entry[e].marked := true;
    endif;
    if fetch[e].busy then
      fetch[e].age := age_up(fetch[e].age);
    endif;
  endfor;
  if fill_path.step != 0 then
    fill_path.texels.age := age_up(fill_path.texels.age);
  endif;
  for k: sm_t do
    for i: id_t do
      if request[k][i].busy then
        request[k][i].age := age_up(request[k][i].age);
      endif;
    endfor;
  endfor;
end;

-- ONE CLOCK EDGE

procedure edge(event: 0..2; arg: 0..ENTRY_COUNT-1);
var k: sm_t;
begin
  if phase = 0 then

    if s2.kind != NONE | s2.permit then
      compare();
    endif;

    if s4.kind = FILL then
      check_line_kept(s4);
    endif;
    if s4.kind = HIT | s4.kind = FILL then
      check_texels(high23[s4.way], s4.sm, s4.id);
    endif;
    if s4.kind = FILL then
      release_way();
    endif;

    if fill_path.step = 1 then
      low01[entry[fill_path.entry].way] := fill_path.texels;
      fill_path.step := 2;
    endif;

    if !walk.busy then
      walk_read();
    endif;

    if s0.kind = LOOKUP then
      for w: way_t do
        s0.tag[w] := tags[w];
      endfor;
    endif;

    sampled := present;

  else

    -- b3 read of macros 0 and 1, record write
    if s2.kind = FILL then
      check_line_kept(s2);
    endif;
    if s2.kind = HIT | s2.kind = FILL then
      check_texels(low01[s2.way], s2.sm, s2.id);
    endif;
    if s2.kind = MISS_WRITE then
      write_record();
    endif;

    -- b5 beat 0 at the SM port
    deliver();

    -- accept into the input register
    k := current.sm;
    s4 := s2;
    s2 := s0;
    clear_stage(s0);
    s0.sm := k;
    s0.permit := current.permit;
    if current.open & sampled.valid then
      s0.kind := LOOKUP;
      s0.id := sampled.id;
      s0.block := sampled.block;
      request[k][sampled.id].busy := true;
      request[k][sampled.id].block := sampled.block;
      request[k][sampled.id].age := 0;
    endif;
    undefine sampled;
    sampled.valid := false;

    -- announce the slot after next
    current := announced;
    announce(1 - current.sm);

    if fill_path.step = 2 then
      tag_write();
    endif;

    if walk.busy then
      walk_push();
    endif;

    retry_wait_way();
  endif;

  -- both phases
  settle_step();
  l2_request();

  if event = EVENT_L2_RETURN then
    l2_return(arg);
  elsif event = EVENT_INVALIDATE then
    invalidate();
    invalidated := true;
  endif;

  phase := 1 - phase;
end;

function event_ok(event: 0..2; arg: 0..ENTRY_COUNT-1): boolean;
begin
  if event = EVENT_L2_RETURN then
    return fetch[arg].busy & fill_path.step = 0 & phase = 1;
  elsif event = EVENT_INVALIDATE then
    return arg = 0 & !invalidated;
  else
    return arg = 0;
  endif;
end;

-- CLOCK

ruleset event: 0..2; arg: 0..ENTRY_COUNT-1 do

  rule "clock"
    event_ok(event, arg)
  ==>
  begin
    undefine present;
    present.valid := false;
    edge(event, arg);
    undefine present;
  end;

  ruleset i: id_t; b: block_t do
    rule "clock, L1 presents a request"
      event_ok(event, arg) & phase = 0 & current.open & !request[current.sm][i].busy
    ==>
    begin
      present.valid := true;
      present.id := i;
      present.block := b;
      edge(event, arg);
      undefine present;
    end;
  endruleset;

endruleset;

-- RESET

startstate
begin
  phase := 0;
  invalidated := false;
  for w: way_t do
    undefine tags[w];
    tags[w].written := false;
    valid[w] := false;
    undefine low01[w];
    undefine high23[w];
    plru := w;
  endfor;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    undefine fetch[e];
    fetch[e].busy := false;
  endfor;
  for r: record_t do
    undefine waiter[r];
    waiter[r].used := false;
    waiter[r].written := false;
  endfor;
  for k: sm_t do
    undefine fill[k];
    fill[k].count := 0;
    fill[k].waited := 0;
    for i: id_t do
      undefine request[k][i];
      request[k][i].busy := false;
    endfor;
    credits[k] := SM_CREDITS;
  endfor;
  clear_stage(s0);
  s0.sm := 1;
  clear_stage(s2);
  s2.sm := 0;
  clear_stage(s4);
  s4.sm := 1;
  current.sm := 0;
  current.open := false;
  current.permit := false;
  announced.sm := 1;
  announced.open := false;
  announced.permit := false;
  undefine sampled;
  sampled.valid := false;
  undefine present;
  undefine fill_path;
  fill_path.step := 0;
  undefine settle;
  settle.busy := false;
  undefine walk;
  walk.busy := false;
  undefine unpin;
  unpin.valid := false;
end;

-- OWNERSHIP

invariant "one owner of each way"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & has_way(entry[e].state) & has_way(entry[f].state))
      -> entry[e].way != entry[f].way
    endforall
  endforall;

invariant "one unmarked entry per block"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & entry[e].state != FREE & entry[f].state != FREE
       & !entry[e].marked & !entry[f].marked)
      -> entry[e].block != entry[f].block
    endforall
  endforall;

invariant "no two valid lines for one block"
  forall v: way_t do
    forall w: way_t do
      (v != w & valid[v] & valid[w]) -> tags[v].block != tags[w].block
    endforall
  endforall;

invariant "a fetching way holds no valid line"
  forall e: entry_t do
    (entry[e].state = NEED_L2 | entry[e].state = WAIT_L2) -> !valid[entry[e].way]
  endforall;

-- WAITERS

function copies(k: sm_t; i: id_t): 0..10;
var n: 0..10;
begin
  n := 0;
  if s0.kind = LOOKUP & s0.sm = k & s0.id = i then n := n + 1; endif;
  if s2.kind != NONE & s2.kind != MISS & s2.sm = k & s2.id = i then n := n + 1; endif;
  if (s4.kind = HIT | s4.kind = FILL) & s4.sm = k & s4.id = i then n := n + 1; endif;
  for r: record_t do
    if waiter[r].written & waiter[r].sm = k & waiter[r].id = i then n := n + 1; endif;
  endfor;
  for f := 0 to FILL_DEPTH-1 do
    if f < fill[k].count & fill[k].item[f].id = i then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "no waiter is dropped or served twice"
  forall k: sm_t do
    forall i: id_t do
      copies(k, i) = (request[k][i].busy ? 1 : 0)
    endforall
  endforall;

-- PROGRESS

liveness "every request can be served"
  forall k: sm_t do
    forall i: id_t do
      !request[k][i].busy
    endforall
  endforall;

-- REACHED CASES

cover "lookup compares while a fill settles"
  s2.kind = LOOKUP & settle.busy;

cover "merge into a filling entry"
  s2.kind = MISS_WRITE & entry[s2.entry].state = FILLING;

cover "hit on a line whose waiters drain"
  s4.kind = HIT
  & exists e: entry_t do entry[e].state = DRAIN & entry[e].way = s4.way endexists;

cover "two waiters on one entry"
  exists e: entry_t do entry[e].state != FREE & entry[e].walk >= 2 endexists;

cover "entry waits for a way"
  exists e: entry_t do entry[e].state = WAIT_WAY endexists;

cover "waiting entry retried after a fill read its way"
  unpin.valid & exists e: entry_t do entry[e].state = WAIT_WAY endexists;

cover "fill return waits on the line of a freed entry"
  exists w: way_t do held_by_buffer(w) & !held_by_entry(w) endexists;

cover "walk stalls on a full fill buffer"
  walk.busy & phase = 1 & fill[waiter[walk.waiter_index].sm].count = FILL_DEPTH;

cover "last waiter record taken"
  free_records() = 0;

cover "invalidate while an entry fills"
  exists e: entry_t do entry[e].state = FILLING & entry[e].marked endexists;

cover "slot closed for hold carries a permit"
  announced.permit & !announced.open & !fill_pending(announced.sm);

cover "fill return sent"
  s4.kind = FILL;
