Greta-PB protocol models
========================

The list management of the top is checked with four Murphi models. ``model/greta_cells.m`` describes the cells as events: allocation, link, dequeue, free, free-list append and pop, link upsets, traffic marks and the auditor's steps, each taken as one atomic step in any order. ``model/greta_pipeline.m`` runs the enqueue and dequeue pipelines edge by edge against the queue-state flops, both next-pointer (NP) ports and the queue-table (QT) ports, with the auditor's walk of the first plan. ``model/greta_audit.m`` runs the list management as it is built, edge by edge, with the auditor's walk, mark reads, sweep and reclaim. ``model/greta_return.m`` counts the return queue's occupancy under any traffic. All are checked with Rumur, and ``make model`` (``make -C model``) runs the passing ones. ``make -C model broken-all`` runs the variants that must fail. Every run must finish inside five minutes, and a run that times out counts as a failure.

An event that a state does not expect stops the run with an error. The models use one or two queues instead of 40, and at most one or two link upsets per run. Cells are a scalarset, so runs are reduced by symmetry.

Cell protocol model
-------------------

The cells are held in two queues, two free lists threaded through NP, a prefetch queue of two entries, a one-cell enqueue stage, a one-cell dequeue stage (select, then bank read, then free) and a one-entry return slot. Each queue and free list is a head, tail and count, and each NP word has a link and a parity flag. The auditor walks queue 0, queue 1, free list 0 and free list 1 in that order, then sweeps every cell in one step. Ingress offers cells for either queue with ``in_eop`` chosen freely. One cell at a time can be followed from ingress to egress to check its position in its queue and that nothing wrote over it.

The model leaves out the bank pipeline, QT and all timing. The sweep is taken as one step, so traffic never runs between the sweep of two cells.

With ``AS_BUILT`` set, the model takes the auditor that the RTL builds. Traffic marks wait in a mark queue (three entries, or two) and are written in separate steps, in order. The walk takes a limit when it starts, reads a cell's marks and decides on them in two steps, and waits for the queued marks before it breaks. The sweep reads every cell's marks and miss bit, decides, and clears the marks that it read, in three steps with traffic between them. Reclaimed cells wait in a reclaim register. Cells are handed out from a never-used set before any pop, as after reset. A step can be delayed without limit, which is more than the RTL allows, and three timing facts of the RTL are put back as ordering rules:

- A cell leaves the enqueue stage one cycle after it was allocated, so the auditor takes at most one step meanwhile.
- A traffic mark is written at most 32 cycles after its event, and a returned cell leaves the return queue within a few cycles. The walks of the 40 queues and a sweep of 64 groups each take longer than that, so whatever is queued there when one of them starts is gone before it ends. The walks of the two free lists can be short, so nothing is assumed about them.
- A reclaimed cell can wait for the return queue as long as cells are freed or dropped in every cycle, so nothing is assumed about it.

Without these rules the model reclaims cells that the RTL can't, for example a cell that stays in the enqueue stage through a whole sweep.

Pipeline model
--------------

The pipeline model takes one rule per clock edge, with the ingress cell, its queue and ``in_eop``, and the dequeue request as free inputs. It follows the pipeline table of the specification:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Dequeue
     - Enqueue
   * - 0
     - request registered
     - pointer taken from the prefetch queue
   * - 1
     - head select, NP read of the head on port B, count updated
     - update point: tail and count, or head and head EOP at count zero
   * - 2
     - NP data registered
     - NP[old tail] written on port A
   * - 3
     - new head and head EOP, or a cut on a parity error; egress flags fixed and the cell freed
     -

Every queue and free list has one update point. At each edge it applies, in this order, the chase result, the walk's cut, the dequeue select or pop, and the enqueue link, so each step sees the result of the one before it. A dequeue select at the edge where its queue's chase returns uses the returned head, and the port scheduler never requests one queue in two cycles in a row. Free-list pops are the same chase on port B, taken in turn from the two lists. The walk reads NP on port A in cycles without a write (the specification's choice), and the run ``pipeline-port-b`` puts it on port B at the lowest priority instead. A read on port B of the address that port A writes in that cycle must take port A's word, and the model stops with an error if it does not.

The queue table is modelled by its port use only: which records changed in a cycle, the dirty flag of each queue, and the auditor's record reads. It holds no record values. The bank pipeline after edge 3, the sweep, and reclaim are left out, so the pipeline model does not check that leaked cells come back.

List management model
---------------------

``greta_audit.m`` follows the RTL register by register where the list state is concerned. Each edge applies, with the RTL's names:

- ingress: ``take`` of the prefetch queue's head, the enqueue stage, the drop decision (``open``, ``dropping``), the link write registered for the next cycle with the tail's cut flag in NP bit 11.
- dequeue: the count cycle and head select in one cycle, stages ``s1`` and ``s2`` with the link read at the select, the chase result in ``s2``, the cut flag from the link or from the queue's ``tail_cut``, ``release_valid`` one cycle later.
- free pointers: a return queue of two entries with its two outputs, never-used cells first, pops on port B with the chase result one cycle after the read, the pop of a list's last cell held back while an append to it waits, and each append to the list that was shorter before the edge.
- ports: NP port A in the order link write, append, walk, QT port A for the traffic marks and port B for the auditor, which waits a cycle on the word that a mark writes.
- the auditor's states ``ENTER`` to ``RECLAIM``, with ``position``, ``limit``, ``restart`` and ``flush_left`` as in the RTL, and the cut it issues applied one cycle later.

Cells are spread over two mark words, so the sweep takes two groups. The model leaves out the queue-table records and their compare, the write buffer mirror (so ingress and dequeue can both run in every cycle), the stall of a second request for one queue (the scheduler never asks one queue in two cycles in a row), BIST and the clear of the mark words after reset. With ``AUDIT_MARKS`` cleared the walk keeps its cycles but reads no marks and passes have no sweep, which the runs with cuts and frames use to stay small.

Return queue model
------------------

``greta_return.m`` keeps only counts: the prefetch queue (four entries), the return queue (four entries), the enqueue stage and its link write or drop one cycle later, the dequeue's selects three cycles ahead of their frees, a reclaim waiting, and the write-buffer mirror that holds back ingress. Every edge chooses whether a cell is taken and whether it will be linked behind a tail, loaded into an empty queue or dropped, whether a head is selected, whether a pop is possible and whether a reclaim is issued. Queues always have cells to dequeue and free lists always have cells to pop.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Property
     - Cell protocol model
     - Pipeline model
     - List management model
   * - Ownership
     - every cell in at most one place, and a cell leaks only after a link upset, so a reclaimed cell must be leaked
     - the same, with a link in flight on port A counted as written
     - the same, with the return queue, the reclaim register and never-used cells as places
   * - Return of leaks
     - from every state, a state with no leaked cell can be reached
     - not checked
     - not checked
   * - Data and order
     - the followed cell leaves its queue after every older cell and is not written over before it is read
     - the followed cell leaves its queue after every older cell
     - the same, in ``audit-cuts``
   * - Frames
     - egress never starts a frame inside another, never sends a fragment, and ``out_error`` only with ``out_eop``
     - the same
     - the same
   * - Deadlock and progress
     - Rumur's check
     - Rumur's check
     - Rumur's check, and in ``audit-wait`` the walk makes progress (a cell marked, a limit lowered, a list or sweep group finished) at least every 16 cycles
   * - Walk
     - the walk never breaks on a cell reached once and never reads a link that is no longer live, and the flush waits only for marks that are queued
     - the walk never reads a link that is no longer live
     - the same, and a cut never keeps more cells than the queue holds
   * - Ports
     -
     - no same-address NP read and write without the bypass, one write on NP port A per cycle, return register never overflows, dirty QT records are written back
     - the same for NP, the return queue never overflows, the mark queue never overflows

The return queue model checks that four entries never overflow, and covers three entries waiting. A cover that is never hit fails the run.

Runs
----

The figures are from one run of each target at ``921587d`` on two threads, beside layout runs. Times are the checker's own, without compiling. With compiling, ``make -C model`` took 13 minutes and ``make -C model broken-all`` 5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 10 16

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``cells``
     - cell protocol, first rule set, 3 cells, 2 queues, prefetch 2, one-cell frames, followed cell, liveness
     - 1,328,824
     - 19 s
     - pass
   * - ``frames``
     - as ``cells`` with frames of any length on queue 0, no followed cell, no liveness
     - 5,172,224
     - 56 s
     - pass
   * - ``pipeline``
     - pipeline, 4 cells, 2 queues, prefetch 2, frames on queue 0, followed cell, walk on port A
     - 1,235,248
     - 57 s
     - pass
   * - ``pipeline-port-b``
     - as ``pipeline``, walk on port B
     - 1,215,088
     - 56 s
     - pass
   * - ``pipeline-return``
     - pipeline, 5 cells, prefetch 1, one-cell frames, no followed cell, no covers
     - 118,783
     - 7 s
     - pass
   * - ``cells-built``
     - cell protocol, auditor as built, 3 cells, 1 queue, prefetch 2, mark queue 3, no upset
     - 6,149,356
     - 89 s
     - pass
   * - ``cells-built-upset``
     - as ``cells-built`` with one upset, prefetch 1, mark queue 2, liveness
     - 11,650,062
     - 195 s
     - pass
   * - ``audit``
     - list management, 3 cells in 2 mark words, 1 queue, prefetch 2, return queue 2, mark queue 4, one-cell frames, one upset
     - 2,518,444
     - 38 s
     - pass
   * - ``audit-cuts``
     - list management without marks, 3 cells, 2 queues, frames on queue 0, two upsets, followed cell
     - 4,842,062
     - 114 s
     - pass
   * - ``audit-lists``
     - list management without marks, 5 cells, 1 queue, prefetch 1, one-cell frames, two upsets
     - 2,245,073
     - 50 s
     - pass
   * - ``audit-wait``
     - as ``audit`` without upsets, progress within 16 cycles
     - 1,227,837
     - 21 s
     - pass
   * - ``return``
     - return queue of 4, two outputs, write-buffer mirror of 14
     - 33,592
     - 0 s
     - pass
   * - ``broken``
     - as ``cells`` with one mark for traffic and walk
     - 37
     - 0 s
     - counterexample, expected
   * - ``broken-return``
     - as ``pipeline-return`` without the return register
     - 686
     - 0 s
     - counterexample, expected
   * - ``cells-flush``
     - as ``cells-built`` with the flush count of the RTL
     - 81,719
     - 1 s
     - counterexample
   * - ``cells-reclaim``
     - as ``cells-built-upset`` without the reclaim mark, no liveness
     - 7,395,732
     - 86 s
     - counterexample
   * - ``audit-head``
     - as ``audit-wait`` with the RTL's head, progress within 100 cycles
     - 2,461,141
     - 36 s
     - counterexample
   * - ``audit-chase-cut``
     - as ``audit-lists`` with the chase cut seen only in its own cycle
     - 1,386,838
     - 28 s
     - counterexample
   * - ``audit-drop``
     - as ``audit-cuts`` with a cut that ends a drop
     - 4,020,347
     - 116 s
     - counterexample
   * - ``return-one-output``
     - as ``return`` with one output
     - 11,260
     - 0 s
     - counterexample, expected

Four cells in the cell protocol model did not finish in five minutes (13.6 million states reached on two threads), so it runs with three. Three cells are enough for every case below, because each needs one cell that moves and at most two that stay. Frames and the followed cell multiply the state count by about four each, so ``frames`` drops the followed cell and the liveness check, and ``cells`` keeps both with one-cell frames. The cut of a free list by the walk needs two cells on one free list, which a prefetch queue of two leaves only with five cells. It was reached in a run with four cells and a one-entry prefetch queue, made before the walk moved to port A (1,290,124 states, 75 s), and that run is not part of ``make model``.

The auditor as built costs much more. The cell protocol model with two queues passed 28 million states without finishing, so the built runs use one queue. One queue still has every move that the marks must cover: a cell freed after its queue was walked is walked again on a free list, and a cell popped before its free list is walked is linked into a queue walked already. In ``greta_audit.m`` the marks and the sweep cost the most: with frames and an upset, three cells and one queue passed 28 million states without finishing, against 225,927 states without the marks. So ``audit`` keeps the marks with one-cell frames, and the runs for cuts, frames and free lists leave them out. With four cells, one queue and no upset, ``audit`` reached 15.4 million states in 217 s and hit no cover that three cells miss. The wait of a walk for queued marks needs a backlog of marks behind a mark of another word, which takes five or more cells in ``greta_audit.m``, so only the cell protocol model reaches it. The return queue's occupancy needs more cells than either list model can hold, which is why it has its own model.

Counterexamples
---------------

Each rule switch at the top of a model turns one decision back. The runs below were made with that switch alone changed.

First plan
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Switch
     - Error
     - Trace
   * - ``TWO_MARKS`` false (cells)
     - walk cut a healthy list
     - A cell is popped, accepted and linked into an empty queue, and allocation marks it. The pass then enters that queue, finds the head already marked and cuts a healthy queue. A cell linked behind the walk during a pass fails the same way.
   * - ``MARK_ON_FREE`` false (cells)
     - walk cut a healthy list
     - The walk marks cell c in queue 0. Cell c is dequeued, freed and appended to a free list, and the walk of that free list reaches it with its walk mark set and no traffic mark.
   * - ``MARK_ON_ALLOCATE`` false (cells)
     - a cell in two places
     - A cell leaves a free list before the walk reaches it and is linked into a queue that the walk has passed. No mark is set, it is missed in two passes and returned while it is still queued.
   * - ``WALK_FOLLOWS_DEQUEUE`` false (cells, pipeline)
     - walk read a link that is no longer live
     - Queue 0 holds three cells. The walk holds the head, the head is dequeued, and the walk then reads the NP word of a cell that is now in the dequeue pipeline. With a reused cell it follows the link into another list.
   * - ``NP_BYPASS`` false (pipeline)
     - same-address read and write
     - Queue 0 holds one cell c. The next cell for queue 0 passes the update point one edge before a dequeue select of c, so the select reads NP[c] at the edge where port A writes it.
   * - ``RETURN_REGISTER`` false (pipeline, 5 cells, prefetch 1)
     - two writes on NP port A
     - The prefetch queue is full when a dequeued cell is freed at edge 3, and the free list is not empty. The free-list append writes NP[list tail] in the cycle in which an enqueue writes NP[queue tail].
   * - ``QT_DIRTY_FLAGS`` false (pipeline)
     - QT needs more than two ports
     - Queue 0 gets a dequeue select while queue 1 links a cell and ingress takes a pointer. Two merged record writes and the traffic marks fall in one cycle.

The first plan's single mark, its undefined walk after a dequeue, and its record writes all fail as in the review (S1, S2 and S5 in the design review). ``RETURN_REGISTER`` is a new case. The plan says that recycled pointers skip the lists when the prefetch queue has room, but not what a returned pointer does when it has none, and the plain answer (append it at once) needs a second write on port A.

RTL as built
~~~~~~~~~~~~

These switches take the RTL's behaviour where it differs from the rules below. Cycles are numbered from the first event of each trace, and queue q and cells a to e stand for the model's queue 0 and cells.

``FLUSH_ENDS_AT_ZERO`` false (``cells-flush``): flush waits only for queued marks. ``greta_audit`` ends ``MARK_FLUSH`` when ``flush_left`` equals the mark popped in that cycle. If no mark was queued when the walk decided to flush, ``flush_left`` is 0, and a mark that is queued in that very cycle makes it wrap to 63. In RTL events:

1. Cell a is allocated into queue q and the walk of q sets its walk mark.
2. Cell a is dequeued, freed and appended to free list 0. Its release mark is queued behind a mark of another mark word.
3. The walk of free list 0 reads a's marks in ``MARK`` while its release mark is still queued: walk mark set, traffic mark clear.
4. The marks drain, a's among them, and in ``MARK_DATA`` the mark queue is empty, so ``flush_left`` is 0. In the same cycle ingress allocates cell b, whose mark enters the queue at the next edge.
5. In the first ``MARK_FLUSH`` cycle b's mark is written, ``flush_left`` (0) differs from ``mark_pop`` (1), and ``flush_left`` becomes 63.
6. The walk now waits for 63 more marks. If traffic stops, it waits for good, no pass ends and leaked cells stay leaked.

``MARK_ON_RECLAIM`` false (``cells-reclaim``): a cell in two places. A reclaimed cell sets no traffic mark, and ``reclaim_valid`` can wait a whole pass for ``reclaim_ready``. The model's trace, in RTL events:

1. A link upset in queue q is found by the walk, which cuts q behind cell a and leaks cell c.
2. Cell c is missed in two passes and reclaimed in the second sweep. It is the last reclaim of that sweep, and ``reclaim_valid`` stays high because a cell is freed in every cycle of the next pass's walks.
3. In the next sweep c's group is read with no marks for c. Before ``SWEEP_DATA`` of that group, the reclaim is taken, and the return queue appends c to free list 1 in the next cycle. ``SWEEP_DATA`` finds c in no holder and sets its miss bit.
4. In the following pass c is popped into the prefetch queue before free list 1 is walked, and allocated to queue q, whose walk has ended, just after the sweep read c's group. Its allocation mark lands after the read.
5. ``SWEEP_DATA`` finds c in a queue, not held, with its miss bit set, and reclaims it. Cell c is now queued and free at once.

``HEAD_LIMIT`` false (``audit-head``): walk makes no progress. ``HEAD`` takes the limit only in the cycle in which the walk starts, which needs a cycle with no chase of the list out and no select of it, and nothing ends a walk whose limit has run out before it reaches ``LINK``. A queue that is requested at every other edge and kept from emptying by ingress holds the walk for good. In the model's loop of eight cycles the walk enters ``HEAD``, reads the head's marks in ``MARK``, the head is selected in the ``MARK_WAIT`` cycle, ``MARK_DATA`` finds the walk lost and returns to ``HEAD``. With a select in every other cycle the walk never leaves ``HEAD`` at all, because every cycle has a select or a chase out.

``CHASE_CUT_LATCHED`` false (``audit-chase-cut``): walk cuts a queue behind its tail. The walk treats a chase cut as lost only in the cycle in which the chase cuts, and only in ``LINK``, ``LINK_DATA`` and ``MARK_DATA``. With two link upsets in queue q (NP[a] and NP[b]) and q holding a, b, c, d, e with the walk at b:

1. Cycle 1: a is selected, the walk's position drops from 1 to 0 and its limit from 3 to 2. The walk waits in ``LINK`` because a link is written on port A.
2. Cycle 2: the walk reads NP[b] on port A and moves to ``LINK_WAIT``.
3. Cycle 3: the chase of a returns a parity error and empties q. The walk in ``LINK_WAIT`` does not see it.
4. Cycle 4: ``LINK_DATA`` finds NP[b] bad and issues a cut that keeps one cell with tail b.
5. Cycle 5: the cut is applied to the empty queue: its count becomes 1, its tail b and its head flop still holds a, which is already in the return queue. The next dequeue delivers a a second time.

``CUT_KEEPS_DROP`` false (``audit-drop``): frame delivered without its first cell. A cut sets ``dropping`` from ``open``, so a second cut while a frame is being dropped clears ``dropping``. With queue q holding a, b, c of one frame still arriving and links NP[a] and NP[b] upset:

1. The walk reads NP[b] on port A. In its ``LINK_DATA`` cycle a is selected, so the cut keeps one cell, b, with its cut flag set because b does not end the frame.
2. The next cycle applies the cut: q holds b, ``open`` clears and ``dropping`` is set.
3. The next cycle the chase of a returns a parity error and empties q. ``open`` is already clear, so ``dropping`` clears too.
4. The next cell of the same frame is linked into the empty queue and is delivered as if it started a frame, although the frame's first cell was delivered before the cut.

``RETURN_TWO_OUTPUTS`` false (``audit-lists``) does not fail within the list management model, whose cells run out before the return queue fills. ``greta_return.m`` with one output (``return-one-output``) overflows four entries in seven cycles: heads are selected in cycles 1 to 4, and cells of a cut frame are accepted in cycles 2 to 5 and dropped. From cycle 4 a freed and a dropped cell arrive together in every cycle while one leaves for the prefetch queue, so the queue grows by one a cycle. With two outputs the second cell goes to a free list in the same cycle, because a dropped cell writes no link.

``MARK_BEFORE_BREAK`` false breaks on a healthy list in the cell protocol model (a cell freed after its queue was walked and reached on a free list before its release mark is written). ``SWEEP_CLEARS_READ_BITS`` false (a clear of the whole group) reclaims a cell whose allocation mark lands between the sweep's read and its clear. ``WALK_LIMIT`` false passes every safety check, because the limit is there for progress only. These three are not make targets.

Departures of the RTL
---------------------

The RTL took over the rules below with these departures from the first rule set. Each was modelled as built.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Departure
     - Result
     - Evidence
   * - Traffic marks in QT through a 32-entry mark queue, flush before a break, sweep clears the bits it read (rule 17)
     - pass with two fixes
     - ``cells-built``, ``cells-built-upset`` and ``audit`` pass with the flush ending at zero and a reclaim mark. A mark lost on a bit already set costs at most one miss, as claimed. The RTL fails ``cells-flush`` and ``cells-reclaim``.
   * - Walk covers the cells present when it starts, restarts at the head on a removal, gives up a cut after a chase cut (rules 11 to 13)
     - pass with two fixes
     - Every safety check of ``cells-built`` and ``audit`` holds. Progress needs the limit taken at once and a walk with no limit left to end (``audit-head`` fails, ``audit-wait`` passes), and the chase cut must be held until the walk sees it (``audit-chase-cut`` fails with two upsets).
   * - Four-entry return queue with two outputs (rule 6)
     - pass
     - ``return``: at most three entries wait. One output overflows (``return-one-output``).
   * - Cut flag per queue tail, carried into NP bit 11 (rule 15)
     - pass
     - ``audit-cuts`` covers the flag moving into a link, read back by a chase and taken by the last cell.
   * - A dropped cell keeps its allocation mark only (rule 7)
     - pass
     - ``cells-built``, ``cells-built-upset`` and ``audit``, which set no mark on a drop.
   * - Walk on NP port A at the lowest priority, walk marks and miss bits on QT port B (rule 19)
     - pass
     - ``audit`` and ``audit-wait``. The walk waits behind link writes and appends, and behind marks of its word, but never for more than 16 cycles at the models' size.
   * - A cut sets the drop flag from the frame state alone (rule 16)
     - fail
     - ``audit-drop``, with two upsets in one frame.

Rules
-----

These rules were decided with the models. They are written so that the specification and the RTL can take them over as they stand. Rules 6, 7, 8, 10 to 13, 15 to 17 and 19 replace those of the first rule set, and rule 20 is new.

Update point
~~~~~~~~~~~~

1. Each queue and each free list has one update point per cycle. It applies, in this order, the chase result (new head and head EOP, or a cut), a cut by the walk, a dequeue select or pop, and an enqueue link or free-list append, and every later step reads the result of the earlier ones.
2. A dequeue select or pop takes the head only when no chase of that list is out, after the chase result of the same cycle is applied. A queue is therefore selected at most every other cycle.
3. An enqueue or append that finds the count zero, after any dequeue or pop in the same cycle, makes no NP write. It loads the head (and, for a queue, the head EOP) from the new cell.
4. An NP read of the address that port A writes in the same cycle takes port A's word instead of the macro's output.

Free pointers
~~~~~~~~~~~~~

5. A pop is taken from the free list whose turn it is. If that list is empty or its chase is out, the pop is taken from the other list, and the turn then passes to the list that was not popped. An append goes to the shorter list, by the counts of the cycle before (list 0 when they are equal). A cut or a broken chase that shortens one list is then made up by the cells appended after it.
6. A freed, dropped or reclaimed cell enters a return queue of four entries. In each cycle the oldest entry goes to the prefetch queue if that has room, and the next one (the oldest, if the prefetch queue is full) is appended to a free list if no link is written on NP port A in that cycle. A reclaimed cell enters only in a cycle in which no cell is freed or dropped. No pop is started in a cycle in which the return queue feeds the prefetch queue, and the last cell of a free list is not popped while an append to that list waits. The return queue never holds more than three cells.

Marks and reclaim
~~~~~~~~~~~~~~~~~

7. Each cell has a traffic mark and a walk mark. Allocation (a pointer taken from the prefetch queue), free (a dequeued cell returned) and reclaim (a reclaimed cell entering the return queue) set the traffic mark. A dropped cell sets none and keeps the mark of its allocation. Only the walk sets the walk mark. Traffic never clears the walk mark.
8. The walk breaks at a cell whose marks it reads as walk mark set and traffic mark clear, but first it waits until every traffic mark queued at the end of that read's decision cycle is written, then reads the marks again, and breaks only if they still show the walk mark alone. If no mark is queued, the wait ends at once, whatever is queued afterwards. A cell with both marks set has moved during the pass and is walked normally.
9. Within a pass the walk takes the queues first and the free lists after them.
10. The sweep takes the cells in groups of 16, one QT mark word each. For a group it reads the marks and the miss bits, then decides each cell: a cell is reached if either mark was read as set, or if in the cycle of the decision it is held in the prefetch queue, the return queue, the enqueue stage, the dequeue pipeline or the reclaim register, or has never been handed out. A cell that is not reached and whose miss bit is set is reclaimed and its miss bit cleared. Any other cell's miss bit is set if it was not reached and cleared if it was. The sweep then clears exactly the mark bits that it read as set. A mark written after the read counts in the next pass, and a mark written between the read and the clear onto a bit that was already set is lost, which costs at most one miss.

The sweep of the first rule set cleared each cell's marks as it decided it. Rule 10 clears them later and only where it read them, so a mark that traffic sets while the sweep runs is kept, and the model checks this with traffic between the three steps.

Walk and traffic
~~~~~~~~~~~~~~~~

11. The walk keeps its position as a count from the list's head, and a limit, the list's count in its first cycle at the head, whether or not a chase of the list is out then. Every dequeue select or pop of the walked list lowers both by one. The walk of a list ends when it reaches the list's tail or its limit, and at once when the limit is zero. Cells linked or appended after the walk started are not walked, because every such cell carries a traffic mark.
12. If a select or pop removes the walk's own cell, or a chase cuts the walked queue, the walk drops what it has read and starts again at the head, keeping its limit. The chase cut is held until the walk has acted on it, whatever state the walk is in. The walk takes the head only in a cycle with no chase of that list out and no select or pop of it.
13. A cut by the walk is issued in the cycle that reads the bad link and applied one cycle later. It keeps the walk's position plus one cells, counted from the head and less one for a select of the queue in the issuing cycle, and one more for a select in the applying cycle. It is given up if a chase cuts the queue in either cycle.

Cuts and frames
~~~~~~~~~~~~~~~

14. A chase cut delivers the cell in hand with ``out_eop`` and ``out_error`` when its own EOP is clear.
15. A cut by the walk keeps the walk's cell as the new tail. If that cell's EOP is clear (the EOP that the walk read with the link to it, or the head-EOP flop), the queue's tail cut flag is set. An enqueue that links a cell behind the tail writes the flag into the link (NP bit 11) and clears it. A dequeue of the last cell takes the flag from the queue, any other dequeue from the link that its chase reads, and the cell is then delivered with ``out_eop`` and ``out_error``. A chase cut of the queue or the dequeue of its last cell clears the flag.
16. At every cut, if the last cell linked into the queue did not carry EOP, the queue's drop flag is set. A cut never clears the drop flag. While it is set, the update point frees every cell for that queue instead of linking it, and the dropped cell that carries ``in_eop`` clears the flag.

Rule 16 looks at the last cell linked, not the last cell accepted on ingress, and it is applied at the update point. A cell accepted in the cut cycle is then dropped with the rest of its frame, and the first cell of a new frame that is already in the enqueue pipeline is linked and its frame delivered whole.

Queue table
~~~~~~~~~~~

17. The traffic mark of cell c is bit 2(c mod 16)+1 of QT word 64 + c/16, and its walk mark bit 2(c mod 16). Traffic marks enter a mark queue of 32 entries, at most two a cycle (allocation first, then free or reclaim), and the oldest is written through QT port A in every cycle, ahead of the record copies. A port B access of the word that a mark writes waits a cycle.
18. A queue whose flop record changes sets its dirty flag. QT port A writes one dirty record per cycle in which no mark is written, with the record as the update point leaves it in that cycle, and clears its flag.
19. QT port B belongs to the auditor: record reads for the compare, the reads and writes of walk marks, the sweep's reads and clears, and the miss bits at word 128 + c/32. The auditor compares a record only if its dirty flag is clear in the cycle of the read, and port A never writes a record in a cycle in which port B reads it. The walk reads NP on port A in cycles without a link write or an append.
20. The marks rely on three times. A cell is linked or dropped one cycle after its allocation. A mark is written at most 32 cycles after its event, and a cell leaves the return queue within a few cycles. Both must be shorter than the walks of the 40 queues and shorter than a sweep of the 64 groups, which take at least 160 and 384 cycles.

At full load a cycle can change two records (an enqueue to one queue and a dequeue from another) and queue two marks. The mark queue and the dirty flags let port A fall behind and catch up in cycles with fewer changes. No model holds record values, so rules 18 and 19 are reasoned, not checked. Rule 20 is put into the cell protocol model as ordering rules. The mark queue's depth of 32 is not checked either: the models queue at most four marks.

Bench tests
-----------

Each counterexample and each decided rule calls for a test of the top testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - What it drives and checks
   * - ``audit_moved``
     - Auditor running, cells enqueued to a queue during its walk and cells freed after the walk passed them. ``CNT_AUDIT_CUT`` and ``CNT_AUDIT_RECLAIM`` stay 0 and every frame is delivered.
   * - ``audit_overtake``
     - Holds NP port A busy so that the walk waits on a cell, dequeues that cell and reuses it in another queue. No cut, no reclaim, and the free count returns to 1,024.
   * - ``audit_held``
     - Ingress idle with a full prefetch queue, and cells parked in the pipelines and the return queue across two passes. No reclaim and no cell delivered twice.
   * - ``return_port_a``
     - Ingress stopped for one cycle with a full prefetch queue while a dequeued cell is freed and a link is written to a non-empty queue, every relative cycle. No cell lost and the free count returns to 1,024.
   * - ``return_drop``
     - A frame cut by ``INJ_NP`` whose remaining cells arrive at every edge while other queues are dequeued at every edge. No return queue overflow, no cell lost, and the free count returns to 1,024.
   * - ``np_bypass``
     - One-cell queue, enqueue and dequeue of that queue at every relative cycle (edges 0 to 3 apart). Order, EOP and the free count.
   * - ``qt_saturate``
     - Enqueue and dequeue on different queues every cycle with the auditor running for several passes. The audit mismatch count stays 0 and the record copies match the flops once traffic stops.
   * - ``cut_chase_frame``
     - ``INJ_NP`` on the first link of a three-cell frame whose last cell is still arriving. The first cell leaves with ``out_eop`` and ``out_error``, the rest of the frame counts in ``CNT_DROP_CUT``, and the next frame is delivered whole.
   * - ``cut_walk_frame``
     - ``INJ_NP`` inside a queued frame, found by the walk, then more frames linked behind the cut. The cut cell leaves with ``out_eop`` and ``out_error`` (its flag carried in the link), the later frames are whole, and the leaked cells come back after two passes.
   * - ``cut_pipeline``
     - A cut in the cycle in which the next cell of the cut frame is in the enqueue pipeline, and again with the first cell of a new frame there. The first is dropped, the second is linked and its frame delivered whole.
   * - ``cut_twice``
     - Two ``INJ_NP`` upsets on consecutive links of a frame still arriving, the second found by a chase one or two cycles after the walk's cut of the first. Every cell up to the frame's ``in_eop`` counts in ``CNT_DROP_CUT`` and no fragment leaves. It fails as built.
   * - ``cut_chase_walk``
     - Two ``INJ_NP`` upsets in one queue, on the head's link and on the link the walk reads, with the head dequeued so that its chase returns while the walk's link read is in flight. No cell is delivered twice and ``STATUS.FREE_COUNT`` returns to 1,024. It fails as built.
   * - ``audit_idle_flush``
     - A cell freed after its queue's walk and appended to a free list while marks of another group are queued, with one cell allocated in the cycle in which the walk decides to wait, then traffic stopped. ``CNT_AUDIT_PASS`` goes on counting. It fails as built. The timing is narrow, so the test may force the mark queue's count from the bench.
   * - ``audit_head_rate``
     - One queue kept from emptying by ingress and requested at every other edge for 5,000 cycles. ``CNT_AUDIT_PASS`` goes on counting during that time. It fails as built.
   * - ``audit_reclaim_late``
     - A leaked cell reclaimed as the last of its sweep while a cell is freed in every cycle of the next pass, then allocated just after its group is read in the pass after. The cell is never delivered twice. It fails as built, and because the timing is narrow the test may hold ``reclaim_ready`` low from the bench.
