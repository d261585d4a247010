-- Greta-PB list management: cell ownership protocol

const
  CELLS: 3;
  QUEUES: 2;
  DEPTH: 2;
  UPSETS: 1;
  FRAME_QUEUES: 0;
  FOLLOW_CELLS: true;

  -- rule switches, true is the specified design
  TWO_MARKS: true;
  WALK_FOLLOWS_DEQUEUE: true;
  MARK_ON_ALLOCATE: true;
  MARK_ON_LINK: false;
  MARK_ON_FREE: true;

  -- The auditor as built keeps traffic marks in the queue table behind a
  -- queue of MARKS entries, limits a walk to the cells that its list holds
  -- when it starts, and sweeps with traffic between the read, the decision
  -- and the clear of the marks. Cells are handed out from a never-used
  -- count before any pop.
  AS_BUILT: false;
  MARKS: 3;
  MARK_ON_DROP: false;
  MARK_ON_RECLAIM: true;
  WALK_LIMIT: true;
  MARK_BEFORE_BREAK: true;
  FLUSH_ENDS_AT_ZERO: true;
  SWEEP_CLEARS_READ_BITS: true;

type
  cell_t: scalarset(CELLS);
  queue_t: 0..QUEUES-1;
  chain_id: 0..QUEUES+1;
  list_t: 0..1;
  count_t: 0..CELLS;
  position_t: 0..CELLS-1;
  flush_t: 0..2*MARKS-1;

  chain_t: record
    head: cell_t;
    tail: cell_t;
    count: count_t;
  end;

  enqueue_t: record
    valid: boolean;
    cell: cell_t;
    queue: queue_t;
    eop: boolean;
    first: boolean;
    watched: boolean;
    drop: boolean;
    aged: boolean;
  end;

  dequeue_t: record
    valid: boolean;
    read: boolean;
    cell: cell_t;
    queue: queue_t;
  end;

  return_t: record
    valid: boolean;
    cell: cell_t;
    aged: boolean;
  end;

  -- one cell followed from ingress to egress
  watch_t: record
    active: boolean;
    linked: boolean;
    intact: boolean;
    cell: cell_t;
    queue: queue_t;
    ahead: count_t;
  end;

  audit_t: record
    sweep: boolean;
    chain: chain_id;
    active: boolean;
    cell: cell_t;
    position: position_t;
  end;

  built_phase_t: enum {HEAD, MARK_READ, MARK_DECIDE, FLUSH, LINK,
                       SWEEP_START, SWEEP_READ, SWEEP_DECIDE, SWEEP_CLEAR};

  built_t: record
    phase: built_phase_t;
    chain: chain_id;
    starting: boolean;
    restart: boolean;
    limit: count_t;
    position: position_t;
    cell: cell_t;
    next: cell_t;
    at_head: boolean;
    walk_read: boolean;
    traffic_read: boolean;
    flushed: boolean;
    flush_left: flush_t;
    cleared: boolean;
  end;

  mark_queue_t: record
    entry: array [0..MARKS-1] of cell_t;
    count: 0..MARKS;
  end;

var
  -- next-pointer memory
  next: array [cell_t] of cell_t;
  parity_error: array [cell_t] of boolean;
  upsets: 0..UPSETS;

  -- queues first, then the two free lists
  chain: array [chain_id] of chain_t;
  pop_list: list_t;
  link_open: array [queue_t] of boolean;

  -- cells outside the lists
  prefetch: array [cell_t] of boolean;
  enqueue: enqueue_t;
  dequeue: dequeue_t;
  returning: return_t;

  -- cell contents, written at enqueue
  eop: array [cell_t] of boolean;
  error_flag: array [cell_t] of boolean;
  first: array [cell_t] of boolean;

  -- ingress and egress frame state
  in_open: array [queue_t] of boolean;
  in_drop: array [queue_t] of boolean;
  out_open: array [queue_t] of boolean;

  watch: watch_t;

  -- auditor
  audit: audit_t;
  walk_mark: array [cell_t] of boolean;
  traffic_mark: array [cell_t] of boolean;
  unmarked_before: array [cell_t] of boolean;

  -- built auditor
  built: built_t;
  marks: mark_queue_t;
  older_marks: 0..MARKS;
  fresh: array [cell_t] of boolean;
  walk_read: array [cell_t] of boolean;
  traffic_read: array [cell_t] of boolean;
  miss_read: array [cell_t] of boolean;
  reclaim_due: array [cell_t] of boolean;
  reclaiming: return_t;


-- list structure

function ListHas(id: chain_id; c: cell_t): count_t;
var
  x: cell_t;
  found: count_t;
begin
  found := 0;
  if chain[id].count = 0 then
    return 0;
  endif;
  x := chain[id].head;
  for i: 1..CELLS do
    if i <= chain[id].count then
      if x = c then
        found := found + 1;
      endif;
      if i < chain[id].count then
        if isundefined(next[x]) then
          error "list runs into a link that was never written";
        endif;
        x := next[x];
      else
        if x != chain[id].tail then
          error "list does not end at its tail";
        endif;
      endif;
    endif;
  end;
  return found;
end;

function Holders(c: cell_t): 0..6;
var
  n: 0..6;
begin
  n := 0;
  if prefetch[c] then n := n + 1; endif;
  if enqueue.valid & enqueue.cell = c then n := n + 1; endif;
  if dequeue.valid & dequeue.cell = c then n := n + 1; endif;
  if returning.valid & returning.cell = c then n := n + 1; endif;
  if AS_BUILT then
    if fresh[c] then n := n + 1; endif;
    if reclaiming.valid & reclaiming.cell = c then n := n + 1; endif;
  endif;
  return n;
end;

function Held(c: cell_t): boolean;
begin
  return Holders(c) > 0;
end;

-- number of cells held in no place (leaked) or in more than one
function Misplaced(more: boolean): count_t;
var
  places: array [cell_t] of 0..QUEUES+6;
  x: cell_t;
  n: count_t;
begin
  for c: cell_t do
    places[c] := Holders(c);
  end;
  for id: chain_id do
    if chain[id].count > 0 then
      x := chain[id].head;
      for i: 1..CELLS do
        if i <= chain[id].count then
          if places[x] < QUEUES + 6 then places[x] := places[x] + 1; endif;
          if i < chain[id].count then
            if isundefined(next[x]) then
              error "list runs into a link that was never written";
            endif;
            x := next[x];
          elsif x != chain[id].tail then
            error "list does not end at its tail";
          endif;
        endif;
      end;
    endif;
  end;
  n := 0;
  for c: cell_t do
    if (more & places[c] > 1) | (!more & places[c] = 0) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function PrefetchCount(): 0..CELLS;
var
  n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if prefetch[c] then n := n + 1; endif;
  end;
  return n;
end;


-- marks

procedure EndFlush();
begin
  built.flushed := true;
  undefine built.flush_left;
  undefine built.walk_read;
  undefine built.traffic_read;
  built.phase := MARK_READ;
end;

-- the oldest queued mark reaches the queue table
procedure WriteMark();
var
  c: cell_t;
begin
  c := marks.entry[0];
  if built.phase = SWEEP_DECIDE | (built.phase = SWEEP_CLEAR & !built.cleared) then
    cover traffic_read[c] "a mark lands on a bit that the sweep will clear";
    cover !traffic_read[c] "a mark lands after the sweep read its bit";
  endif;
  traffic_mark[c] := true;
  if older_marks > 0 then
    older_marks := older_marks - 1;
  endif;
  for i: 0..MARKS-2 do
    if i + 1 < marks.count then
      marks.entry[i] := marks.entry[i + 1];
    endif;
  end;
  marks.count := marks.count - 1;
  undefine marks.entry[marks.count];
  if built.phase = FLUSH then
    if built.flush_left = 1 | (FLUSH_ENDS_AT_ZERO & built.flush_left = 0) then
      EndFlush();
    elsif built.flush_left = 0 then
      built.flush_left := 2 * MARKS - 1;
    else
      built.flush_left := built.flush_left - 1;
    endif;
  endif;
end;

-- A full mark queue writes its oldest mark before it takes a new one, so a
-- mark waits behind at most MARKS - 1 others.
procedure Touch(c: cell_t);
begin
  if AS_BUILT then
    if marks.count = MARKS then
      WriteMark();
    endif;
    marks.entry[marks.count] := c;
    marks.count := marks.count + 1;
  elsif TWO_MARKS then
    traffic_mark[c] := true;
  else
    walk_mark[c] := true;
  endif;
end;

function Repeated(c: cell_t): boolean;
begin
  if TWO_MARKS then
    return walk_mark[c] & !traffic_mark[c];
  else
    return walk_mark[c];
  endif;
end;


-- list operations

-- appends go to the shorter free list
function ShorterList(): list_t;
begin
  if chain[QUEUES + 1].count < chain[QUEUES].count then return 1; endif;
  return 0;
end;

procedure Append(id: chain_id; c: cell_t);
begin
  if chain[id].count = 0 then
    chain[id].head := c;
  else
    next[chain[id].tail] := c;
    parity_error[chain[id].tail] := false;
  endif;
  chain[id].tail := c;
  chain[id].count := chain[id].count + 1;
end;

procedure Empty(id: chain_id);
begin
  undefine chain[id].head;
  undefine chain[id].tail;
  chain[id].count := 0;
end;

procedure ForgetCell(c: cell_t);
begin
  undefine next[c];
  parity_error[c] := false;
  undefine eop[c];
  undefine error_flag[c];
  undefine first[c];
end;

procedure AuditNextChain();
begin
  audit.active := false;
  undefine audit.cell;
  undefine audit.position;
  if audit.chain = QUEUES + 1 then
    audit.sweep := true;
    audit.chain := 0;
  else
    audit.chain := audit.chain + 1;
  endif;
end;

-- The built walk counts its limit down with every removed head. Once its
-- own cell is removed it starts again at the head and keeps its limit.
procedure BuiltHeadRemoved(id: chain_id);
begin
  if built.chain = id & built.phase != SWEEP_START & built.phase != SWEEP_READ
     & built.phase != SWEEP_DECIDE & built.phase != SWEEP_CLEAR & !built.starting then
    if built.limit > 0 then
      built.limit := built.limit - 1;
    endif;
    if built.phase != HEAD then
      if built.position > 0 then
        built.position := built.position - 1;
      else
        built.restart := true;
      endif;
    endif;
  endif;
end;

-- The walk position counts from the head, so a removed head moves it up.
-- When the walk's own cell is removed, the walk goes on from the new head.
procedure AuditHeadRemoved(id: chain_id);
begin
  if AS_BUILT then
    BuiltHeadRemoved(id);
  elsif !audit.sweep & audit.active & audit.chain = id then
    if chain[id].count = 0 then
      if WALK_FOLLOWS_DEQUEUE then
        AuditNextChain();
      endif;
    elsif audit.position > 0 then
      if WALK_FOLLOWS_DEQUEUE then
        audit.position := audit.position - 1;
      endif;
    else
      if WALK_FOLLOWS_DEQUEUE then
        cover true "walk goes on from the new head";
        audit.cell := chain[id].head;
        walk_mark[chain[id].head] := true;
      endif;
    endif;
  endif;
end;

-- Frame repair after a queue loses its tail part: the kept tail ends its
-- frame with an error, and the rest of the frame still arriving is dropped.
procedure CloseFrame(q: queue_t);
begin
  if chain[q].count > 0 then
    if !eop[chain[q].tail] then
      eop[chain[q].tail] := true;
      error_flag[chain[q].tail] := true;
    endif;
  endif;
  if link_open[q] then
    link_open[q] := false;
    if enqueue.valid & enqueue.queue = q then
      enqueue.drop := true;
      in_drop[q] := !enqueue.eop;
    else
      in_drop[q] := true;
    endif;
  endif;
end;

procedure EndWatch();
begin
  undefine watch;
  watch.active := false;
end;

procedure Cut(id: chain_id; keep: count_t; tail: cell_t);
begin
  if keep = 0 then
    Empty(id);
  else
    chain[id].tail := tail;
    chain[id].count := keep;
  endif;
  if id < QUEUES then
    if watch.active & watch.linked & watch.queue = id & watch.ahead >= keep
       & !(dequeue.valid & dequeue.cell = watch.cell) then
      EndWatch();
    endif;
    CloseFrame(id);
  endif;
end;

procedure Free(c: cell_t; mark: boolean);
begin
  if MARK_ON_FREE & mark then
    Touch(c);
  endif;
  ForgetCell(c);
  if PrefetchCount() < DEPTH then
    prefetch[c] := true;
  else
    assert !returning.valid "second cell returned while the return slot is full";
    returning.valid := true;
    returning.cell := c;
    if AS_BUILT then returning.aged := false; endif;
  endif;
end;

function CanFree(): boolean;
begin
  return PrefetchCount() < DEPTH | !returning.valid;
end;


-- ingress

ruleset q: queue_t; last: boolean; follow: boolean do

  rule "ingress cell dropped"
    !enqueue.valid & in_drop[q] & (last | q < FRAME_QUEUES)
  ==>
  begin
    in_open[q] := !last;
    if last then
      in_drop[q] := false;
    endif;
  end;

  ruleset c: cell_t do
    rule "ingress cell accepted"
      !enqueue.valid & !in_drop[q] & prefetch[c]
      & !(follow & (watch.active | !FOLLOW_CELLS))
      & (last | q < FRAME_QUEUES)
    ==>
    begin
      prefetch[c] := false;
      if watch.active & watch.cell = c then
        watch.intact := false;
      endif;
      if follow then
        watch.active := true;
        watch.linked := false;
        watch.intact := true;
        watch.cell := c;
        watch.queue := q;
      endif;
      if MARK_ON_ALLOCATE then
        Touch(c);
      endif;
      enqueue.valid := true;
      enqueue.cell := c;
      enqueue.queue := q;
      enqueue.eop := last;
      enqueue.first := !in_open[q];
      enqueue.watched := follow;
      enqueue.drop := false;
      if AS_BUILT then enqueue.aged := false; endif;
      in_open[q] := !last;
    end;
  end;

end;

rule "enqueue link"
  enqueue.valid & (!enqueue.drop | CanFree())
==>
var
  c: cell_t;
  q: queue_t;
begin
  c := enqueue.cell;
  q := enqueue.queue;
  if enqueue.drop then
    if enqueue.watched then
      EndWatch();
    endif;
    Free(c, !AS_BUILT | MARK_ON_DROP);
  else
    if enqueue.watched then
      watch.linked := true;
      watch.ahead := chain[q].count;
    endif;
    Append(q, c);
    if MARK_ON_LINK then
      Touch(c);
    endif;
    eop[c] := enqueue.eop;
    error_flag[c] := false;
    first[c] := enqueue.first;
    link_open[q] := !enqueue.eop;
  endif;
  undefine enqueue;
  enqueue.valid := false;
end;


-- dequeue

ruleset q: queue_t do
  rule "dequeue head"
    !dequeue.valid & chain[q].count > 0
  ==>
  var
    c: cell_t;
  begin
    c := chain[q].head;
    if watch.active & watch.linked & watch.queue = q then
      if watch.cell = c then
        assert watch.ahead = 0 "watched cell overtook an older cell of its queue";
      else
        assert watch.ahead > 0 "cell dequeued behind the watched cell";
        watch.ahead := watch.ahead - 1;
      endif;
    endif;
    dequeue.valid := true;
    dequeue.read := false;
    dequeue.cell := c;
    dequeue.queue := q;

    if chain[q].count = 1 then
      Empty(q);
      AuditHeadRemoved(q);
    elsif parity_error[c] then
      -- the chase stops at a bad link: the cell in hand goes out, the rest leaks
      Empty(q);
      if !eop[c] then
        eop[c] := true;
        error_flag[c] := true;
      endif;
      Cut(q, 0, c);
      AuditHeadRemoved(q);
    else
      chain[q].head := next[c];
      chain[q].count := chain[q].count - 1;
      AuditHeadRemoved(q);
    endif;
    undefine next[c];
    parity_error[c] := false;
  end;
end;

rule "dequeue read"
  dequeue.valid & !dequeue.read
==>
var
  c: cell_t;
  q: queue_t;
begin
  c := dequeue.cell;
  q := dequeue.queue;
  if watch.active & watch.cell = c & watch.linked then
    assert watch.intact "watched cell overwritten before it was read";
    EndWatch();
  endif;
  assert !(out_open[q] & first[c]) "new frame delivered before the previous one ended";
  assert out_open[q] | first[c] "frame delivered without its first cell";
  assert !error_flag[c] | eop[c] "error flag on a cell that does not end its frame";
  out_open[q] := !eop[c];
  dequeue.read := true;
end;

rule "dequeue free"
  dequeue.valid & dequeue.read & CanFree()
==>
begin
  Free(dequeue.cell, true);
  undefine dequeue;
  dequeue.valid := false;
end;


-- free lists

rule "free list append"
  returning.valid
==>
begin
  Append(QUEUES + ShorterList(), returning.cell);
  undefine returning;
  returning.valid := false;
end;

rule "prefetch refill from never-used cells"
  AS_BUILT & PrefetchCount() < DEPTH & exists c: cell_t do fresh[c] end
==>
var
  found: boolean;
begin
  found := false;
  for c: cell_t do
    if fresh[c] & !found then
      found := true;
      fresh[c] := false;
      prefetch[c] := true;
    endif;
  end;
end;

rule "prefetch refill"
  PrefetchCount() < DEPTH
  & (chain[QUEUES].count > 0 | chain[QUEUES + 1].count > 0)
  & !(AS_BUILT & exists c: cell_t do fresh[c] end)
==>
var
  id: chain_id;
  c: cell_t;
begin
  if chain[QUEUES + pop_list].count > 0 then
    id := QUEUES + pop_list;
  else
    id := QUEUES + 1 - pop_list;
  endif;
  pop_list := 1 - (id - QUEUES);
  c := chain[id].head;
  if chain[id].count = 1 then
    Empty(id);
  elsif parity_error[c] then
    Empty(id);
  else
    chain[id].head := next[c];
    chain[id].count := chain[id].count - 1;
  endif;
  AuditHeadRemoved(id);
  undefine next[c];
  parity_error[c] := false;
  prefetch[c] := true;
end;


-- soft error on a live link

ruleset c: cell_t do
  rule "link upset"
    upsets < UPSETS
    & exists id: chain_id do
        chain[id].count > 1 & ListHas(id, c) > 0 & chain[id].tail != c
      end
  ==>
  begin
    parity_error[c] := true;
    upsets := upsets + 1;
  end;
end;


-- auditor

rule "audit enter list"
  !AS_BUILT & !audit.sweep & !audit.active
==>
var
  id: chain_id;
begin
  id := audit.chain;
  if chain[id].count = 0 then
    AuditNextChain();
  elsif Repeated(chain[id].head) then
    error "walk cut a healthy list at its head";
  else
    walk_mark[chain[id].head] := true;
    audit.active := true;
    audit.cell := chain[id].head;
    audit.position := 0;
  endif;
end;

rule "audit step"
  !AS_BUILT & !audit.sweep & audit.active
==>
var
  id: chain_id;
  c: cell_t;
  n: cell_t;
begin
  id := audit.chain;
  c := audit.cell;
  if audit.position + 1 >= chain[id].count then
    AuditNextChain();
  elsif isundefined(next[c]) then
    error "walk read a link that is no longer live";
  elsif parity_error[c] then
    cover true "walk cuts a list at a bad link";
    Cut(id, audit.position + 1, c);
    AuditNextChain();
  else
    n := next[c];
    cover walk_mark[n] "walk meets a cell that moved during the pass";
    if Repeated(n) then
      error "walk cut a healthy list at a marked cell";
    endif;
    walk_mark[n] := true;
    audit.cell := n;
    audit.position := audit.position + 1;
  endif;
end;

-- The sweep is taken as one step: traffic marks and holds count the same
-- whether the sweep runs before or after them.
rule "audit sweep"
  !AS_BUILT & audit.sweep
==>
begin
  for c: cell_t do
    if walk_mark[c] | traffic_mark[c] | Held(c) then
      unmarked_before[c] := false;
    elsif unmarked_before[c] then
      cover true "leaked cell returned";
      unmarked_before[c] := false;
      Append(QUEUES + ShorterList(), c);
    else
      unmarked_before[c] := true;
    endif;
    walk_mark[c] := false;
    traffic_mark[c] := false;
  end;
  audit.sweep := false;
end;


-- built auditor

-- A cell leaves the enqueue stage one cycle after it was taken, so the
-- auditor takes at most one step meanwhile.
function AuditMayStep(): boolean;
begin
  return AS_BUILT & !(enqueue.valid & enqueue.aged);
end;

procedure AuditStepped();
begin
  if enqueue.valid then enqueue.aged := true; endif;
end;

-- A mark is written at most 32 cycles after its event, and a cell leaves
-- the return queue a few cycles after it entered. The walks of the 40
-- queues take longer than that, and so does a sweep of 64 groups, so
-- whatever is queued or held there when either starts has left before it
-- ends. The walks of the free lists can be short.
function PhaseMayEnd(): boolean;
begin
  return older_marks = 0 & !(returning.valid & returning.aged);
end;

procedure PhaseStarts();
begin
  older_marks := marks.count;
  if returning.valid then returning.aged := true; endif;
end;

procedure BuiltNextChain();
var
  id: chain_id;
begin
  id := built.chain;
  undefine built;
  built.restart := false;
  if id = QUEUES + 1 then
    built.phase := SWEEP_START;
    built.chain := 0;
    built.starting := false;
  else
    built.phase := HEAD;
    built.chain := id + 1;
    built.starting := true;
  endif;
end;

procedure BuiltToHead();
begin
  built.phase := HEAD;
  built.restart := false;
  undefine built.position;
  undefine built.cell;
  undefine built.next;
  undefine built.at_head;
  undefine built.walk_read;
  undefine built.traffic_read;
  undefine built.flushed;
  undefine built.flush_left;
end;

rule "mark written"
  AS_BUILT & marks.count > 0
==>
begin
  WriteMark();
end;

rule "audit flush ends"
  AuditMayStep() & built.phase = FLUSH
  & built.flush_left = 0 & (marks.count = 0 | FLUSH_ENDS_AT_ZERO)
==>
begin
  AuditStepped();
  EndFlush();
end;

rule "audit head"
  AuditMayStep() & built.phase = HEAD
  & !(built.chain = QUEUES & built.starting & !PhaseMayEnd())
==>
var
  id: chain_id;
begin
  AuditStepped();
  id := built.chain;
  if chain[id].count = 0 | (!built.starting & built.limit = 0) then
    BuiltNextChain();
  else
    if built.starting then
      built.limit := chain[id].count;
    endif;
    built.starting := false;
    built.restart := false;
    built.position := 0;
    built.next := chain[id].head;
    built.at_head := true;
    built.flushed := false;
    built.phase := MARK_READ;
  endif;
end;

rule "audit mark read"
  AuditMayStep() & built.phase = MARK_READ
==>
begin
  AuditStepped();
  built.walk_read := walk_mark[built.next];
  built.traffic_read := traffic_mark[built.next];
  built.phase := MARK_DECIDE;
end;

rule "audit mark decide"
  AuditMayStep() & built.phase = MARK_DECIDE
==>
begin
  AuditStepped();
  if built.restart then
    cover true "walk restarts at the head";
    BuiltToHead();
  elsif built.walk_read & !built.traffic_read & !built.flushed & MARK_BEFORE_BREAK then
    cover marks.count > 0 "walk waits for queued marks before a break";
    built.flush_left := marks.count;
    built.phase := FLUSH;
  elsif built.walk_read & !built.traffic_read then
    error "walk cut a healthy list at a marked cell";
  else
    cover built.walk_read "walk meets a cell that moved during the pass";
    cover built.flushed "walk goes on after the queued marks are written";
    walk_mark[built.next] := true;
    built.cell := built.next;
    if !built.at_head then
      built.position := built.position + 1;
    endif;
    undefine built.next;
    undefine built.at_head;
    undefine built.walk_read;
    undefine built.traffic_read;
    undefine built.flushed;
    built.phase := LINK;
  endif;
end;

rule "audit link"
  AuditMayStep() & built.phase = LINK
==>
var
  id: chain_id;
  c: cell_t;
begin
  AuditStepped();
  id := built.chain;
  c := built.cell;
  if built.restart then
    BuiltToHead();
  elsif built.position + 1 >= chain[id].count
        | (WALK_LIMIT & built.position + 1 >= built.limit) then
    cover built.position + 1 < chain[id].count "walk ends at its limit";
    BuiltNextChain();
  elsif isundefined(next[c]) then
    error "walk read a link that is no longer live";
  elsif parity_error[c] then
    cover true "walk cuts a list at a bad link";
    Cut(id, built.position + 1, c);
    BuiltNextChain();
  else
    built.next := next[c];
    built.at_head := false;
    built.flushed := false;
    built.phase := MARK_READ;
  endif;
end;

rule "audit sweep starts"
  AS_BUILT & built.phase = SWEEP_START
==>
begin
  PhaseStarts();
  built.phase := SWEEP_READ;
end;

-- The sweep reads the marks and miss bits of every cell, decides, then
-- clears the marks that it read, with traffic between the three steps.
rule "audit sweep read"
  AuditMayStep() & built.phase = SWEEP_READ
==>
begin
  AuditStepped();
  for c: cell_t do
    walk_read[c] := walk_mark[c];
    traffic_read[c] := traffic_mark[c];
    miss_read[c] := unmarked_before[c];
  end;
  built.phase := SWEEP_DECIDE;
end;

rule "audit sweep decide"
  AuditMayStep() & built.phase = SWEEP_DECIDE
==>
begin
  AuditStepped();
  for c: cell_t do
    reclaim_due[c] := false;
    if walk_read[c] | traffic_read[c] | Held(c) then
      unmarked_before[c] := false;
    elsif miss_read[c] then
      unmarked_before[c] := false;
      reclaim_due[c] := true;
    else
      unmarked_before[c] := true;
    endif;
  end;
  undefine miss_read;
  built.cleared := false;
  built.phase := SWEEP_CLEAR;
end;

rule "audit sweep clear"
  AuditMayStep() & built.phase = SWEEP_CLEAR & !built.cleared
==>
begin
  AuditStepped();
  for c: cell_t do
    if walk_read[c] | !SWEEP_CLEARS_READ_BITS then
      walk_mark[c] := false;
    endif;
    if traffic_read[c] | !SWEEP_CLEARS_READ_BITS then
      traffic_mark[c] := false;
    endif;
  end;
  undefine walk_read;
  undefine traffic_read;
  built.cleared := true;
end;

-- reclaims leave one at a time
ruleset c: cell_t do
  rule "audit reclaim"
    AuditMayStep() & built.phase = SWEEP_CLEAR & reclaim_due[c] & !reclaiming.valid
  ==>
  begin
    AuditStepped();
    cover true "leaked cell returned";
    ForgetCell(c);
    reclaiming.valid := true;
    reclaiming.cell := c;
    reclaim_due[c] := false;
  end;
end;

rule "audit sweep ends"
  AS_BUILT & built.phase = SWEEP_CLEAR & built.cleared & PhaseMayEnd()
  & !exists c: cell_t do reclaim_due[c] end
==>
begin
  cover true "pass ends";
  undefine reclaim_due;
  undefine built.cleared;
  PhaseStarts();
  built.phase := HEAD;
  built.chain := 0;
  built.starting := true;
end;

rule "reclaimed cell returned"
  reclaiming.valid
==>
begin
  if MARK_ON_RECLAIM then
    Touch(reclaiming.cell);
  endif;
  if PrefetchCount() < DEPTH then
    prefetch[reclaiming.cell] := true;
  else
    Append(QUEUES + ShorterList(), reclaiming.cell);
  endif;
  undefine reclaiming;
  reclaiming.valid := false;
end;


startstate "reset"
var
  side: list_t;
begin
  undefine next;
  undefine eop;
  undefine error_flag;
  undefine first;
  for id: chain_id do
    Empty(id);
  end;
  side := 0;
  for c: cell_t do
    parity_error[c] := false;
    prefetch[c] := false;
    walk_mark[c] := false;
    traffic_mark[c] := false;
    unmarked_before[c] := false;
    fresh[c] := AS_BUILT;
    if !AS_BUILT then
      Append(QUEUES + side, c);
      side := 1 - side;
    endif;
  end;
  undefine marks;
  marks.count := 0;
  older_marks := 0;
  undefine walk_read;
  undefine traffic_read;
  undefine miss_read;
  undefine reclaim_due;
  undefine reclaiming;
  reclaiming.valid := false;
  undefine built;
  built.phase := HEAD;
  built.chain := 0;
  built.starting := true;
  built.restart := false;
  upsets := 0;
  pop_list := 0;
  for q: queue_t do
    link_open[q] := false;
    in_open[q] := false;
    in_drop[q] := false;
    out_open[q] := false;
  end;
  undefine watch;
  watch.active := false;
  undefine enqueue;
  enqueue.valid := false;
  undefine dequeue;
  dequeue.valid := false;
  undefine returning;
  returning.valid := false;
  undefine audit;
  audit.sweep := false;
  audit.chain := 0;
  audit.active := false;
end;


-- properties

invariant "every cell in at most one place"
  Misplaced(true) = 0;

invariant "a cell leaks only after a link error"
  upsets = 0 -> Misplaced(false) = 0;

invariant "watched cell still queued"
  watch.active & watch.linked ->
    (ListHas(watch.queue, watch.cell) = 1 & watch.ahead < chain[watch.queue].count)
    | (dequeue.valid & dequeue.cell = watch.cell);

invariant "free lists differ by at most one"
  upsets = 0 -> (chain[QUEUES].count <= chain[QUEUES + 1].count + 1
                 & chain[QUEUES + 1].count <= chain[QUEUES].count + 1);

invariant "an open egress frame can still end"
  forall q: queue_t do
    out_open[q] ->
      (chain[q].count > 0
       | (enqueue.valid & enqueue.queue = q & !enqueue.drop)
       | (dequeue.valid & dequeue.queue = q & !dequeue.read)
       | (in_open[q] & !in_drop[q]))
  end;

invariant "flush waits only for queued marks"
  built.phase = FLUSH -> built.flush_left <= marks.count;

liveness "every leaked cell is returned"
  Misplaced(false) = 0;
