-- Greta-PB list management as built: pipelines, free pointers and auditor, cycle by cycle

const
  CELLS: 4;
  QUEUES: 2;
  WORDS: 2;
  DEPTH: 2;
  RETURN_DEPTH: 2;
  MARKS: 4;
  UPSETS: 1;
  FRAME_QUEUES: 1;
  FOLLOW_CELLS: false;
  WAIT_LIMIT: 0;

  -- without the marks the walk keeps its cycles but never breaks on a
  -- reached cell, and passes have no sweep
  AUDIT_MARKS: true;

  -- rule switches, true is the specified design
  FLUSH_ENDS_AT_ZERO: true;
  WALK_LIMIT: true;
  MARK_BEFORE_BREAK: true;
  SWEEP_CLEARS_READ_BITS: true;
  RETURN_TWO_OUTPUTS: true;
  MARK_ON_DROP: false;
  MARK_ON_RECLAIM: true;
  HEAD_LIMIT: true;
  CUT_KEEPS_DROP: true;
  CHASE_CUT_LATCHED: true;

type
  cell_t: scalarset(CELLS);
  queue_t: 0..QUEUES-1;
  chain_id: 0..QUEUES+1;
  list_t: 0..1;
  count_t: 0..CELLS;
  word_t: 0..WORDS-1;
  flush_t: 0..2*MARKS-1;
  wait_t: 0..WAIT_LIMIT;

  -- next-pointer word: link, EOP of the cell linked to, cut flag of this cell, parity
  link_t: record
    next: cell_t;
    eop: boolean;
    cut: boolean;
    bad: boolean;
  end;

  chain_t: record
    head: cell_t;
    head_eop: boolean;
    tail: cell_t;
    count: count_t;
    pending: boolean;
    tail_cut: boolean;
  end;

  write_t: record
    valid: boolean;
    address: cell_t;
    data: link_t;
  end;

  stage_t: record
    valid: boolean;
    cell: cell_t;
    queue: queue_t;
    eop: boolean;
    first: boolean;
    watched: boolean;
  end;

  request_t: record
    valid: boolean;
    queue: queue_t;
  end;

  -- dequeue stages s1 and s2, with the link read at the head select
  select_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
    eop: boolean;
    chase: boolean;
    flag: boolean;
    data: link_t;
  end;

  pop_t: record
    valid: boolean;
    list: list_t;
    data: link_t;
  end;

  hold_t: record
    valid: boolean;
    cell: cell_t;
  end;

  fifo_t: record
    entry: array [0..CELLS-1] of cell_t;
    count: count_t;
  end;

  mark_fifo_t: record
    entry: array [0..MARKS-1] of cell_t;
    count: 0..MARKS;
  end;

  cut_t: record
    valid: boolean;
    chain: chain_id;
    keep: count_t;
    tail: cell_t;
    flag: boolean;
  end;

  audit_state_t: enum {ENTER, RECORD_WAIT, RECORD_DATA, HEAD, LINK, LINK_WAIT, LINK_DATA,
                       MARK, MARK_WAIT, MARK_DATA, MARK_FLUSH,
                       SWEEP, SWEEP_MISS, SWEEP_WAIT, SWEEP_DATA, RECLAIM};

  audit_t: record
    state: audit_state_t;
    chain: chain_id;
    starting: boolean;
    restart: boolean;
    position: count_t;
    limit: count_t;
    walk_cell: cell_t;
    walk_eop: boolean;
    next_cell: cell_t;
    next_eop: boolean;
    at_head: boolean;
    flushed: boolean;
    flush_left: flush_t;
    walk_read: boolean;
    traffic_read: boolean;
    link: link_t;
    group: word_t;
    cleared: boolean;
  end;

  watch_t: record
    active: boolean;
    linked: boolean;
    cell: cell_t;
    queue: queue_t;
    ahead: count_t;
  end;

var
  -- next-pointer memory and the link write registered by the enqueue
  np: array [cell_t] of link_t;
  write: write_t;
  upsets: 0..UPSETS;

  -- queue state flops, then the two free lists
  chain: array [chain_id] of chain_t;
  pop_list: list_t;
  push_list: list_t;

  -- free pointers
  fresh: array [cell_t] of boolean;
  prefetch: fifo_t;
  returned: fifo_t;
  pop_wait: pop_t;
  pop_data: pop_t;

  -- enqueue
  stage: stage_t;
  drop_reg: hold_t;
  open: array [queue_t] of boolean;
  dropping: array [queue_t] of boolean;

  -- dequeue
  request: request_t;
  s1: select_t;
  s2: select_t;
  release: hold_t;

  -- queue table: mark words and miss word, with the mark queue in front of port A
  word: array [cell_t] of word_t;
  walk_mark: array [cell_t] of boolean;
  traffic_mark: array [cell_t] of boolean;
  missed: array [cell_t] of boolean;
  marks: mark_fifo_t;

  -- auditor
  audit: audit_t;
  walk_bits: array [cell_t] of boolean;
  traffic_bits: array [cell_t] of boolean;
  miss_read: array [cell_t] of boolean;
  reclaim_bits: array [cell_t] of boolean;
  cut: cut_t;
  reclaim: hold_t;
  waited: wait_t;

  -- frames
  first: array [cell_t] of boolean;
  in_open: array [queue_t] of boolean;
  out_open: array [queue_t] of boolean;

  watch: watch_t;


-- queues of cells

procedure Push(var f: fifo_t; c: cell_t);
begin
  f.entry[f.count] := c;
  f.count := f.count + 1;
end;

procedure Pop(var f: fifo_t);
begin
  for i: 0..CELLS-2 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    endif;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

function Holds(f: fifo_t; c: cell_t): boolean;
begin
  for i: 0..CELLS-1 do
    if i < f.count then
      if f.entry[i] = c then return true; endif;
    endif;
  end;
  return false;
end;


-- ownership

-- link of x as the lists see it once the write in flight has landed
function Link(x: cell_t): cell_t;
begin
  if write.valid & write.address = x then
    return write.data.next;
  endif;
  if isundefined(np[x].next) then
    error "list runs into a link that was never written";
  endif;
  return np[x].next;
end;

function HoldCount(c: cell_t): count_t;
var
  n: count_t;
begin
  n := 0;
  if fresh[c] then n := n + 1; endif;
  if Holds(prefetch, c) then n := n + 1; endif;
  if Holds(returned, c) then n := n + 1; endif;
  if stage.valid & stage.cell = c then n := n + 1; endif;
  if drop_reg.valid & drop_reg.cell = c then n := n + 1; endif;
  if s1.valid & s1.cell = c then n := n + 1; endif;
  if s2.valid & s2.cell = c then n := n + 1; endif;
  if release.valid & release.cell = c then n := n + 1; endif;
  if reclaim.valid & reclaim.cell = c then n := n + 1; endif;
  return n;
end;

-- head of a chain: the flop, or while a chase is out the link it read
function ChainHead(id: chain_id): cell_t;
begin
  if !chain[id].pending then
    return chain[id].head;
  elsif id < QUEUES then
    if s2.valid & s2.chase & s2.queue = id then return s2.data.next; endif;
    if s1.valid & s1.chase & s1.queue = id then return s1.data.next; endif;
  else
    if pop_data.valid & pop_data.list = id - QUEUES then return pop_data.data.next; endif;
    if pop_wait.valid & pop_wait.list = id - QUEUES then return pop_wait.data.next; endif;
  endif;
  error "chain waits for a chase that is not out";
end;

procedure Place(var places: array [cell_t] of 0..2; c: cell_t);
begin
  if places[c] > 0 then
    error "a cell in two places";
  endif;
  places[c] := 1;
end;

-- number of leaked cells; a cell in two places stops the run
function Leaked(): count_t;
var
  places: array [cell_t] of 0..2;
  x: cell_t;
  n: count_t;
begin
  for c: cell_t do
    places[c] := 0;
    if fresh[c] then places[c] := 1; endif;
  end;
  for i: 0..CELLS-1 do
    if i < prefetch.count then Place(places, prefetch.entry[i]); endif;
    if i < returned.count then Place(places, returned.entry[i]); endif;
  end;
  if stage.valid then Place(places, stage.cell); endif;
  if drop_reg.valid then Place(places, drop_reg.cell); endif;
  if s1.valid then Place(places, s1.cell); endif;
  if s2.valid then Place(places, s2.cell); endif;
  if release.valid then Place(places, release.cell); endif;
  if reclaim.valid then Place(places, reclaim.cell); endif;
  for id: chain_id do
    if chain[id].count > 0 then
      x := ChainHead(id);
      for i: 1..CELLS do
        if i <= chain[id].count then
          Place(places, x);
          if i < chain[id].count then
            x := Link(x);
          elsif x != chain[id].tail then
            error "list does not end at its tail";
          endif;
        endif;
      end;
    endif;
  end;
  n := 0;
  for c: cell_t do
    if places[c] = 0 then n := n + 1; endif;
  end;
  return n;
end;

-- Port B read at this edge. The macro has no conflict handling between its
-- ports, so a read of the address that port A writes takes port A's word.
function ReadNp(c: cell_t; port_a: write_t): link_t;
begin
  if port_a.valid & port_a.address = c then
    return port_a.data;
  endif;
  return np[c];
end;

procedure Empty(id: chain_id);
begin
  undefine chain[id].head;
  undefine chain[id].head_eop;
  undefine chain[id].tail;
  chain[id].count := 0;
  chain[id].pending := false;
  chain[id].tail_cut := false;
end;

procedure EndWatch();
begin
  undefine watch;
  watch.active := false;
end;

procedure Deliver(c: cell_t; q: queue_t; eop: boolean; error_flag: boolean);
begin
  assert !(out_open[q] & first[c]) "new frame delivered before the previous one ended";
  assert out_open[q] | first[c] "frame delivered without its first cell";
  assert !error_flag | eop "error flag on a cell that does not end its frame";
  out_open[q] := !eop;
  if watch.active & watch.cell = c & watch.linked then
    EndWatch();
  endif;
  undefine first[c];
end;

procedure Mark(c: cell_t);
begin
  if !AUDIT_MARKS then return; endif;
  assert marks.count < MARKS "mark queue overflow";
  marks.entry[marks.count] := c;
  marks.count := marks.count + 1;
end;

-- the walk of a chain is over: idle walk fields are undefined to keep the
-- state count down
procedure Advance();
var
  id: chain_id;
begin
  id := audit.chain;
  undefine audit;
  audit.restart := false;
  audit.starting := false;
  if id = QUEUES + 1 & !AUDIT_MARKS then
    audit.state := ENTER;
    audit.chain := 0;
  elsif id = QUEUES + 1 then
    audit.state := SWEEP;
    audit.chain := 0;
    audit.group := 0;
    audit.cleared := false;
  else
    audit.state := ENTER;
    audit.chain := id + 1;
  endif;
  if WAIT_LIMIT > 0 then waited := 0; endif;
end;

-- the walk starts again at the head of its list, with the limit it has
procedure ToHead();
begin
  audit.state := HEAD;
  audit.restart := false;
  audit.position := 0;
  undefine audit.walk_cell;
  undefine audit.walk_eop;
  undefine audit.next_cell;
  undefine audit.next_eop;
  undefine audit.at_head;
  undefine audit.flushed;
  undefine audit.flush_left;
  undefine audit.walk_read;
  undefine audit.traffic_read;
  undefine audit.link;
end;

procedure Cut(keep: count_t; flag: boolean);
begin
  cover audit.chain < QUEUES "walk cuts a queue";
  cover audit.chain >= QUEUES "walk cuts a free list";
  cut.valid := true;
  cut.chain := audit.chain;
  cut.keep := keep;
  if keep > 0 then
    cut.tail := audit.walk_cell;
    cut.flag := flag;
  else
    cut.flag := false;
  endif;
end;


-- one clock edge

ruleset in_queue: 0..QUEUES; last: boolean; follow: boolean; deq_queue: 0..QUEUES do
rule "clock edge"
  (in_queue = QUEUES -> (!last & !follow))
  & (in_queue < FRAME_QUEUES | last | in_queue = QUEUES)
  & !(follow & (watch.active | !FOLLOW_CELLS))
  & (in_queue < QUEUES -> prefetch.count > 0)
  & !(request.valid & deq_queue = request.queue)
==>
var
  now: array [chain_id] of chain_t;
  was: audit_t;
  port_a: write_t;
  next_write: write_t;
  dead: array [cell_t] of boolean;
  c: cell_t;
  q: queue_t;
  l: list_t;
  id: chain_id;

  take: boolean;
  take_cell: cell_t;

  chase_cut: boolean;
  chase_queue: queue_t;
  complete: array [list_t] of boolean;
  broken_list: array [list_t] of boolean;
  trimmed: array [chain_id] of boolean;

  dequeued: boolean;
  deq_q: queue_t;
  go: boolean;
  select_chase: boolean;
  select_cell: cell_t;
  select_eop: boolean;
  select_flag: boolean;
  chased_here: boolean;
  nonzero: boolean;
  more: boolean;
  emptied: boolean;
  broken: boolean;
  dequeue_here: boolean;
  enqueue_here: boolean;

  drop: boolean;
  link_valid: boolean;
  link_needed: boolean;
  link_tail: cell_t;
  link_flag: boolean;
  into_empty: boolean;
  cut_open: boolean;

  reclaim_ready: boolean;
  ret_in: boolean;
  ret_in_cell: cell_t;
  to_prefetch: boolean;
  list_ready: boolean;
  list_cell: cell_t;
  target: list_t;
  list_empty: boolean;
  to_list: boolean;
  append_request: boolean;
  pop: boolean;
  pop_from: list_t;
  poppable: array [list_t] of boolean;
  pop_cell: cell_t;
  fresh_push: boolean;
  fresh_cell: cell_t;
  remaining: count_t;

  np_grant: boolean;
  mark_pop: boolean;
  mark_cell: cell_t;
  removed: boolean;
  chain_cut: boolean;
  lost: boolean;
  at_end: boolean;
  seen: boolean;
  walk_write: boolean;
  clear_write: boolean;
  issue: boolean;
  found: boolean;
  progress: boolean;
  flag: boolean;
  select_data: link_t;
begin
  for x: chain_id do now[x] := chain[x]; end;
  was := audit;
  for x: cell_t do
    dead[x] := false;
  end;
  undefine next_write;
  next_write.valid := false;
  for x: chain_id do trimmed[x] := false; end;
  progress := false;

  -- ingress takes the head of the prefetch queue
  take := in_queue < QUEUES;
  if take then
    take_cell := prefetch.entry[0];
  endif;

  -- chase results: a dequeue in s2, a pop one cycle after its read
  chase_cut := false;
  if s2.valid & s2.chase then
    chase_queue := s2.queue;
    chase_cut := s2.data.bad;
  endif;
  for x: list_t do
    complete[x] := pop_data.valid & pop_data.list = x & now[QUEUES + x].pending & !pop_data.data.bad;
    broken_list[x] := pop_data.valid & pop_data.list = x & now[QUEUES + x].pending & pop_data.data.bad;
  end;

  -- the auditor's cut registered last cycle, unless a chase cuts the same list
  if cut.valid then
    id := cut.chain;
    if id < QUEUES then
      trimmed[id] := !(chase_cut & chase_queue = id);
      assert !trimmed[id] | cut.keep <= now[id].count "walk cuts a queue behind its tail";
    else
      trimmed[id] := !broken_list[id - QUEUES] & cut.keep <= now[id].count;
    endif;
  endif;

  -- dequeue count cycle and head select
  dequeued := false;
  go := false;
  if request.valid then
    deq_q := request.queue;
    if cut.valid & cut.chain = deq_q then
      nonzero := cut.keep > 0;
      more := cut.keep > 1;
      select_flag := cut.flag & !more;
    else
      nonzero := now[deq_q].count > 0;
      more := now[deq_q].count > 1;
      select_flag := now[deq_q].tail_cut & !more;
    endif;
    dequeued := nonzero;
    chased_here := s2.valid & s2.chase & s2.queue = deq_q;
    go := nonzero & !(chased_here & chase_cut);
    if go then
      if chased_here then
        select_cell := s2.data.next;
        select_eop := s2.data.eop;
      else
        assert !now[deq_q].pending "head select while the chase of its queue is out";
        select_cell := now[deq_q].head;
        select_eop := now[deq_q].head_eop;
      endif;
      select_chase := more;
      dead[select_cell] := true;
      if watch.active & watch.linked & watch.queue = deq_q
         & !(s1.valid & s1.cell = watch.cell) & !(s2.valid & s2.cell = watch.cell) then
        if watch.cell = select_cell then
          assert watch.ahead = 0 "watched cell overtook an older cell of its queue";
        else
          assert watch.ahead > 0 "cell dequeued behind the watched cell";
          watch.ahead := watch.ahead - 1;
        endif;
      endif;
    endif;
  endif;

  -- enqueue stage: drop after a cut inside a frame, else link
  drop := false;
  link_valid := false;
  link_needed := false;
  if stage.valid then
    q := stage.queue;
    if (chase_cut & chase_queue = q) | (cut.valid & cut.chain = q) then
      drop := open[q] | (dropping[q] & CUT_KEEPS_DROP);
    else
      drop := dropping[q];
    endif;
    link_valid := !drop;
    if link_valid then
      if chase_cut & chase_queue = q then
        nonzero := false;
        more := false;
      elsif trimmed[q] then
        nonzero := cut.keep > 0;
        more := cut.keep > 1;
      else
        nonzero := now[q].count > 0;
        more := now[q].count > 1;
      endif;
      if dequeued & deq_q = q then
        link_needed := more;
      else
        link_needed := nonzero;
      endif;
      if !link_needed then
      elsif trimmed[q] then
        link_tail := cut.tail;
        link_flag := cut.flag;
      else
        link_tail := now[q].tail;
        link_flag := now[q].tail_cut;
      endif;
      cover link_needed & link_flag "cut flag moves into a link";
    endif;
  endif;

  -- queue update points: chase result, walk's cut, dequeue, enqueue
  for x: queue_t do
    broken := chase_cut & chase_queue = x;
    if broken then
      nonzero := false;
      more := false;
    elsif trimmed[x] then
      nonzero := cut.keep > 0;
      more := cut.keep > 1;
    else
      nonzero := now[x].count > 0;
      more := now[x].count > 1;
    endif;
    dequeue_here := dequeued & deq_q = x;
    enqueue_here := link_valid & stage.queue = x;
    emptied := dequeue_here & !more;
    if dequeue_here then
      into_empty := enqueue_here & !more;
    else
      into_empty := enqueue_here & !nonzero;
    endif;

    if into_empty then
      cover dequeue_here "enqueue into a queue emptied at the same edge";
      chain[x].head := stage.cell;
      chain[x].head_eop := stage.eop;
    elsif s2.valid & s2.chase & s2.queue = x & now[x].pending & !chase_cut then
      chain[x].head := s2.data.next;
      chain[x].head_eop := s2.data.eop;
    endif;

    if enqueue_here then
      chain[x].tail := stage.cell;
    elsif trimmed[x] & cut.keep > 0 then
      chain[x].tail := cut.tail;
    endif;

    if broken then
      chain[x].count := enqueue_here ? 1 : 0;
    elsif trimmed[x] then
      chain[x].count := cut.keep - (dequeue_here ? 1 : 0) + (enqueue_here ? 1 : 0);
    elsif dequeue_here & !enqueue_here then
      chain[x].count := now[x].count - 1;
    elsif enqueue_here & !dequeue_here then
      chain[x].count := now[x].count + 1;
    endif;

    chain[x].pending := (go & select_chase & deq_q = x)
                        | (now[x].pending & !(s2.valid & s2.chase & s2.queue = x) & !into_empty);
    if enqueue_here | emptied | broken then
      chain[x].tail_cut := false;
    elsif trimmed[x] then
      chain[x].tail_cut := cut.flag;
    endif;

    if enqueue_here & link_needed then
      cover write.valid & write.data.next = now[x].tail "back-to-back links";
      next_write.valid := true;
      next_write.address := link_tail;
      next_write.data.next := stage.cell;
      next_write.data.eop := stage.eop;
      next_write.data.cut := link_flag;
      next_write.data.bad := false;
    endif;
    assert !enqueue_here | into_empty | link_needed "enqueue neither links nor loads the head";

    if chain[x].count = 0 then
      Empty(x);
    elsif chain[x].pending then
      undefine chain[x].head;
      undefine chain[x].head_eop;
    endif;

    -- the followed cell is lost with the cells behind a cut
    if watch.active & watch.linked & watch.queue = x
       & !(s1.valid & s1.cell = watch.cell) & !(s2.valid & s2.cell = watch.cell)
       & !(go & select_cell = watch.cell) then
      if broken | (trimmed[x] & watch.ahead + (dequeue_here & go ? 1 : 0) >= cut.keep) then
        EndWatch();
      endif;
    endif;
  end;

  -- frame state of the enqueue
  for x: queue_t do
    cut_open := (chase_cut & chase_queue = x) | (cut.valid & cut.chain = x);
    if stage.valid & stage.queue = x then
      if drop then
        cover stage.eop "rest of a cut frame dropped";
      endif;
      open[x] := !stage.eop & !drop;
      dropping[x] := drop & !stage.eop;
    elsif cut_open then
      dropping[x] := open[x] | (dropping[x] & CUT_KEEPS_DROP);
      open[x] := false;
    endif;
  end;

  -- return queue: the oldest entry to the prefetch queue if it has room,
  -- the next one to a free list on port A
  reclaim_ready := !release.valid & !drop_reg.valid & returned.count < RETURN_DEPTH;
  ret_in := release.valid | (reclaim.valid & reclaim_ready);
  if release.valid then
    ret_in_cell := release.cell;
  elsif ret_in then
    ret_in_cell := reclaim.cell;
  endif;
  to_prefetch := returned.count > 0 & prefetch.count < DEPTH;
  if to_prefetch then
    list_ready := returned.count > 1 & RETURN_TWO_OUTPUTS;
    if list_ready then list_cell := returned.entry[1]; endif;
  else
    list_ready := returned.count > 0;
    if list_ready then list_cell := returned.entry[0]; endif;
  endif;
  target := push_list;
  id := QUEUES + target;
  if trimmed[id] then
    list_empty := cut.keep = 0;
  else
    list_empty := now[id].count = 0;
  endif;
  append_request := list_ready & !broken_list[target] & !list_empty;
  to_list := list_ready & !broken_list[target] & (list_empty | !write.valid);
  cover to_prefetch & to_list "returned cells go to the prefetch queue and a free list at once";

  -- refill: never-used cells first, then pops on port B
  found := false;
  for x: cell_t do
    if fresh[x] & !found then
      found := true;
      fresh_cell := x;
    endif;
  end;
  fresh_push := prefetch.count < DEPTH & !to_prefetch & found;
  for x: list_t do
    poppable[x] := now[QUEUES + x].count > 0 & (!now[QUEUES + x].pending | complete[x])
                   & !(now[QUEUES + x].count = 1 & list_ready & push_list = x);
  end;
  pop := prefetch.count < DEPTH & !to_prefetch & !found & !request.valid
         & (poppable[0] | poppable[1]);
  if pop then
    if poppable[pop_list] then pop_from := pop_list; else pop_from := 1 - pop_list; endif;
    id := QUEUES + pop_from;
    if complete[pop_from] then
      pop_cell := pop_data.data.next;
    else
      pop_cell := now[id].head;
    endif;
    dead[pop_cell] := true;
    cover pop_wait.valid | pop_data.valid "free lists popped on consecutive edges";
  endif;

  -- free-list update points: chase result, walk's cut, pop, append
  for x: list_t do
    id := QUEUES + x;
    if broken_list[x] then
      remaining := 0;
    elsif trimmed[id] then
      remaining := cut.keep;
    else
      remaining := now[id].count;
    endif;
    if pop & pop_from = x then
      remaining := remaining - 1;
    endif;
    if to_list & target = x then
      if remaining = 0 then
        chain[id].head := list_cell;
        chain[id].pending := false;
      endif;
      chain[id].tail := list_cell;
    elsif trimmed[id] & cut.keep > 0 then
      chain[id].tail := cut.tail;
    endif;
    if !(to_list & target = x & remaining = 0) then
      if broken_list[x] then
        chain[id].pending := false;
      elsif pop & pop_from = x then
        chain[id].pending := remaining != 0;
        undefine chain[id].head;
      elsif complete[x] then
        chain[id].head := pop_data.data.next;
        chain[id].pending := false;
      endif;
    endif;
    if to_list & target = x then
      chain[id].count := remaining + 1;
    else
      chain[id].count := remaining;
    endif;
    -- a list emptied by a cut keeps its pending flag until the chase returns
    if chain[id].count = 0 then
      undefine chain[id].head;
      undefine chain[id].tail;
    elsif chain[id].pending then
      undefine chain[id].head;
    endif;
  end;

  -- next-pointer port A: link write, else an append, else the walk
  if write.valid then
    port_a := write;
  elsif append_request then
    port_a.valid := true;
    if trimmed[QUEUES + target] then
      port_a.address := cut.tail;
    else
      port_a.address := now[QUEUES + target].tail;
    endif;
    port_a.data.next := list_cell;
    port_a.data.eop := false;
    port_a.data.cut := false;
    port_a.data.bad := false;
  else
    undefine port_a;
    port_a.valid := false;
  endif;
  np_grant := !write.valid & !append_request;

  -- port B reads of this edge
  if go & select_chase then
    cover port_a.valid & port_a.address = select_cell "dequeue chase takes the link from port A";
    select_data := ReadNp(select_cell, port_a);
  endif;

  -- traffic marks: the oldest queued mark is written on queue-table port A
  mark_pop := marks.count > 0;
  if mark_pop then
    mark_cell := marks.entry[0];
  endif;

  -- auditor
  removed := false;
  chain_cut := false;
  if was.state != SWEEP & was.state != SWEEP_MISS & was.state != SWEEP_WAIT
     & was.state != SWEEP_DATA & was.state != RECLAIM then
    if was.chain < QUEUES then
      removed := dequeued & deq_q = was.chain;
      chain_cut := chase_cut & chase_queue = was.chain;
    else
      removed := pop & pop_from = was.chain - QUEUES;
    endif;
  endif;
  if !isundefined(was.position) then
    lost := was.restart | (removed & was.position = 0) | chain_cut;
    if removed & was.position != 0 then
      audit.position := was.position - 1;
    elsif removed then
      audit.restart := true;
    endif;
  else
    lost := was.restart | chain_cut;
  endif;
  if chain_cut & CHASE_CUT_LATCHED then
    audit.restart := true;
  endif;
  if removed & !isundefined(was.limit) then
    if was.limit != 0 then
      audit.limit := was.limit - 1;
      progress := true;
    endif;
  endif;
  if reclaim.valid & reclaim_ready then
    undefine reclaim;
    reclaim.valid := false;
  endif;
  undefine cut;
  cut.valid := false;
  walk_write := false;
  clear_write := false;

  switch was.state
  case ENTER:
    audit.restart := false;
    audit.starting := true;
    if was.chain < QUEUES then
      audit.state := RECORD_WAIT;
    else
      audit.state := HEAD;
    endif;

  case RECORD_WAIT:
    audit.state := RECORD_DATA;

  case RECORD_DATA:
    audit.state := HEAD;

  -- The limit is taken in the first cycle at the head, even while a chase
  -- holds the head, and a walk whose limit has run out is over. Otherwise a
  -- list dequeued or popped every other cycle keeps the walk at its head.
  case HEAD:
    audit.restart := false;
    audit.position := 0;
    if HEAD_LIMIT & was.starting & now[was.chain].count > 0 then
      audit.limit := now[was.chain].count - (removed ? 1 : 0);
      audit.starting := false;
    endif;
    if now[was.chain].count = 0
       | (HEAD_LIMIT & !was.starting & was.limit = 0) then
      cover now[was.chain].count > 0 "walk ends at the head when its limit runs out";
      Advance();
    elsif !now[was.chain].pending & !removed then
      if was.starting & !HEAD_LIMIT then
        audit.limit := now[was.chain].count;
      endif;
      audit.starting := false;
      audit.next_cell := now[was.chain].head;
      if was.chain < QUEUES then
        audit.next_eop := now[was.chain].head_eop;
      else
        audit.next_eop := false;
      endif;
      audit.at_head := true;
      audit.flushed := false;
      audit.state := MARK;
    endif;

  case MARK:
    if !(mark_pop & word[mark_cell] = word[was.next_cell]) then
      audit.walk_read := walk_mark[was.next_cell] & AUDIT_MARKS;
      audit.traffic_read := traffic_mark[was.next_cell] & AUDIT_MARKS;
      audit.state := MARK_WAIT;
    endif;

  case MARK_WAIT:
    audit.state := MARK_DATA;

  case MARK_DATA:
    seen := was.walk_read & !was.traffic_read;
    if lost then
      cover true "walk restarts after its cell was removed";
      ToHead();
    elsif seen & !was.flushed & MARK_BEFORE_BREAK then
      audit.flush_left := (marks.count - (mark_pop ? 1 : 0)) % (2 * MARKS);
      audit.state := MARK_FLUSH;
    elsif seen then
      error "walk breaks on a cell that was not reached twice";
    elsif !(mark_pop & word[mark_cell] = word[was.next_cell]) then
      cover was.walk_read "walk meets a cell that moved during the pass";
      walk_write := true;
      audit.restart := false;
      audit.walk_cell := was.next_cell;
      audit.walk_eop := was.next_eop;
      if was.at_head then
        audit.position := 0;
      else
        audit.position := was.position + 1 - (removed ? 1 : 0);
      endif;
      undefine audit.walk_read;
      undefine audit.traffic_read;
      audit.state := LINK;
      progress := true;
    endif;

  case MARK_FLUSH:
    audit.flush_left := (was.flush_left + 2 * MARKS - (mark_pop ? 1 : 0)) % (2 * MARKS);
    if was.flush_left = (mark_pop ? 1 : 0)
       | (FLUSH_ENDS_AT_ZERO & was.flush_left = 0) then
      audit.flushed := true;
      undefine audit.flush_left;
      undefine audit.walk_read;
      undefine audit.traffic_read;
      audit.state := MARK;
    endif;

  case LINK:
    at_end := was.position + 1 >= now[was.chain].count
              | (WALK_LIMIT & was.position + 1 >= was.limit);
    if lost then
      ToHead();
    elsif at_end then
      Advance();
    elsif np_grant then
      c := was.walk_cell;
      if isundefined(np[c].next) then
        error "walk read a link that is no longer live";
      endif;
      audit.link := np[c];
      audit.state := LINK_WAIT;
    endif;

  case LINK_WAIT:
    audit.state := LINK_DATA;

  case LINK_DATA:
    if lost then
      ToHead();
    elsif was.link.bad then
      Cut(was.position + 1 - (removed ? 1 : 0), !was.walk_eop);
      cover !was.walk_eop & was.chain < QUEUES "walk cuts a queue inside a frame";
      Advance();
    else
      audit.next_cell := was.link.next;
      audit.next_eop := was.link.eop;
      audit.at_head := false;
      audit.flushed := false;
      undefine audit.link;
      audit.state := MARK;
    endif;

  case SWEEP:
    if !(mark_pop & word[mark_cell] = was.group) then
      for x: cell_t do
        if word[x] = was.group then
          walk_bits[x] := walk_mark[x];
          traffic_bits[x] := traffic_mark[x];
        endif;
      end;
      audit.state := SWEEP_MISS;
    endif;

  case SWEEP_MISS:
    for x: cell_t do
      if word[x] = was.group then
        miss_read[x] := missed[x];
      endif;
    end;
    audit.state := SWEEP_WAIT;

  case SWEEP_WAIT:
    audit.state := SWEEP_DATA;

  -- held cells, marks and never-used cells count as reached
  case SWEEP_DATA:
    for x: cell_t do
      if word[x] = was.group then
        if walk_bits[x] | traffic_bits[x] | HoldCount(x) > 0 then
          reclaim_bits[x] := false;
          missed[x] := false;
        else
          reclaim_bits[x] := miss_read[x];
          missed[x] := !miss_read[x];
        endif;
        undefine miss_read[x];
      endif;
    end;
    audit.cleared := false;
    audit.state := RECLAIM;

  case RECLAIM:
    if !was.cleared & !(mark_pop & word[mark_cell] = was.group) then
      clear_write := true;
      audit.cleared := true;
    endif;
    found := false;
    for x: cell_t do
      if word[x] = was.group & reclaim_bits[x] then found := true; endif;
    end;
    if !found & was.cleared then
      for x: cell_t do
        if word[x] = was.group then
          undefine walk_bits[x];
          undefine traffic_bits[x];
          undefine reclaim_bits[x];
        endif;
      end;
      if was.group = WORDS - 1 then
        audit.state := ENTER;
        undefine audit.group;
        undefine audit.cleared;
      else
        audit.group := was.group + 1;
        audit.cleared := false;
        audit.state := SWEEP;
      endif;
      progress := true;
    elsif found & (!reclaim.valid | reclaim_ready) then
      issue := false;
      for x: cell_t do
        if word[x] = was.group & reclaim_bits[x] & !issue then
          issue := true;
          cover true "leaked cell returned";
          reclaim.valid := true;
          reclaim.cell := x;
          reclaim_bits[x] := false;
        endif;
      end;
    endif;
  endswitch;

  -- walk of one list within the limit
  if WAIT_LIMIT > 0 then
    if progress | audit.state = ENTER then
      waited := 0;
    else
      assert waited < WAIT_LIMIT "walk makes no progress";
      waited := waited + 1;
    endif;
  endif;

  -- queue-table writes of this edge: the oldest mark on port A, the
  -- auditor's walk mark or clear on port B
  if mark_pop then
    traffic_mark[mark_cell] := true;
    for i: 0..MARKS-2 do
      if i + 1 < marks.count then
        marks.entry[i] := marks.entry[i + 1];
      endif;
    end;
    marks.count := marks.count - 1;
    undefine marks.entry[marks.count];
  endif;
  if walk_write & AUDIT_MARKS then
    walk_mark[was.next_cell] := true;
  endif;
  if clear_write then
    for x: cell_t do
      if word[x] = was.group then
        if walk_bits[x] | !SWEEP_CLEARS_READ_BITS then walk_mark[x] := false; endif;
        if traffic_bits[x] | !SWEEP_CLEARS_READ_BITS then traffic_mark[x] := false; endif;
      endif;
    end;
  endif;

  -- marks queued at this edge: allocation first, then free
  if take then
    Mark(take_cell);
  endif;
  if release.valid then
    Mark(release.cell);
  endif;
  if drop_reg.valid & MARK_ON_DROP then
    Mark(drop_reg.cell);
  endif;
  if ret_in & !release.valid & MARK_ON_RECLAIM then
    Mark(ret_in_cell);
  endif;

  -- return queue and prefetch queue
  if to_prefetch then
    cover true "returned pointer goes straight to the prefetch queue";
    c := returned.entry[0];
    Pop(returned);
  endif;
  if to_list then
    Pop(returned);
  endif;
  if ret_in then
    assert returned.count < RETURN_DEPTH "return queue overflow";
    Push(returned, ret_in_cell);
  endif;
  if drop_reg.valid then
    assert returned.count < RETURN_DEPTH "return queue overflow";
    Push(returned, drop_reg.cell);
  endif;
  if take then
    Pop(prefetch);
  endif;
  if to_prefetch then
    Push(prefetch, c);
  elsif fresh_push then
    fresh[fresh_cell] := false;
    Push(prefetch, fresh_cell);
  elsif pop then
    Push(prefetch, pop_cell);
  endif;

  -- egress of s2: flags fixed, then the cell goes to the release register
  if s2.valid then
    flag := s2.flag | (s2.chase & !s2.data.bad & s2.data.cut) | (s2.chase & s2.data.bad & !s2.eop);
    cover s2.chase & !s2.data.bad & s2.data.cut "cut flag read from the link";
    cover s2.flag "cut flag of a last cell";
    Deliver(s2.cell, s2.queue, s2.eop | flag, flag);
    release.valid := true;
    release.cell := s2.cell;
  else
    undefine release;
    release.valid := false;
  endif;

  -- dropped cell goes to the return queue one edge later
  if drop then
    if stage.watched then EndWatch(); endif;
    undefine first[stage.cell];
    drop_reg.valid := true;
    drop_reg.cell := stage.cell;
  else
    undefine drop_reg;
    drop_reg.valid := false;
  endif;

  -- pipeline registers
  s2 := s1;
  if !s2.valid then undefine s2; s2.valid := false; endif;
  if go then
    s1.valid := true;
    s1.queue := deq_q;
    s1.cell := select_cell;
    s1.eop := select_eop;
    s1.chase := select_chase;
    s1.flag := select_flag;
    if select_chase then
      s1.data := select_data;
    else
      undefine s1.data;
    endif;
  else
    undefine s1;
    s1.valid := false;
  endif;
  pop_data := pop_wait;
  if pop & chain[QUEUES + pop_from].pending then
    pop_wait.valid := true;
    pop_wait.list := pop_from;
    pop_wait.data := ReadNp(pop_cell, port_a);
  else
    undefine pop_wait;
    pop_wait.valid := false;
  endif;
  if pop then
    pop_list := 1 - pop_from;
  endif;
  if now[QUEUES + 1].count < now[QUEUES].count then push_list := 1; else push_list := 0; endif;

  if link_valid & stage.watched then
    watch.linked := true;
    watch.ahead := chain[stage.queue].count - 1;
  endif;
  undefine stage;
  stage.valid := false;
  if take then
    stage.valid := true;
    stage.cell := take_cell;
    stage.queue := in_queue;
    stage.eop := last;
    stage.first := !in_open[in_queue];
    stage.watched := follow;
    first[take_cell] := !in_open[in_queue];
    in_open[in_queue] := !last;
    if follow then
      watch.active := true;
      watch.linked := false;
      watch.cell := take_cell;
      watch.queue := in_queue;
    endif;
  endif;

  if deq_queue < QUEUES then
    request.valid := true;
    request.queue := deq_queue;
  else
    undefine request;
    request.valid := false;
  endif;

  -- next-pointer port A write lands
  if port_a.valid then
    np[port_a.address] := port_a.data;
  endif;
  for x: cell_t do
    if dead[x] then undefine np[x]; endif;
  end;
  if ret_in & !release.valid then
    undefine np[ret_in_cell];
  endif;
  write := next_write;
end;
end;


-- soft error on a live link

ruleset c: cell_t do
  rule "link upset"
    upsets < UPSETS & !isundefined(np[c].next)
    & !(write.valid & write.address = c)
    & forall id: chain_id do
        chain[id].count = 0 | chain[id].tail != c
      end
  ==>
  begin
    np[c].bad := true;
    upsets := upsets + 1;
  end;
end;


startstate "reset"
var
  w: word_t;
begin
  undefine np;
  undefine first;
  for id: chain_id do
    Empty(id);
  end;
  w := 0;
  for c: cell_t do
    fresh[c] := true;
    word[c] := w;
    if w = WORDS - 1 then w := 0; else w := w + 1; endif;
    walk_mark[c] := false;
    traffic_mark[c] := false;
    missed[c] := false;
  end;
  undefine walk_bits;
  undefine traffic_bits;
  undefine miss_read;
  undefine reclaim_bits;
  undefine prefetch;
  prefetch.count := 0;
  undefine returned;
  returned.count := 0;
  undefine marks;
  marks.count := 0;
  undefine write;
  write.valid := false;
  upsets := 0;
  pop_list := 0;
  push_list := 0;
  undefine pop_wait;
  pop_wait.valid := false;
  undefine pop_data;
  pop_data.valid := false;
  undefine stage;
  stage.valid := false;
  undefine drop_reg;
  drop_reg.valid := false;
  undefine request;
  request.valid := false;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine release;
  release.valid := false;
  undefine audit;
  audit.state := ENTER;
  audit.chain := 0;
  audit.restart := false;
  audit.starting := false;
  undefine cut;
  cut.valid := false;
  undefine reclaim;
  reclaim.valid := false;
  waited := 0;
  for q: queue_t do
    open[q] := false;
    dropping[q] := false;
    in_open[q] := false;
    out_open[q] := false;
  end;
  undefine watch;
  watch.active := false;
end;


-- properties

invariant "every cell in one place, or leaked after a link upset"
  Leaked() = 0 | upsets > 0;

invariant "watched cell still queued"
  watch.active & watch.linked ->
    watch.ahead < chain[watch.queue].count
    | (s1.valid & s1.cell = watch.cell)
    | (s2.valid & s2.cell = watch.cell);

invariant "flush waits only for queued marks"
  audit.state = MARK_FLUSH -> audit.flush_left <= marks.count;

liveness "every leaked cell is returned"
  Leaked() = 0;
