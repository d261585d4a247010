Greta-PB verification status
============================

The top testbench (``tb/greta_pb_tb.sv`` with its reference model ``tb/greta_pb_model.sv``) and the bank testbench (``tb/greta_bank_tb.sv``) are run by sign-off's bench, coverage and mutants checks on every landing. The top bench has twelve runs. The bank's design bench is the top bench with the bank in place (``dut.u_bank0``), run as workload, saturate, latency, collide, errors, limits, reset, bist and one random seed, and the bank's own testbench is counted beside it outside a release.

Results
-------

The figures are from sign-off at the RTL frozen at ``3bf2152``, with the draw of seed 0. The column for the trunk gate is from sign-off's design, bench, coverage and mutants checks of the top on the RTL of ``cca4a1c``, which adds the trunk gate and the ingress sleep, with the bench that tests them (see `Tests of the trunk gate and the ingress sleep`_). The bank was not run again there.

.. list-table::
   :header-rows: 1
   :widths: 26 19 19 18 18

   * - Check
     - Top
     - Top with the trunk gate
     - Bank, both benches
     - Bank, design bench alone
   * - Mutants over all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 29 of 30
     - 26 of 30 (86.7%)
   * - Mutants in control logic
     - 20 of 20 (100%), one more proved equivalent
     - 19 of 20 (95%), one more proved equivalent
     - 16 of 20
     - 15 of 20 (75%)
   * - Line coverage
     - 98.2%
     - 98.2% (1,289 of 1,313)
     - 100%
     - 98.8%
   * - Branch coverage
     - 95.8%
     - 96.1% (514 of 535)
     - 96.1%
     - 94.1%

A release judges the bank by its design bench alone, and sign-off reports that figure beside the one with both benches.

In release 1.0.4's sign-off (run 036, at ``0c2472d``) the top's bench catches 27 of 30 mutants over all modules and 19 of 20 in control logic, and covers 98.2% of lines (1,317 of 1,341) and 96.0% of branches (532 of 554). The bank catches 29 of 30 and 16 of 20 with both benches, 27 of 30 (90.0%) and 15 of 20 (75.0%) with its design bench alone, which covers 98.8% of its lines and 94.1% of its branches (100% and 96.1% with both). The survivors of the top's bench, and of the bank's two benches together, are those of `Survivors`_; sign-off names no survivor of the bank's design bench alone. Run 037's sign-off, at ``e563f41`` with the two phases of `Tests of the memory test sequencer`_, gives the same figures at both levels.

Tests of the faults found by the protocol models
------------------------------------------------

The protocol models found five faults in the auditor and the drop logic as first built (review rows S7 to S11 in *Greta-PB design review*). Each bench test below passes on the frozen RTL. It was also run with the ``rtl/`` change of its fix reversed and nothing else, on the frozen RTL for ``0530d49``, ``6cc7be6``, ``0dffc20`` and ``244a0e6``, and on the RTL of ``df44e44`` for ``1066d15``, whose change no longer reverses on top of ``3bf2152``.

.. list-table::
   :header-rows: 1
   :widths: 18 9 13 60

   * - Test
     - Run
     - Fix
     - RTL before the fix
   * - ``audit_head_rate``, the queue's cells spread over eight mark words
     - audit
     - ``0530d49``
     - Fails: ``1 audit passes in 4900 cycles of requests for queue 6 at every other edge, expected 2``.
   * - ``audit_idle_flush``
     - audit
     - ``6cc7be6``
     - Passes.
   * - ``audit_reclaim_late``
     - audit
     - ``1066d15``
     - Passes.
   * - ``cut_chase_walk``
     - errors
     - ``0dffc20``
     - Passes.
   * - ``cut_twice``
     - errors
     - ``244a0e6``
     - Passes.

``audit_head_rate`` feeds one queue by ingress and requests it at every other edge for 5,000 cycles, so a select or a chase of it is in every cycle, and expects ``CNT_AUDIT_PASS`` to go on counting. It runs twice. In the second run all of its cells share one queue-table mark word. That run failed on the RTL before ``3bf2152`` with ``0 audit passes in 4900 cycles of requests for queue 6 at every other edge, expected 3``, because a traffic mark of that word was written in every cycle and the sweep waits for a cycle without one before it reads the word (review row S12). It passes since.

Four of the tests do not fail before their fix. They are kept, because each drives the case that its fix covers as far as the ports reach it, and they pass on the frozen RTL.

``cut_chase_walk`` and ``cut_twice`` need the walk to be past a link that is damaged after the walk has read it. The models' upset strikes a live link at any time, but ``INJ_NP`` damages a link only as it is written, and the walk never reads a link before that write, so at the ports the walk is never past a damaged link. The tests sweep the next best case instead: after a core reset, queue 20 holds h, a, b, c, d with the links from a and from c damaged, and h and a are dequeued at twelve offsets two cycles apart, so that the chase of a and the walk's read of the same link each win at some offsets. ``cut_twice`` does this inside a frame still arriving and then sends the rest of the frame. Both check that a leaves with ``out_eop`` and ``out_error``, that no cell is delivered twice, that the rest of an open frame is dropped through its ``in_eop``, that the next frame is whole, and that ``STATUS.FREE_COUNT`` is back at 1,024 after the reclaim. The counters are taken as read back, because the walk or the chase may cut first.

``audit_idle_flush`` needs the walk to read the marks of a cell that moved to a free list in the last two cycles before its queued traffic mark is written, and a new mark in the cycle of the decision. Each of its 16 trials starts from a core reset, frees the cells of queues 0 to 3 onto the free lists while cells are dropped for queue 38, at an offset that moves one cycle a trial across the walk's arrival at the free lists, then takes one cell at every third edge and stops. Every trial must then see two passes in 2,400 idle cycles. Variants with the moved cells reused in queue 39 and with other spacings did not fail before the fix either.

``audit_reclaim_late`` holds a reclaimed cell in the auditor with a cell dropped at every edge, which keeps the return queue from taking it, and ends the drops at seven points 100 cycles apart in the pass that follows, then runs random traffic for two passes. The model's trace also needs that cell popped from a free list and allocated within a few cycles after the next sweep reads its group. Pops start only after every cell has been handed out once since reset, and the free-list walks then make a pass about ten times longer, so the bench does not reach that part. The drops use cells of two mark words, because drops of cells of one word hold the sweep as in review row S12.

Tests of the survivors and of the reset window
----------------------------------------------

The tests below were added after sign-off's mutant run at ``3bf2152``. The two for the survivors drive the case that their mutant changes and cannot kill it, because both mutants are equivalent (see `Survivors`_). Each was also run, with every other run of the bench, on a copy of the RTL of ``5723957`` with its mutant applied by hand, and every run passed. The results are from sign-off's design and bench checks at ``7b01423``, whose RTL is that of ``c6ce825``. The sign-off mutant check has not been run again.

.. list-table::
   :header-rows: 1
   :widths: 18 8 50 24

   * - Test
     - Run
     - What it checks
     - Result
   * - ``bist_cut_frame``
     - bist
     - A frame for queue 11 is cut by the chase and one for queue 29 by the walk. The next cells of each frame are offered at every edge, and the memory test is started through AXI while they are dropped. The cells still offered wait through the test and are taken after it as a new frame, whose end follows. Egress, ``CNT_DROP_CUT``, ``QCOUNT``, ``STATUS``, ``BIST_RESULT`` and ``IRQ_STATUS.BIST`` are checked.
     - Passes, and with the ``greta_enq`` mutant.
   * - ``audit_sweep_port_a``
     - audit
     - Three cells leaked in different mark words are missed by the sweeps while ingress and dequeues at 85% of the edges keep next-pointer port A writing links and appends. All three must be reclaimed within four passes, with the egress and ``STATUS.FREE_COUNT`` unchanged.
     - Passes, and with the ``greta_audit`` mutant.
   * - ``axi_reset_window``
     - reset
     - A write of ``QSEL``, a read of ``ID`` and both together, with ``rst_n`` asserted in each ``clk`` cycle from three before the handshake edge H to eight after it (39 trials, both clocks running). Each access is either refused until the core is out of reset, or answered as the table in *Greta-PB interface*, Resets, gives: SLVERR with read data 0 when ``rst_n`` fell before H + 6, else OKAY with the register's value, raised at H + 2, H + 4 or H + 6.
     - Passes. Fails on the RTL before ``5723957``: ``write of 0x00c with rst_n asserted in cycle 0 after its handshake: bresp 0, expected SLVERR``.

The checks of ``axi_reset_window`` apply to every AXI access of every run, so the resets in mid-traffic of the reset run are judged by the same table. They also hold every response in normal operation to H + 6, and refuse any handshake after the first ``axi_clk`` edge of a core reset, or after the second when ``rst_n`` fell in the ``clk`` cycle just before an ``axi_clk`` edge.

No bench run gives BIST a faulty macro. Planting a stuck bit needs a write into the macro model inside the design, which sign-off's bench does not allow, and the bench already has the twelve runs that sign-off allows. A stuck bit planted that way in a simulation outside sign-off, at ``5723957``, in ``u_bank2.u_mem1``, ``u_bank1.u_mem2``, ``u_bank0.u_mem0``, ``u_nptr`` and ``u_qtab`` in turn, gave ``BIST_RESULT`` 0x04, 0x02, 0x01, 0x10 and 0x20, with ``STATUS.BIST_FAIL``, ``IRQ_STATUS.BIST`` and ``irq`` set, and a healthy test after each gave 0. ``BIST_RESULT`` has one bit per bank, so it does not tell which of a bank's three macros failed.

Tests of the free-list refill, a second injection write and returns into a full buffer
----------------------------------------------------------------------------------------

Each test below fails on the RTL of release 1.0.1 (``5ccc48b``) and passes on the RTL that mends it, in sign-off's bench check with every other run passing.

.. list-table::
   :header-rows: 1
   :widths: 18 8 50 24

   * - Test
     - Run
     - What it checks
     - Result on 1.0.1
   * - ``ready_empty_requests``
     - saturate
     - After every cell has been held once, so that new cells come from the free lists, a cell for queue 3 is offered at every edge for 400 edges with a request at every edge, alternating between queue 10 (empty) and a code from 40 to 63. Again for queue 4 with requests at a quarter of the edges. At least 398 cells must be accepted, and ``in_ready`` must stay high after the first.
     - Fails: ``4 of 400 cells accepted with requests for empty and invalid queues at 100% of edges``, and 301 of 400 at 25%.
   * - ``inject_rewrite``
     - errors
     - ``INJ_DATA`` written twice with no cell between, then one cell and its dequeue. The second write must apply, as the beat, ``CNT_ECC_CORR``, ``CNT_ECC_UNCORR`` and the cleared ``ARM`` show. Pairs 0x80F30C0A then 0x80210014, 0x80410007 then 0x8013201E, 0x80830E0C then 0x80522900, and 0x80F30C0A then 0x00F30C0A (a disarm).
     - Fails on the first three pairs: ``INJ_DATA 0x80f30c0a then 0x80210014, cell for queue 5: CNT_ECC_CORR 0, CNT_ECC_UNCORR 1``. The disarm passes.
   * - ``audit_reclaim_full``
     - audit
     - With the auditor off, a damaged first link leaks the rest of a queue (100 cells, then 400), another queue takes every free cell and is still offered a cell at every edge, and the auditor is then enabled. Every leaked cell must be returned and allocated within four passes, and ``STATUS.FREE_COUNT`` must be 1,024 after the drain.
     - Fails: the mark queue's assertion in ``greta_audit`` (``mark_count_next <= MARKS``) fires.

``ready_chase`` (run saturate) offers a cell at every edge while requests alternate between two queues of 400 cells, so that every dequeue follows a link. It reports the longest run of ``in_ready`` low and judges nothing, because a read at every edge leaves the write buffers no cycle to drain: ``in_ready`` stays low after 14 cells, as *Greta-PB interface*, Throughput and the write buffer, gives.

Giving the free-list pop the port in every cycle without a link read let the ingress take one cell a cycle beside requests that read no link. The audit run then failed in ``audit_sweep_port_a``, whose traffic at 85% of the edges brought an allocation and a free into one cycle often enough to fill the auditor's mark queue (the same assertion fired at edge 119,492). With the ingress held from 28 marks, every run passes.

``greta_freeq`` asserts in every run that the prefetch queue is never empty for more than four cycles in a row while the return queue, a free list or the never-used cells hold a cell, outside a memory test, or for more than five while one free list is empty and the other holds cells (in the cycle before the wait or in any cycle of it). The longest wait seen in run random was four cycles, in 80 seeds in a scratch build of release 1.0.2's RTL and in seeds 1 to 40 in a scratch build of ``501b87b`` that tracked the wait (seeds 6, 20 and 36). None of those 40 seeds had a wait with one list empty. With the bound set to three, seeds 6 and 20 of run random fail on release 1.0.2's RTL.

Test of the free lists after a cut
----------------------------------

``audit_list_cut_rate`` (run audit) fails on the RTL of release 1.0.2 (``310f275``) and passes on the RTL that appends to the shorter free list (``921587d``), in sign-off's bench check with every other run passing. After every cell has been handed out once, queue 8 holds all but eight cells with the auditor off, ``INJ_NP`` damages the link of the first cell appended to a free list, and 600 more dequeues put about 300 cells beyond the break. With the auditor on for four idle passes, ``CNT_AUDIT_CUT`` must count one cut, ``CNT_AUDIT_RECLAIM`` must count returned cells and ``STATUS.FREE_COUNT`` must equal the model's (609). Then 593 cells for queue 10 are offered at every edge with nothing else, and at least 585 must be accepted within 601 edges with ``in_ready`` never low at two edges in a row.

On 1.0.2 it fails with ``took 455 of 593 cells in 601 edges ... in_ready low at 146 edges``, because the cut list is emptied first and the other list then yields a cell every other cycle. With the appends to the shorter list it accepts 593 of 593, with ``in_ready`` never low.

Test of the refill while one free list is empty
-----------------------------------------------

``audit_cut_list_chase`` (run audit) fails on the RTL of release 1.0.3 (``921587d``), whose assertion allowed four cycles in every case, and passes on ``501b87b``, in sign-off's bench check with every other run passing. It builds the damaged free list as ``audit_list_cut_rate`` does, with the ``INJ_NP`` position drawn from 0 to 9, and enables the auditor only until ``CNT_AUDIT_CUT`` counts the cut, before any cell is returned. For the next 400 edges a cell for queue 10 or 11 is offered at every edge, and bursts of 1 to 12 requests alternate between queues 8 and 10, both holding cells, with 0 to 12 cycles between bursts, so every dequeue follows a link. The queues are then drained, four passes return the cells beyond the break and every register is checked. The case runs twice.

On 1.0.3 the assertion fires 22 edges into the first window. On ``501b87b`` the run passes and prints, for the two rounds, 222 and 206 cells accepted in 400 edges and ``in_ready`` low at 178 and 194 edges. The longest low run (12 and 20 edges) is printed and not judged, because a burst reads at every edge, which leaves the write buffers no cycle to drain, and the pins do not tell that apart from the refill wait. The bench does not reach inside the design, so it does not print the list counts. A scratch build that printed them showed the lists at 2 and 302 cells when the bursts began, one list empty at 200 and 123 edges of the two windows, and the wait at five cycles six times, each with one list empty.

Tests of the memory test sequencer
----------------------------------

Two phases of run bist follow the memory test on an idle buffer. ``bist_idle_quiet`` clears ``CTRL.AUDIT_EN``, waits until no transfer is pending, and starts a memory test with nothing else running. It must end within 20,600 cycles and take at most 2% more than the interface's 10,300 cycles, and a frame then passes through the lists that the test set up. ``bist_done_reset`` then reads ``STATUS.BIST_DONE`` set, asserts ``rst_n`` for its minimum of 16 cycles, and expects ``BIST_BUSY``, ``BIST_DONE`` and ``BIST_FAIL`` at 0, their reset values, with every register equal to the model's.

Each was run in sign-off's bench check on ``f3d8550`` with one line of ``rtl/top/greta_mbist_seq.sv`` changed and nothing else, and the bist run failed while every other run passed. The unchanged RTL passes all 16 items, and the idle test takes 10,254 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Failure in run bist
   * - Line 143, ``if (quiet)`` inverted, so the drain moves on while the list logic is busy and waits while it is quiet
     - ``memory test did not finish within 20600 cycles of its start, expected about 10300 on an idle buffer``
   * - Line 116, ``bist_done <= 1'b0;`` left out of the reset branch
     - ``STATUS.BIST_BUSY, BIST_DONE, BIST_FAIL 010 after a core reset, expected 000 (reset values)``, then ``read of 0x008: 0x00020400, expected 0x00000400``

Before these phases, every memory test in the bench started with traffic or the auditor running, so some unit of the list logic was busy during the drain and the inverted condition still moved on, one cycle or so off. No core reset in the bench followed a completed test.

The same probe found these gaps in the bench, which are open:

- Clearing ``STATUS.BIST_DONE`` when a test starts is not tested. The model ignores ``STATUS`` bits 16 and 17 while a test runs, and with ``bist_done <= 1'b0;`` left out of the start branch (line 132) all 16 items pass.
- A failing memory test is never seen at the top's RTL. No port can plant a fault in a macro, so ``BIST_FAIL`` and ``BIST_RESULT`` stay 0 in every run, and the compare lines of ``greta_mbist_seq`` (229 and 235) and ``greta_bank_bist`` (143) are not covered. The gate-level memory test with planted faults (*Greta-PB checks*, Memory test) reports them on the final netlists.
- A core reset while a memory test runs is not tested at the top.
- The bench does not check at the ports that the pipelines and write buffers were empty when the march began.

Tests of the trunk gate and the ingress sleep
---------------------------------------------

Since ``cca4a1c`` the ingress sleeps after eight edges without ``in_valid``, and a cell offered to an idle buffer is accepted at its second edge (*Greta-PB interface*, Ingress). Every sender in the bench raises ``in_valid`` without looking at ``in_ready`` and holds it with the cell until the cell is accepted. Many tests place an enqueue at a chosen edge against a dequeue, a reset or an audit pass, and those give the cell that edge as an exact time (``send_at`` and ``request_at`` in the bench). The bench offers such a cell one edge early when ``in_ready`` is low at that edge, which wakes a sleeping ingress in time, and fails any cell or request with an exact time that is accepted at another edge. The tests with exact times are:

- np_bypass, the second request behind an enqueue, return_port_a, and the enqueue and dequeue of one queue at one edge with and without ``INJ_NP`` armed (run collide)
- the enqueue and dequeue offsets of run latency
- cut_pipeline and the race of the chase and the walk (run errors)
- audit_head_rate and audit_idle_flush (run audit)

Before this change run collide failed with ``dequeue at offset -3 from an enqueue was not reached``, and the other tests above moved their enqueue one edge later without failing. To find every such place we traced every accepted cell and request of runs collide, latency, errors, limits, reset, bist, axi, audit and saturate in a scratch copy of the bench, once on the RTL before the trunk gate (``ad20ad6``) with the old bench and once on the RTL of ``cca4a1c`` with the new one. In every directed phase each enqueue now stands at the same offset as before from every dequeue of its queue within eight edges. Only phases of random traffic differ, because a cell taken one edge later changes the random draws that follow. The trace is not part of the committed bench.

Two checks run at every edge of every run. ``in_ready`` must be low after eight edges without ``in_valid``, counted from the last edge with ``in_valid``, from two edges after ``rst_n`` is released (its synchronizer holds the count full until then) or from the end of a memory test. ``in_ready`` must also rise within 8 cycles after ``rst_n`` is released and after a memory test ends. The top's own assertion that the trunk gate is open whenever a bank's pins call for an edge fails any run in which it is violated.

.. list-table::
   :header-rows: 1
   :widths: 18 8 56 18

   * - Test
     - Run
     - What it checks
     - Result
   * - ``ingress_sleep``
     - latency
     - After an idle wait ``in_ready`` is low. A cell offered then is accepted at its second edge, with ``in_ready`` low at the first and high at the second, and 15 more cells are accepted at the next 15 edges. A cell offered after seven idle edges is accepted at its first edge, and one offered after eight idle edges at its second. Requests 300 and 600 cycles after the last enqueue, with the bank trunk stopped, deliver their cells with latency 7 and their data.
     - Passes.
   * - ``inject_asleep``
     - errors
     - With the buffer idle for 40 cycles and the ingress asleep, ``INJ_DATA`` is armed with two bits of codeword A in every bank, then with one bit of codeword B in bank 2, and ``INJ_NP`` with bit 2 of the next link. After 40 more idle cycles a cell is offered, accepted at its second edge, and requested. The first cell leaves with ``out_error``, the second is corrected, and the damaged link empties its queue, as ``CNT_ECC_UNCORR``, ``CNT_ECC_CORR``, ``CNT_NP_PARITY`` and the cleared ``ARM`` bits show.
     - Passes.
   * - In the last phase of the reset run
     - reset
     - A core reset with no cell offered. ``in_ready`` rises within 8 cycles of the release with ``in_valid`` low, is low 20 cycles later, and the next cell is accepted at its second edge.
     - Passes. ``in_ready`` rises at the third edge after the release.
   * - A memory test on an idle buffer
     - bist
     - The same after a memory test started with no cell offered.
     - Passes. ``in_ready`` rises one edge after ``deq_ready``.

Each check was also seen to fail on a copy of the RTL of ``cca4a1c`` with one change, in a scratch build of the same bench, each run alone:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Change to the copy
     - Run
     - First failure
   * - ``ingress_open`` tied high, so the ingress never sleeps
     - latency
     - ``in_ready high after 8 edges without in_valid at edge 28``
   * - ``ingress_open`` from ``in_valid`` registered once more, so the wake comes an edge late
     - collide
     - ``cell for queue 10 timed for edge 208 accepted at edge 209``
   * - The count loaded with 6, so the ingress sleeps after seven idle edges
     - latency
     - ``cell after seven idle edges: cell offered at edge 2054 accepted at edge 2055, expected 2054``
   * - The count cleared by the core reset (review row P2)
     - reset
     - ``in_ready still low 8 cycles after rst_n was released at edge 25``
   * - The count not loaded at the end of a memory test
     - bist
     - ``in_ready still low 8 cycles after the memory test ended``
   * - ``inj_busy`` left out of ``trunk_enable`` (review row P3)
     - errors
     - The top's assertion fails at 486 ns. With the assertion also removed: ``beat queue 4 eop 0 error 0, expected queue 4 eop 0 error 1``.

Survivors
---------

Each mutant below survives because no input sequence that the specification allows makes it visible at the ports. None was removed by changing the design.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port shows it
   * - ``greta_mbist_seq``: ``bist_busy`` stuck at 1 in the clear of ``np_fail``
     - ``np_fail`` is set only by a next-pointer read that misses the march pattern, which needs a faulty macro or ``test_mode`` high during a test. Functional operation requires ``test_mode`` low. A faulty macro shows it: with a stuck bit planted in ``u_nptr`` for one test, the healthy test after it still reports ``BIST_RESULT`` bit 4. The bench cannot plant one (see above).
   * - ``greta_enq``: ``reinit`` stuck at 0 in ``drop_valid``
     - Equivalent under the ingress rules of *Greta-PB interface*: ``in_ready`` is a register and is low from the write to ``BIST_CTRL`` until the end of the memory test. ``reinit`` is high only in the test's last cycle, and no cell was accepted at the edge that opens that cycle, so the enqueue stage is empty and ``drop`` is 0 in both versions. ``bist_cut_frame`` starts the test among dropped cells and passes with the mutant.
   * - ``greta_audit``: ``state[3]`` stuck at 0 in the ``LINK`` decode of ``np_read``
     - Equivalent for every input sequence. It adds a next-pointer read on port A in ``SWEEP_MISS``, the state whose code differs from ``LINK`` in bit 3 only. The read is granted only in cycles without a link write or append, so it never delays one, and it changes only the port A read register. ``LINK_DATA`` uses that register and is entered only through ``LINK_WAIT`` from a ``LINK`` cycle whose own read was granted. The BIST compare uses it two cycles after a march read, while the auditor is held. ``audit_sweep_port_a`` passes with the mutant.
   * - ``greta_pb``: ``read_left`` loaded with 5 instead of 4
     - Power only. The bank trunk stays open one edge longer after a read (review row P5). Every bank flop behind a gate of its own holds at that edge, and the ingress registers on the ungated branch are pushed only after an edge that accepted a cell. Survivor of sign-off's mutant run on the RTL of ``cca4a1c``.
   * - ``greta_bank``: ``s1_valid`` never reset
     - The bank clock runs while reset is low, so the register clears at the first edge of the 16-cycle minimum reset.
   * - ``greta_bank``: root clock enable terms stuck at 1 (two mutants)
     - Power only. Every flop behind the root gate has its own gate or holds its value when idle, and ``rd_valid`` or ``wr_push`` never come with ``clk_en`` low.
   * - ``greta_bank``: ``uncorrectable_a`` ignored in ``out_corrected``
     - Needs an uncorrectable codeword A and a corrected codeword B in one word, at least three flipped bits. An injection flips at most two.
   * - ``greta_bank_bist``: ``element`` cleared in the idle state
     - Equivalent: in idle, ``element`` reaches only the macros' BIST data pins, which are ignored there, and every start loads 0 in both versions.

The drop-flag mutant ``greta_enq`` ``cut[11]`` stuck at 0 in ``frame_cut`` is caught by ``cut_chase_frame``, which now cuts an open frame by a chase in every queue and sends the rest of the frame.
