-- Greta-PB list management: enqueue and dequeue pipelines, cycle by cycle

const
  CELLS: 4;
  QUEUES: 2;
  DEPTH: 2;
  UPSETS: 1;
  FRAME_QUEUES: 1;
  FOLLOW_CELLS: true;

  -- rule switches, true is the specified design
  NP_BYPASS: true;
  WALK_ON_PORT_A: true;
  RETURN_REGISTER: true;
  WALK_FOLLOWS_DEQUEUE: true;
  QT_DIRTY_FLAGS: true;

type
  cell_t: scalarset(CELLS);
  queue_t: 0..QUEUES-1;
  chain_id: 0..QUEUES+1;
  list_t: 0..1;
  count_t: 0..CELLS;
  position_t: 0..CELLS-1;

  -- next-pointer word: link, EOP of the cell linked to, parity flag
  word_t: record
    next: cell_t;
    eop: boolean;
    bad: boolean;
  end;

  -- flop record of a queue or free list; pending while a chase is out
  chain_t: record
    head: cell_t;
    head_eop: boolean;
    tail: cell_t;
    count: count_t;
    pending: boolean;
  end;

  write_t: record
    valid: boolean;
    address: cell_t;
    data: word_t;
  end;

  enqueue_t: record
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

  -- a dequeue or a free-list pop with its next-pointer read out
  chase_t: record
    valid: boolean;
    chain: chain_id;
    cell: cell_t;
    eop: boolean;
    cut: boolean;
    read: boolean;
    data: word_t;
  end;

  audit_phase_t: enum {ENTER, READ, WAIT, APPLY};

  audit_t: record
    chain: chain_id;
    phase: audit_phase_t;
    cell: cell_t;
    position: position_t;
    restart: boolean;
    eop: boolean;
    data: word_t;
  end;

  watch_t: record
    active: boolean;
    linked: boolean;
    cell: cell_t;
    queue: queue_t;
    ahead: count_t;
  end;

var
  np: array [cell_t] of word_t;
  write: write_t;
  upsets: 0..UPSETS;

  chain: array [chain_id] of chain_t;
  pop_list: list_t;
  push_list: list_t;

  prefetch: array [cell_t] of boolean;
  returning: array [cell_t] of boolean;

  enqueue: enqueue_t;
  request: request_t;
  chase_launch: array [chain_id] of chase_t;
  chase_data: array [chain_id] of chase_t;

  audit: audit_t;
  qt_dirty: array [queue_t] of boolean;

  -- frames
  first: array [cell_t] of boolean;
  link_open: array [queue_t] of boolean;
  cut_cell: array [queue_t] of cell_t;
  drop: array [queue_t] of boolean;
  in_open: array [queue_t] of boolean;
  out_open: array [queue_t] of boolean;

  watch: watch_t;


-- counts and list walks

function PrefetchCount(): count_t;
var
  n: count_t;
begin
  n := 0;
  for c: cell_t do
    if prefetch[c] then n := n + 1; endif;
  end;
  return n;
end;

function ReturnCount(): count_t;
var
  n: count_t;
begin
  n := 0;
  for c: cell_t do
    if returning[c] then n := n + 1; endif;
  end;
  return n;
end;

-- link of x as the lists will see it once the write in flight has landed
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

function Held(c: cell_t): count_t;
var
  n: count_t;
begin
  n := 0;
  if prefetch[c] then n := n + 1; endif;
  if returning[c] then n := n + 1; endif;
  if enqueue.valid & enqueue.cell = c then n := n + 1; endif;
  for id: chain_id do
    if id < QUEUES & chase_launch[id].valid & chase_launch[id].cell = c then n := n + 1; endif;
    if id < QUEUES & chase_data[id].valid & chase_data[id].cell = c then n := n + 1; endif;
  end;
  return n;
end;

function Misplaced(more: boolean): count_t;
var
  places: array [cell_t] of 0..QUEUES+8;
  x: cell_t;
  n: count_t;
begin
  for c: cell_t do
    places[c] := Held(c);
  end;
  for id: chain_id do
    if chain[id].count > 0 then
      -- the head of a chain with a chase out is the next word of the chased cell
      if chain[id].pending & chase_data[id].valid then
        x := chase_data[id].data.next;
      elsif chain[id].pending then
        x := chase_launch[id].data.next;
      else
        x := chain[id].head;
      endif;
      for i: 1..CELLS do
        if i <= chain[id].count then
          if places[x] < QUEUES + 8 then places[x] := places[x] + 1; endif;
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
    if (more & places[c] > 1) | (!more & places[c] = 0) then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Port B read at this edge; the macro has no conflict handling between ports.
function ReadNp(c: cell_t; port_a: write_t): word_t;
begin
  if port_a.valid & port_a.address = c then
    if !NP_BYPASS then
      error "next-pointer read and write of one address in one cycle";
    endif;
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
end;

procedure EndWatch();
begin
  undefine watch;
  watch.active := false;
end;

procedure AuditNextChain();
var
  id: chain_id;
begin
  id := audit.chain;
  undefine audit;
  audit.phase := ENTER;
  audit.restart := false;
  if id = QUEUES + 1 then
    audit.chain := 0;
  else
    audit.chain := id + 1;
  endif;
end;

-- called at the edge that removes the head of a chain
procedure AuditHeadRemoved(id: chain_id);
begin
  if audit.chain = id & audit.phase != ENTER & WALK_FOLLOWS_DEQUEUE then
    if audit.position > 0 then
      audit.position := audit.position - 1;
    else
      audit.restart := true;
    endif;
  endif;
end;

-- A cut queue ends its frame at the kept tail, and the update point frees
-- every later cell of that frame up to its EOP.
procedure Cut(id: chain_id; keep: count_t; tail: cell_t; tail_eop: boolean);
begin
  if keep = 0 then
    Empty(id);
  else
    chain[id].tail := tail;
    chain[id].count := keep;
  endif;
  if audit.chain = id & audit.phase != ENTER & keep = 0 then
    AuditNextChain();
  endif;
  if id < QUEUES then
    if watch.active & watch.linked & watch.queue = id & watch.ahead >= keep
       & !(chase_data[id].valid & chase_data[id].cell = watch.cell) then
      EndWatch();
    endif;
    if keep = 0 | tail_eop then
      undefine cut_cell[id];
    else
      cut_cell[id] := tail;
    endif;
    if link_open[id] then
      link_open[id] := false;
      drop[id] := true;
    endif;
  endif;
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


-- one clock edge

ruleset in_queue: 0..QUEUES; last: boolean; follow: boolean; deq_queue: 0..QUEUES do
rule "clock edge"
  (in_queue = QUEUES -> (!last & !follow))
  & (in_queue < FRAME_QUEUES | last | in_queue = QUEUES)
  & !(follow & (watch.active | !FOLLOW_CELLS))
  & (in_queue < QUEUES -> PrefetchCount() > 0)
  & !(request.valid & deq_queue = request.queue)
==>
var
  port_a: write_t;
  next_write: write_t;
  port_b_busy: boolean;
  c: cell_t;
  d: word_t;
  q: queue_t;
  id: chain_id;
  keep: count_t;
  room: count_t;
  changed: array [queue_t] of boolean;
  marks: 0..3;
  audit_qt: 0..1;
  accesses: 0..8;
  freed: boolean;
  freed_cell: cell_t;
  taken: boolean;
  accept: boolean;
  alloc_cell: cell_t;
  dead: array [cell_t] of boolean;
  walk_bypass: boolean;
  push_next: list_t;
begin
  -- next append target, from the counts before this edge
  if chain[QUEUES + 1].count < chain[QUEUES].count then push_next := 1; else push_next := 0; endif;
  port_a := write;
  undefine next_write;
  next_write.valid := false;
  port_b_busy := false;
  for x: queue_t do changed[x] := false; end;
  marks := 0;
  audit_qt := 0;
  freed := false;
  taken := false;
  walk_bypass := false;
  for x: cell_t do dead[x] := false; end;

  -- ingress takes a pointer that was in the prefetch queue before this edge
  accept := false;
  if in_queue < QUEUES then
    for x: cell_t do
      if prefetch[x] & !accept then
        accept := true;
        alloc_cell := x;
        prefetch[x] := false;
      endif;
    end;
  endif;

  -- chase results: new head, or a cut at a bad link
  for x: chain_id do
    if chase_data[x].valid & chase_data[x].read then
      d := chase_data[x].data;
      if d.bad then
        cover x < QUEUES & !chase_data[x].eop "dequeue chase cuts a queue inside a frame";
        Cut(x, 0, chase_data[x].cell, true);
      else
        chain[x].head := d.next;
        if x < QUEUES then
          chain[x].head_eop := d.eop;
        endif;
        chain[x].pending := false;
      endif;
      if x < QUEUES then
        changed[x] := true;
      endif;
    endif;
  end;

  -- dequeue that passed edge 3: egress and free
  for x: queue_t do
    if chase_data[x].valid then
      c := chase_data[x].cell;
      Deliver(c, x, chase_data[x].eop | chase_data[x].data.bad,
              (chase_data[x].data.bad | chase_data[x].cut) & !chase_data[x].eop);
      freed := true;
      freed_cell := c;
      marks := marks + 1;
    endif;
  end;

  -- auditor applies what it read one cycle ago
  if audit.phase = APPLY then
    id := audit.chain;
    if audit.restart then
      cover true "walk restarts after its cell was removed";
      audit.phase := ENTER;
      audit.restart := false;
      undefine audit.cell;
      undefine audit.position;
      undefine audit.data;
    elsif audit.position + 1 >= chain[id].count then
      AuditNextChain();
    elsif audit.data.bad then
      if id < QUEUES then
        cover !audit.eop "walk cuts a queue inside a frame";
        Cut(id, audit.position + 1, audit.cell, audit.eop);
      else
        Cut(id, audit.position + 1, audit.cell, true);
      endif;
      if id < QUEUES then changed[id] := true; endif;
      AuditNextChain();
    else
      audit.cell := audit.data.next;
      audit.eop := audit.data.eop;
      audit.position := audit.position + 1;
      undefine audit.data;
      audit.phase := READ;
    endif;
  endif;

  -- dequeue select: head from flops or from the chase returning now
  if request.valid then
    q := request.queue;
    if chain[q].count > 0 then
      assert !chain[q].pending "dequeue select while the chase of its queue is out";
      c := chain[q].head;
      dead[c] := true;
      if watch.active & watch.linked & watch.queue = q then
        if watch.cell = c then
          assert watch.ahead = 0 "watched cell overtook an older cell of its queue";
        else
          assert watch.ahead > 0 "cell dequeued behind the watched cell";
          watch.ahead := watch.ahead - 1;
        endif;
      endif;
      chase_launch[q].valid := true;
      chase_launch[q].chain := q;
      chase_launch[q].cell := c;
      chase_launch[q].eop := chain[q].head_eop;
      chase_launch[q].cut := false;
      if !isundefined(cut_cell[q]) then
        if cut_cell[q] = c then
          cover true "cut tail delivered with EOP and error";
          chase_launch[q].eop := true;
          chase_launch[q].cut := true;
          undefine cut_cell[q];
        endif;
      endif;
      if chain[q].count = 1 then
        chase_launch[q].read := false;
        chase_launch[q].data.bad := false;
        Empty(q);
      else
        chase_launch[q].read := true;
        port_b_busy := true;
        cover port_a.valid & port_a.address = c "dequeue chase takes the link from port A";
        chase_launch[q].data := ReadNp(c, port_a);
        undefine chain[q].head;
        undefine chain[q].head_eop;
        chain[q].count := chain[q].count - 1;
        chain[q].pending := true;
      endif;
      changed[q] := true;
      AuditHeadRemoved(q);
    endif;
  endif;

  -- returned pointers go to the prefetch queue while it has room
  if freed then
    returning[freed_cell] := true;
  endif;
  room := DEPTH - PrefetchCount();
  for x: cell_t do
    if returning[x] & room > 0 then
      cover true "returned pointer goes straight to the prefetch queue";
      returning[x] := false;
      prefetch[x] := true;
      room := room - 1;
    endif;
  end;

  -- free-list pop on port B, lists taken in turn
  if !port_b_busy & room > 0 & ReturnCount() = 0 then
    id := QUEUES + pop_list;
    if chain[id].count = 0 | chain[id].pending then
      id := QUEUES + 1 - pop_list;
    endif;
    if chain[id].count > 0 & !chain[id].pending then
      cover chase_data[QUEUES + 1 - (id - QUEUES)].valid "free lists popped on consecutive edges";
      c := chain[id].head;
      dead[c] := true;
      prefetch[c] := true;
      room := room - 1;
      pop_list := 1 - (id - QUEUES);
      if chain[id].count = 1 then
        Empty(id);
      else
        port_b_busy := true;
        chase_launch[id].valid := true;
        chase_launch[id].chain := id;
        chase_launch[id].cell := c;
        chase_launch[id].read := true;
        chase_launch[id].data := ReadNp(c, port_a);
        undefine chain[id].head;
        chain[id].count := chain[id].count - 1;
        chain[id].pending := true;
      endif;
      AuditHeadRemoved(id);
    endif;
  endif;

  -- auditor: enter a list, or read the link of its cell on port B
  if audit.phase = WAIT then
    audit.phase := APPLY;
  elsif audit.phase = ENTER then
    id := audit.chain;
    if chain[id].count = 0 then
      AuditNextChain();
    elsif !chain[id].pending then
      if id < QUEUES then
        audit_qt := 1;
      endif;
      audit.cell := chain[id].head;
      if id < QUEUES then
        audit.eop := chain[id].head_eop;
      endif;
      audit.position := 0;
      audit.restart := false;
      audit.phase := READ;
    endif;
  elsif audit.phase = READ then
    id := audit.chain;
    if audit.restart then
      audit.phase := ENTER;
      audit.restart := false;
      undefine audit.cell;
      undefine audit.position;
    elsif audit.position + 1 >= chain[id].count then
      AuditNextChain();
    elsif WALK_ON_PORT_A & !port_a.valid then
      -- port A reads only in a cycle without a write, so no bypass is needed
      c := audit.cell;
      if isundefined(np[c].next) then
        error "walk read a link that is no longer live";
      endif;
      audit.data := np[c];
      audit.phase := WAIT;
    elsif !WALK_ON_PORT_A & !port_b_busy then
      port_b_busy := true;
      c := audit.cell;
      if !(port_a.valid & port_a.address = c) & isundefined(np[c].next) then
        error "walk read a link that is no longer live";
      endif;
      walk_bypass := port_a.valid & port_a.address = c;
      audit.data := ReadNp(c, port_a);
      audit.phase := WAIT;
    endif;
    cover WALK_ON_PORT_A | walk_bypass "walk on port B takes the link from port A";
  endif;

  -- enqueue update point: link at the tail, or load the head of an empty queue
  if enqueue.valid then
    q := enqueue.queue;
    c := enqueue.cell;
    marks := marks + 1;
    if drop[q] then
      cover enqueue.eop "rest of a cut frame dropped";
      if enqueue.eop then
        drop[q] := false;
      endif;
      if enqueue.watched then
        EndWatch();
      endif;
      undefine first[c];
      returning[c] := true;
    else
      if enqueue.watched then
        watch.linked := true;
        watch.ahead := chain[q].count;
      endif;
      cover port_a.valid & chain[q].count > 0 & port_a.data.next = chain[q].tail "back-to-back links";
      if chain[q].count = 0 then
        cover changed[q] "enqueue into a queue emptied at the same edge";
        chain[q].head := c;
        chain[q].head_eop := enqueue.eop;
      else
        next_write.valid := true;
        next_write.address := chain[q].tail;
        next_write.data.next := c;
        next_write.data.eop := enqueue.eop;
        next_write.data.bad := false;
      endif;
      chain[q].tail := c;
      chain[q].count := chain[q].count + 1;
      link_open[q] := !enqueue.eop;
      changed[q] := true;
    endif;
  endif;

  -- free-list append on port A when no link is written
  for x: cell_t do
    if returning[x] & !taken & (!next_write.valid | !RETURN_REGISTER) then
      taken := true;
      id := QUEUES + push_list;
      returning[x] := false;
      if chain[id].count = 0 then
        chain[id].head := x;
      else
        assert !next_write.valid "two writes on next-pointer port A in one cycle";
        next_write.valid := true;
        next_write.address := chain[id].tail;
        next_write.data.next := x;
        next_write.data.eop := false;
        next_write.data.bad := false;
      endif;
      chain[id].tail := x;
      chain[id].count := chain[id].count + 1;
    endif;
  end;
  assert ReturnCount() <= 1 "return register overflow";

  -- ingress accept at edge 0
  undefine enqueue;
  enqueue.valid := false;
  if accept then
    marks := marks + 1;
    enqueue.valid := true;
    enqueue.cell := alloc_cell;
    enqueue.queue := in_queue;
    enqueue.eop := last;
    enqueue.first := !in_open[in_queue];
    enqueue.watched := follow;
    first[alloc_cell] := !in_open[in_queue];
    in_open[in_queue] := !last;
    if follow then
      watch.active := true;
      watch.linked := false;
      watch.cell := alloc_cell;
      watch.queue := in_queue;
    endif;
  endif;

  -- queue table: one merged write per changed queue, or dirty flags
  cover changed[0] & changed[1] "two queue records change in one cycle";
  accesses := audit_qt;
  for x: queue_t do
    if changed[x] then accesses := accesses + 1; endif;
  end;
  if QT_DIRTY_FLAGS then
    for x: queue_t do
      if changed[x] then qt_dirty[x] := true; endif;
    end;
    -- port A writes one dirty record a cycle, port B is the auditor's
    taken := false;
    for x: queue_t do
      if qt_dirty[x] & !taken then
        qt_dirty[x] := false;
        taken := true;
      endif;
    end;
  else
    assert accesses + marks <= 2 "queue table needs more than its two ports in one cycle";
  endif;

  -- pipeline registers
  for x: chain_id do
    chase_data[x] := chase_launch[x];
    undefine chase_launch[x];
    chase_launch[x].valid := false;
  end;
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
  write := next_write;
  push_list := push_next;
end;
end;


-- soft error on a live link

ruleset c: cell_t do
  rule "link upset"
    upsets < UPSETS & !isundefined(np[c].next)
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
  side: list_t;
begin
  undefine np;
  undefine first;
  for id: chain_id do
    Empty(id);
    undefine chase_launch[id];
    chase_launch[id].valid := false;
    undefine chase_data[id];
    chase_data[id].valid := false;
  end;
  side := 0;
  for c: cell_t do
    prefetch[c] := false;
    returning[c] := false;
    if chain[QUEUES + side].count = 0 then
      chain[QUEUES + side].head := c;
    else
      np[chain[QUEUES + side].tail].next := c;
      np[chain[QUEUES + side].tail].eop := false;
      np[chain[QUEUES + side].tail].bad := false;
    endif;
    chain[QUEUES + side].tail := c;
    chain[QUEUES + side].count := chain[QUEUES + side].count + 1;
    side := 1 - side;
  end;
  undefine write;
  write.valid := false;
  upsets := 0;
  pop_list := 0;
  if chain[QUEUES + 1].count < chain[QUEUES].count then push_list := 1; else push_list := 0; endif;
  undefine enqueue;
  enqueue.valid := false;
  undefine request;
  request.valid := false;
  undefine audit;
  audit.chain := 0;
  audit.phase := ENTER;
  audit.restart := false;
  for q: queue_t do
    qt_dirty[q] := false;
    link_open[q] := false;
    undefine cut_cell[q];
    drop[q] := false;
    in_open[q] := false;
    out_open[q] := false;
  end;
  undefine watch;
  watch.active := false;
end;


-- properties

invariant "every cell in at most one place"
  Misplaced(true) = 0;

invariant "a cell leaks only after a link error"
  upsets = 0 -> Misplaced(false) = 0;

invariant "watched cell still queued"
  watch.active & watch.linked & watch.ahead < CELLS ->
    watch.ahead < chain[watch.queue].count
    | (chase_launch[watch.queue].valid & chase_launch[watch.queue].cell = watch.cell)
    | (chase_data[watch.queue].valid & chase_data[watch.queue].cell = watch.cell);

liveness "queue table copy catches up"
  forall q: queue_t do !qt_dirty[q] end;
