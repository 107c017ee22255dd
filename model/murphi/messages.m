-- SIZES

const
  SM_COUNT: 2;
  WAY_COUNT: 2;           -- one set
  BLOCK_COUNT: 2;
  ENTRY_COUNT: 2;
  RECORD_COUNT: 3;
  ID_COUNT: 2;            -- outstanding requests per SM
  SM_CREDITS: 1;          -- L1 return buffer places
  L2_CREDITS: 2;          -- L2 return buffer places
  FILL_DEPTH: 1;          -- below ID_COUNT, so the walk can stall
  LOOP: 1;                -- slots that reach the tables after a hold
  RESERVE: 1;
  AGE_MAX: 1;

-- TYPES

type
  sm_t: scalarset(SM_COUNT);
  way_t: scalarset(WAY_COUNT);
  block_t: scalarset(BLOCK_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  record_t: scalarset(RECORD_COUNT);
  id_t: scalarset(ID_COUNT);

  -- Invalidates seen since the L2 read the texels, or since the request
  -- was accepted. Saturates, so a request older than one invalidate
  -- accepts texels of any age.
  age_t: 0..AGE_MAX;

  entry_state_t: enum { FREE, WAIT_WAY, NEED_L2, WAIT_L2, FILLING, DRAIN };

  line_t: record
    valid: boolean;
    tag: block_t;
    data: block_t;        -- block the texels were decoded from
    age: age_t;
  end;

  entry_rec: record
    state: entry_state_t;
    block: block_t;
    way: way_t;
    marked: boolean;
    walk: 0..RECORD_COUNT;     -- records not yet walked
  end;

  waiter_rec: record
    used: boolean;
    entry: entry_t;
    sm: sm_t;
    id: id_t;
  end;

  fill_item: record
    id: id_t;
    way: way_t;
    spoiled: boolean;          -- way taken as a victim since the push
  end;

  fill_rec: record
    count: 0..FILL_DEPTH;
    item: array [0..FILL_DEPTH-1] of fill_item;
    waited: 0..2;              -- request slots of the pair seen by the head
  end;

  slot_rec: record
    sm: sm_t;
    valid: boolean;
    permit: boolean;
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
    block: block_t;
    age: age_t;
  end;

  l2_return_rec: record
    entry: entry_t;
    block: block_t;
    age: age_t;
  end;

-- STATE

var
  line: array [way_t] of line_t;
  entry: array [entry_t] of entry_rec;
  waiter: array [record_t] of waiter_rec;
  fill: array [sm_t] of fill_rec;

  path: array [0..LOOP] of slot_rec;
  path_count: 0..LOOP+1;

  request: array [sm_t] of array [id_t] of request_rec;
  buffered: array [sm_t] of 0..SM_CREDITS;
  credits: array [sm_t] of 0..SM_CREDITS;

  fetch: array [entry_t] of fetch_rec;
  l2_return: array [0..L2_CREDITS-1] of l2_return_rec;
  l2_return_count: 0..L2_CREDITS;
  l2_credits: 0..L2_CREDITS;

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

-- A fill return pins its line from the walk push until it is sent, also
-- after its entry has been freed.
function held_by_buffer(w: way_t): boolean;
begin
  return exists k: sm_t do
           exists f: 0..FILL_DEPTH-1 do f < fill[k].count & fill[k].item[f].way = w endexists
         endexists;
end;

function pinned(w: way_t): boolean;
begin
  return held_by_buffer(w)
         | exists e: entry_t do has_way(entry[e].state) & entry[e].way = w endexists;
end;

function any_unpinned(): boolean;
begin
  return exists w: way_t do !pinned(w) endexists;
end;

function tag_hit(b: block_t): boolean;
begin
  return exists w: way_t do line[w].valid & line[w].tag = b endexists;
end;

-- A marked entry and an entry whose walk may have begun take no waiter.
function matching(e: entry_t; b: block_t): boolean;
begin
  return entry[e].state != FREE & entry[e].state != DRAIN
         & !entry[e].marked & entry[e].block = b;
end;

function any_match(b: block_t): boolean;
begin
  return exists e: entry_t do matching(e, b) endexists;
end;

function age_up(a: age_t): age_t;
begin
  if a < AGE_MAX then return a + 1; endif;
  return a;
end;

-- SM RETURN

procedure deliver(k: sm_t; i: id_t; w: way_t);
begin
  if !request[k][i].busy then
    error "return for a request that is not outstanding";
  endif;
  if buffered[k] = SM_CREDITS then
    error "return with no free place in the L1 return buffer";
  endif;
  if line[w].data != request[k][i].block then
    error "return carries another block";
  endif;
  if line[w].age > request[k][i].age then
    error "return carries texels read before an invalidate that preceded the request";
  endif;

  buffered[k] := buffered[k] + 1;
  undefine request[k][i];
  request[k][i].busy := false;
end;

procedure give_credit(k: sm_t);
begin
  if credits[k] = SM_CREDITS then
    error "station credit beyond the L1 return buffer";
  endif;
  credits[k] := credits[k] + 1;
end;

-- WAITER LIST

procedure add_waiter(e: entry_t; k: sm_t; i: id_t);
var found: boolean;
begin
  found := false;
  for r: record_t do
    if !found & !waiter[r].used then
      waiter[r].used := true;
      waiter[r].entry := e;
      waiter[r].sm := k;
      waiter[r].id := i;
      found := true;
    endif;
  endfor;
  if !found then
    error "waiter allocation found no free record";
  endif;

  entry[e].walk := entry[e].walk + 1;
end;

procedure take_way(e: entry_t; w: way_t);
begin
  entry[e].way := w;
  line[w].valid := false;
  entry[e].state := NEED_L2;
  for k: sm_t do
    for f := 0 to FILL_DEPTH-1 do
      if f < fill[k].count & fill[k].item[f].way = w then
        fill[k].item[f].spoiled := true;
      endif;
    endfor;
  endfor;
end;

procedure allocate(k: sm_t; i: id_t; b: block_t; var taken: entry_t);
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & entry[e].state = FREE then
      found := true;
      taken := e;
      entry[e].block := b;
      entry[e].marked := false;
      entry[e].walk := 0;
      entry[e].state := WAIT_WAY;
      add_waiter(e, k, i);
    endif;
  endfor;
  if !found then
    error "miss allocation found no free entry";
  endif;
end;

procedure pop_slot();
begin
  for n := 1 to LOOP do
    path[n-1] := path[n];
  endfor;
  undefine path[LOOP];
  path_count := path_count - 1;
end;

procedure pop_fill(k: sm_t);
begin
  for n := 0 to FILL_DEPTH-1 do
    if n + 1 < FILL_DEPTH then
      fill[k].item[n] := fill[k].item[n+1];
    endif;
  endfor;
  undefine fill[k].item[FILL_DEPTH-1];
  fill[k].count := fill[k].count - 1;
  fill[k].waited := 0;
end;

-- SLOTS
-- A station takes a credit for every slot that carries a permit. Requests
-- are announced only without hold and without a waiting fill return.

ruleset k: sm_t do

  rule "slot without request"
    path_count <= LOOP
  ==>
  begin
    path[path_count].sm := k;
    path[path_count].valid := false;
    path[path_count].permit := credits[k] > 0;
    if credits[k] > 0 then
      credits[k] := credits[k] - 1;
    endif;
    path_count := path_count + 1;
  end;

  ruleset i: id_t; b: block_t do
    rule "slot with request"
      path_count <= LOOP & credits[k] > 0 & !hold() & !fill_pending(k)
      & !request[k][i].busy
    ==>
    begin
      credits[k] := credits[k] - 1;
      request[k][i].busy := true;
      request[k][i].block := b;
      request[k][i].age := 0;
      path[path_count].sm := k;
      path[path_count].valid := true;
      path[path_count].permit := true;
      path[path_count].id := i;
      path[path_count].block := b;
      path_count := path_count + 1;
    end;
  endruleset;

  rule "L1 frees a return place"
    buffered[k] > 0
  ==>
  begin
    buffered[k] := buffered[k] - 1;
    give_credit(k);
  end;

endruleset;

-- LOOKUP

rule "lookup without victim"
  path_count > 0
  & (!path[0].valid | tag_hit(path[0].block) | any_match(path[0].block) | !any_unpinned())
==>
var k: sm_t; i: id_t; b: block_t; e: entry_t; served: boolean; done: boolean;
begin
  k := path[0].sm;
  served := false;

  if path[0].valid & !path[0].permit then
    error "request slot without a permit";
  endif;

  if path[0].valid then
    i := path[0].id;
    b := path[0].block;
    if fill[k].count > 0 & fill[k].waited < 2 then
      fill[k].waited := fill[k].waited + 1;
    endif;

    if tag_hit(b) then
      for w: way_t do
        if !served & line[w].valid & line[w].tag = b then
          deliver(k, i, w);
          served := true;
        endif;
      endfor;
    elsif any_match(b) then
      done := false;
      for f: entry_t do
        if !done & matching(f, b) then
          add_waiter(f, k, i);
          done := true;
        endif;
      endfor;
    else
      allocate(k, i, b, e);
    endif;

  elsif path[0].permit & fill[k].count > 0 then
    alias item: fill[k].item[0] do
      if item.spoiled then
        error "fill return reads a line chosen as a victim after its push";
      endif;
      deliver(k, item.id, item.way);
    endalias;
    pop_fill(k);
    served := true;
  endif;

  if !served & path[0].permit then
    give_credit(k);
  endif;
  pop_slot();
end;

ruleset v: way_t do
  rule "lookup allocates with victim"
    path_count > 0 & path[0].valid
    & !tag_hit(path[0].block) & !any_match(path[0].block) & !pinned(v)
  ==>
  var k: sm_t; e: entry_t;
  begin
    k := path[0].sm;
    if fill[k].count > 0 & fill[k].waited < 2 then
      fill[k].waited := fill[k].waited + 1;
    endif;
    allocate(k, path[0].id, path[0].block, e);
    take_way(e, v);
    give_credit(k);
    pop_slot();
  end;
endruleset;

-- MISS ENTRIES

ruleset e: entry_t do

  ruleset v: way_t do
    rule "waiting entry takes a freed way"
      entry[e].state = WAIT_WAY & !pinned(v)
    ==>
    begin
      take_way(e, v);
    end;
  endruleset;

  rule "L2 request"
    entry[e].state = NEED_L2
  ==>
  begin
    if fetch[e].busy then
      error "second fetch in flight for one entry";
    endif;
    fetch[e].busy := true;
    fetch[e].block := entry[e].block;
    fetch[e].age := 0;
    entry[e].state := WAIT_L2;
  end;

  rule "L2 return"
    fetch[e].busy & l2_credits > 0
  ==>
  begin
    l2_credits := l2_credits - 1;
    l2_return[l2_return_count].entry := e;
    l2_return[l2_return_count].block := fetch[e].block;
    l2_return[l2_return_count].age := fetch[e].age;
    l2_return_count := l2_return_count + 1;
    undefine fetch[e];
    fetch[e].busy := false;
  end;

  rule "fill completes"
    entry[e].state = FILLING
  ==>
  begin
    if !entry[e].marked then
      line[entry[e].way].valid := true;
    endif;
    entry[e].state := DRAIN;
  end;

  ruleset r: record_t do
    rule "walk"
      entry[e].state = DRAIN & waiter[r].used & waiter[r].entry = e
      & fill[waiter[r].sm].count < FILL_DEPTH
    ==>
    var k: sm_t;
    begin
      k := waiter[r].sm;
      fill[k].item[fill[k].count].id := waiter[r].id;
      fill[k].item[fill[k].count].way := entry[e].way;
      fill[k].item[fill[k].count].spoiled := false;
      fill[k].count := fill[k].count + 1;
      undefine waiter[r];
      waiter[r].used := false;
      entry[e].walk := entry[e].walk - 1;
      if entry[e].walk = 0 then
        undefine entry[e];
        entry[e].state := FREE;
      endif;
    end;
  endruleset;

endruleset;

rule "bank takes an L2 return"
  l2_return_count > 0
==>
var e: entry_t; w: way_t;
begin
  e := l2_return[0].entry;
  if entry[e].state != WAIT_L2 then
    error "L2 return for an entry that is not waiting for one";
  endif;
  if entry[e].block != l2_return[0].block then
    error "L2 return for another block";
  endif;

  w := entry[e].way;
  line[w].tag := entry[e].block;
  line[w].data := l2_return[0].block;
  line[w].age := l2_return[0].age;
  entry[e].state := FILLING;

  for n := 1 to L2_CREDITS-1 do
    l2_return[n-1] := l2_return[n];
  endfor;
  undefine l2_return[L2_CREDITS-1];
  l2_return_count := l2_return_count - 1;
  l2_credits := l2_credits + 1;
end;

-- INVALIDATE
-- The texels in memory change with every invalidate, so everything read
-- from the L2 so far ages by one, and so does every outstanding request.

rule "invalidate"
  true
==>
begin
  for w: way_t do
    line[w].valid := false;
    if !isundefined(line[w].age) then
      line[w].age := age_up(line[w].age);
    endif;
  endfor;
  for e: entry_t do
    if entry[e].state != FREE then
      entry[e].marked := true;
    endif;
    if fetch[e].busy then
      fetch[e].age := age_up(fetch[e].age);
    endif;
  endfor;
  for n := 0 to L2_CREDITS-1 do
    if n < l2_return_count then
      l2_return[n].age := age_up(l2_return[n].age);
    endif;
  endfor;
  for k: sm_t do
    for i: id_t do
      if request[k][i].busy then
        request[k][i].age := age_up(request[k][i].age);
      endif;
    endfor;
  endfor;
end;

-- RESET

startstate
begin
  for w: way_t do
    undefine line[w];
    line[w].valid := false;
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
  endfor;
  for k: sm_t do
    undefine fill[k];
    fill[k].count := 0;
    fill[k].waited := 0;
    for i: id_t do
      undefine request[k][i];
      request[k][i].busy := false;
    endfor;
    buffered[k] := 0;
    credits[k] := SM_CREDITS;
  endfor;
  undefine path;
  path_count := 0;
  undefine l2_return;
  l2_return_count := 0;
  l2_credits := L2_CREDITS;
end;

-- OWNERSHIP

invariant "one owner of each way"
  forall w: way_t do
    forall e: entry_t do
      forall f: entry_t do
        (e != f & has_way(entry[e].state) & has_way(entry[f].state) & entry[e].way = w)
        -> entry[f].way != w
      endforall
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
      (v != w & line[v].valid & line[w].valid) -> line[v].tag != line[w].tag
    endforall
  endforall;

invariant "no fetch for a block that is valid"
  forall e: entry_t do
    (entry[e].state = WAIT_WAY | entry[e].state = NEED_L2 | entry[e].state = WAIT_L2)
    & !entry[e].marked
    -> !tag_hit(entry[e].block)
  endforall;

invariant "a fetching way holds no valid line"
  forall e: entry_t do
    (entry[e].state = NEED_L2 | entry[e].state = WAIT_L2) -> !line[entry[e].way].valid
  endforall;

-- ACCOUNTING

function waiters_of(e: entry_t): 0..RECORD_COUNT;
var n: 0..RECORD_COUNT;
begin
  n := 0;
  for r: record_t do
    if waiter[r].used & waiter[r].entry = e then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "walk count matches the waiter list"
  forall e: entry_t do
    entry[e].state != FREE -> entry[e].walk = waiters_of(e)
  endforall;

function copies(k: sm_t; i: id_t): 0..LOOP+1+RECORD_COUNT+FILL_DEPTH;
var n: 0..LOOP+1+RECORD_COUNT+FILL_DEPTH;
begin
  n := 0;
  for p := 0 to LOOP do
    if p < path_count & path[p].valid & path[p].sm = k & path[p].id = i then
      n := n + 1;
    endif;
  endfor;
  for r: record_t do
    if waiter[r].used & waiter[r].sm = k & waiter[r].id = i then n := n + 1; endif;
  endfor;
  for f := 0 to FILL_DEPTH-1 do
    if f < fill[k].count & fill[k].item[f].id = i then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "every outstanding request is held exactly once"
  forall k: sm_t do
    forall i: id_t do
      copies(k, i) = (request[k][i].busy ? 1 : 0)
    endforall
  endforall;

function permits_in_flight(k: sm_t): 0..LOOP+1;
var n: 0..LOOP+1;
begin
  n := 0;
  for p := 0 to LOOP do
    if p < path_count & path[p].sm = k & path[p].permit then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "SM return credits are conserved"
  forall k: sm_t do
    credits[k] + buffered[k] + permits_in_flight(k) = SM_CREDITS
  endforall;

invariant "L2 return credits are conserved"
  l2_credits + l2_return_count = L2_CREDITS;

-- PROGRESS

liveness "every request can be served"
  forall k: sm_t do
    forall i: id_t do
      !request[k][i].busy
    endforall
  endforall;

-- REACHED CASES

cover "two waiters on one entry"
  exists e: entry_t do entry[e].state != FREE & entry[e].walk >= 2 endexists;

cover "hit on a line whose waiters drain"
  exists e: entry_t do entry[e].state = DRAIN & line[entry[e].way].valid endexists
  & path_count > 0 & path[0].valid & tag_hit(path[0].block);

cover "marked entry beside a new one for the same block"
  exists e: entry_t do exists f: entry_t do
    e != f & entry[e].state != FREE & entry[f].state != FREE
    & entry[e].marked & !entry[f].marked & entry[e].block = entry[f].block
  endexists endexists;

cover "L2 return buffer full"
  l2_return_count = L2_CREDITS;

cover "L1 return buffer full"
  exists k: sm_t do buffered[k] = SM_CREDITS endexists;

cover "walk stalls on a full fill buffer"
  exists r: record_t do
    waiter[r].used & entry[waiter[r].entry].state = DRAIN
    & fill[waiter[r].sm].count = FILL_DEPTH
  endexists;

cover "fill return waits on the line of a freed entry"
  exists w: way_t do
    held_by_buffer(w)
    & !exists e: entry_t do has_way(entry[e].state) & entry[e].way = w endexists
  endexists;
