Release run 1.0.4: clean make signoff at 0c2472d
================================================

``make signoff`` in a fresh clone of commit ``0c2472d``, with an empty ``build/``, the top's routing and ECO stages at 8 threads and every other stage at 4 as the scripts pin them, sign-off at ``-j 4`` with ``--record``, and the own checks one after another beside the top's sign-off, as the Makefile runs them. Each level's release sign-off (``signoff run --release -j 4``, its own output folder) ran once that level's recorded sign-off had written its figures. Then ``make -j 4 handoff``. A CI dry run of ``.ci/run`` ran beside the first 8 minutes of the run, and nothing else.

The commit differs from release 1.0.3 (``921587d``, run 035) in one assertion of the top's RTL, in the top bench and in documents. ``greta_freeq`` asserted that the prefetch queue is never empty for more than four cycles in a row while cells are free, and that failed on legal input while one free list was empty after the auditor's cut. It now allows five cycles in that state (*Greta-PB interface*, Ingress). Synthesis does not read the assertion, and the bank's RTL, every constraint and every script are unchanged.

Cause and fix
-------------

When the walk cuts a damaged free list, the cells beyond the break stay out of both lists until the auditor returns them two passes later, so the cut list can run empty while the other holds about 300 cells. Pops then come from one list, one every other cycle, and while the ingress runs, freed cells go straight to the prefetch queue, which keeps the empty list empty. When dequeues that follow links then hold next-pointer port B, the four cycles until their freed cells reach the prefetch queue come on top of the pop that was due, and the wait reached five cycles. Two lists with this chase can't do better in that state, so the bound, not the design, was wrong. The assertion now records whether one list was empty and the other held cells in the cycle before the wait or in any cycle of it, and allows five cycles then and four otherwise. The interface and the specification state both bounds.

The bench's new test ``audit_cut_list_chase`` (run audit) builds the damaged list as ``audit_list_cut_rate`` does, enables the auditor only until ``CNT_AUDIT_CUT`` counts the cut, and then offers a cell at every edge while bursts of requests alternate between two queues that hold cells, twice (*Greta-PB verification status*, Test of the refill while one free list is empty).

.. list-table::
   :header-rows: 1

   * - ``audit_cut_list_chase``
     - Release 1.0.3 RTL
     - ``0c2472d``
   * - Result
     - ``greta_freeq.sv:416: Assertion failed in greta_pb_tb.dut.u_freeq``, 22 edges into the first window
     - passes
   * - Cells accepted in the two 400-edge windows
     -
     - 222 and 206
   * - Edges with ``in_ready`` low (printed, not judged)
     -
     - 178 and 194

The line on 1.0.3 comes from sign-off's bench check on that RTL with this bench, outside this run. The figures on ``0c2472d`` are this run's bench check.

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock, frozen, rebuilt, levels, faults, record. Setup slack +0.805952 ns, hold slack +0.030135 ns, die area 1,957,896 um2, cell area 432,317 um2, 22.62 mW.
- ``greta_bank`` with ``--release``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, levels, faults. 635 s.
- ``greta_pb``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, faults, record. Setup slack +0.199502 ns, hold slack +0.053630 ns, 32,219 timed endpoints, 11 exceptions over 4,980 endpoints, cell area 641,343 um2, wire 3,020,306 um, 113.60 mW, die area 10,144,800 um2, 29,037 cells after synthesis. Electrical 28 of 28, slack 60 of 60, clocks 24 of 24, LVS 12 of 12, gatesim 24 of 24, bench 16 of 16.
- ``greta_pb`` with ``--release``: **SIGNOFF PASS**, 30 checks passed; not applicable: lock, frozen, rebuilt, faults. 1,274 s. It started 32 s after the recorded sign-off had written ``runs/signoff.csv``.
- Mutants: the top's bench catches 27 of 30 over all modules and 19 of 20 in control logic, the bank's 29 of 30 and 16 of 20; the survivors are those listed in ``doc/verification.rst``, Survivors. Coverage: top 98.2% of lines (1,317 of 1,341) and 96.0% of branches (532 of 554), bank 100% and 96.1%.
- Bench figures at the top: capacity 100.03 M/s, full load 76.53 M/s, dequeue latency 7 cycles, as in run 035.
- Own checks: every one passes, and every fault case is detected (below); ``signoff/pending`` is empty after them.
- ``make signoff`` as a whole: ended with status 0 and no failed target, 11,294 s (3 h 8 min) from its first line to its last.

``runs/signoff.csv`` from this run is byte for byte run 035's.

Same layout as release 1.0.3
----------------------------

Both levels' synthesized netlists and every stage database from placement to the final one (``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_1_eco.odb``, ``6_final.odb`` and ``6_final.def``) are byte for byte run 035's. The final GDS files differ only in their time stamps: KLayout's layout comparison finds them identical at both levels. Every layout and timing figure above therefore equals run 035's. Coverage counts two more lines at the top than in run 035, both covered. The flow's own timing at slow after the top's detailed route is again -0.162 ns of setup and -0.447 ns of hold on ``out_data``, which the first ECO round repairs (+0.200 ns and +0.205 ns), and the final stage reads its SPEF with the same 124 warnings.

.. list-table:: Wall clock per stage (s), from each stage's start to its log's last line
   :header-rows: 1

   * - Stage
     - Bank (4 threads)
     - Top (routing and ECO at 8 threads)
   * - Synthesis
     - 12
     - 31
   * - Placement
     - 32
     - 105
   * - Clock tree
     - 21
     - 216
   * - Global route
     - 36
     - 195
   * - Detailed route
     - 782
     - 3,080
   * - ECO, first round
     - 476
     - 734
   * - ECO, second round
     - 18
     - 36
   * - Final
     - 25
     - 57

Own checks
----------

On the final views of this run, one after another, every figure equal to run 035's:

- Scan shift: bank, 4 chains of 772 to 773 flops, 3,089 of 3,089 scan flops shifted; top, 20 chains of 772 to 804 flops, 15,570 of 15,570.
- Four-state simulation at both levels: no control output unknown in 200 cycles after reset.
- Dequeue latency 7 cycles (limit 9). Macro enables: each of the 12 data macros enabled in exactly its 9,944 access cycles.
- Memory test with planted faults: the bank's 3 SRAMs and 2 planted stuck bits, the top's 14 SRAMs and 4 planted stuck bits, each reported as expected.
- Power at typical: standard cells idle 12.3% and 25% load 38.6% of full load (91.44 mW); the table gives the top's logic 21.53 mW, the SRAMs 78.74 mW by the check's own line (an estimate from their Liberty) and 170.19 mW in all.
- Flat timing: passes, with setup +0.200 ns at slow and hold +0.030 ns at fast in ``func``, the banks' own paths +1.216 ns and +0.077 ns.
- IR drop at 1.25 times full load: bank 0.188% (VDD) and 0.120% (VSS); top 0.316% and 0.335%, with the bank's own drop added 0.504% and 0.455%, limit 2%. The top's analysis spread 213.00 mW against 212.74 mW. The drop maps are byte for byte run 035's.
- Floorplan and scan targets at both levels: pass.
- Strict antenna deck: both levels pass, with the same 2 gates of the bank's layout at 208.2.
- Fault cases: all 16 detected, the same cases as in run 035.

Hand-off
--------

``make -j 4 handoff`` on this build, after ``make signoff``, at the same commit: 141 s, status 0, 37 files in ``SHA256SUMS``, and its five fault cases (``missing_spef``, ``empty_liberty``, ``bank_spef_without_nets``, ``foreign_netlist``, ``rail_lost``) each detected. The merged SPEF joins 40,254 top nets and 22,936 bank nets for each of the four banks at 1,260 pins. ``greta_pb_clock_skew.txt`` is byte for byte run 035's (0.567 ns tolerated with ``axi_clk`` late, 0.556 ns early), and so are the top's three Liberty views, its LEF and its netlist.

The pictures under ``runs/`` are unchanged: this run's final images and IR maps are byte for byte run 035's.

Outside the run
---------------

The failure on release 1.0.3's RTL and 40 seeds of run random (all passing at ``501b87b``, none with a wait while one list was empty) ran in a scratch build of the bench, as *Greta-PB verification status* gives. Neither is part of ``make signoff``.
