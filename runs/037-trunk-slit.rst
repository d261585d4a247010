Run 037: the top's trunk slits at 5 um
======================================

``make signoff`` in a fresh clone, with an empty ``build/``, on a new machine of the same kind, whose cores ran the flow's stages about two to three times slower than run 036's. The clone was made at ``31c360d`` and ran ``make final-greta_bank final-greta_pb`` until the bank's detailed route had ended. That make was then stopped between stages, the clone was moved to ``e563f41``, and ``make signoff`` went on from there. The commits between change the top bench, an own check and documents, which no stage reads, so every stage hash stayed equal and no stage ran twice. The top's routing and ECO stages ran at 12 threads, as ``flow/greta_pb/setup.tcl`` now pins them, every other stage at 4, and sign-off at ``-j 4`` with ``--record``.

Cause and fix
-------------

Each of the top's six supply trunks is two TopMetal2 lines of 25 um over the die's height, and the floorplan script drew them 4 um apart. The kit recommends 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um (TM2.bR), so every trunk broke the rule along its whole slit. The router keeps that space for signal wires, since the kit's LEF gives TopMetal2 the spacing table, but the trunks are drawn by the script. Sign-off's DRC does not report the rule, and the kit's own KLayout form of it passed the trunks too. The slit is now 5.0 um, so each tap is two 25 x 10 um pins 5 um apart (55 um in all), and the own check ``topmetal2-space`` holds the top's GDS to the rule (*Greta-PB checks*, TopMetal2 space).

.. list-table:: TM2.bR items, own check
   :header-rows: 1

   * - Layout
     - Items
   * - Top floorplan of ``71fe5c4``, TopMetal2 shapes only
     - 6, at y 2,254.40 um and x 187.50 to 2,062.50 um, one in each trunk's slit
   * - Top floorplan of ``31c360d``, TopMetal2 shapes only
     - 0
   * - This run's final top GDS (11,120 TopMetal2 polygons, 1,277 wider than 5 um)
     - 0

The two floorplan rows ran outside ``make``, on a GDS of the floorplan's TopMetal2 shapes. The kit's TopMetal2 table (``run_drc.py --table=topmetal2``) reported no item on the first of them.

The top's layout is a new run of the flow from the floorplan on. The bank's inputs did not change, and its sign-off figures in ``runs/signoff.csv`` are the same as run 036's.

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock, frozen, rebuilt, levels, faults, record. Setup slack +0.805952 ns, hold slack +0.030135 ns, die area 1,957,896 um2, cell area 432,317 um2, 22.62 mW, as in run 036. 2,524 s.
- ``greta_bank`` with ``--release``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, levels, faults. 1,419 s, run beside the top's detailed route after the recorded sign-off had written its figures.
- ``greta_pb``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, faults, record. Setup slack +0.095438 ns (``u_qstate/g_queue[29].count_q[5]`` to ``u_qstate/g_queue[22].nonempty_q``), hold slack +0.053928 ns (``u_bank0/out_data[100]`` to ``out_data[100]``), 32,222 timed endpoints, 11 exceptions over 4,986 endpoints, cell area 641,477 um2, wire 3,019,062 um, 113.60 mW, die area 10,144,800 um2, 29,037 cells after synthesis. Electrical 28 of 28, slack 60 of 60, clocks 24 of 24, LVS 12 of 12, gatesim 24 of 24, bench 16 of 16, DRC 3 of 3. 4,697 s.
- Mutants: the top's bench catches 27 of 30 over all modules and 19 of 20 in control logic, the bank's 29 of 30 and 16 of 20, as in run 036. Coverage: top 98.2% of lines (1,317 of 1,341) and 96.0% of branches (532 of 554), bank 100% and 96.1%.
- Bench figures at the top: capacity 100.03 M/s, full load 76.53 M/s, dequeue latency 7 cycles, as in run 036.
- ``greta_pb`` with ``--release`` was not run. At this machine's speed it takes over an hour, and it would not have ended before this record was written.

``runs/signoff.csv`` comes from this run. Its bank rows are run 036's, and so is the bank's final picture, byte for byte.

The top's layout
----------------

The flow's own figures at slow, against run 036 on the grid with 4 um slits:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 036
     - Run 037
   * - Global route: overflow, setup, hold
     - 0, not recorded, not recorded
     - 0, +0.281 ns, +0.045 ns
   * - Detailed route: setup, hold
     - -0.162 ns, -0.447 ns
     - -0.247 ns, -0.438 ns
   * - First ECO round: setup, hold buffers
     - +0.200 ns, 901
     - +0.095 ns, 900
   * - Final: setup at slow, hold at fast
     - +0.200 ns, +0.054 ns
     - +0.095 ns, +0.054 ns
   * - SPEF warnings in the final stage (STA-1648, STA-1650)
     - 124
     - 112

The top's worst setup path moved into the queue state and lost 0.104 ns against run 036. The grid change moves each trunk line by 0.5 um, so placement and routing came out different throughout the band, and no single cause of the loss was traced.

.. list-table:: Wall clock per stage (s), from each log's time line
   :header-rows: 1

   * - Stage
     - Bank (4 threads)
     - Top (routing and ECO at 12 threads)
   * - Synthesis
     - 28
     - 57
   * - Placement
     - 75
     - 220
   * - Clock tree
     - 57
     - 423
   * - Global route
     - 102
     - 465
   * - Detailed route
     - 2,204
     - 4,190
   * - ECO, first round
     - 1,039
     - 1,358
   * - ECO, second round
     - 26
     - 80
   * - Final
     - 34
     - 117

The bank's detailed route ran beside a CI dry run and bench runs, and took 2.8 times run 036's.

Own checks
----------

``make signoff`` ran the own checks one after another on this run's final views, and these passed in it:

- Scan shift: bank, 4 chains of 772 to 773 flops, 3,089 of 3,089 scan flops shifted; top, 20 chains of 772 to 804 flops, 15,570 of 15,570.
- Four-state simulation at both levels: no control output unknown in 200 cycles after reset.
- Dequeue latency 7 cycles (limit 9). Macro enables: each of the 12 data macros enabled in exactly its 9,944 access cycles.
- Memory test with planted faults: the bank's 3 SRAMs and 2 planted stuck bits, the top's 14 SRAMs and 4 planted stuck bits, each reported as expected. The top's clean run now includes ``bist_idle_quiet`` and ``bist_done_reset``.
- Power at typical: standard cells idle 12.3% and 25% load 38.6% of full load (91.45 mW); the table gives the top's logic 21.53 mW, the SRAMs 78.74 mW (an estimate from their Liberty) and 170.20 mW in all.
- Fault cases: ``scan_trunk_flop_at_end``, ``scan_flop_capturing``, ``scan_broken_link``, ``scan_flop_unchained``, ``deq_latency_late``, ``four_state_unknown_flag``, ``macro_enable_stuck``, ``power_gates_open``, ``bist_plant_wrong_bank``, ``power_table_without_breakdown`` and ``trunk_gate_bypassed``, all detected.

When this record was written, ``make signoff`` had begun ``layout-checks`` (flat timing). Those checks and ``test-layout-checks`` did not end within it, and it has no end status.

The layout checks ran by hand on the same build while ``make signoff`` was still in its gate-level checks, with ``LAYOUT_OUT`` and ``LAYOUT_PENDING`` pointing outside the clone, so that they wrote nothing that ``make`` reads or writes:

- Flat timing: passes, with setup +0.095 ns at slow and hold +0.030 ns at fast in ``func``, the banks' own paths +1.311 ns and +0.079 ns.
- IR drop at 1.25 times full load: bank 0.188% (VDD) and 0.120% (VSS); top 0.297% and 0.335%, with the bank's own drop added 0.485% and 0.455%, limit 2%. The top's analysis spread 213.00 mW against 212.74 mW.
- Floorplan and scan targets at both levels: pass.
- Strict antenna deck: both levels pass, with the same 2 gates of the bank's layout at 208.2.
- TopMetal2 space (``topmetal2-space``): passes on the top's GDS, 11,120 TopMetal2 polygons, 1,277 of them wider than 5 um.
- ``make test-layout-checks``: all six cases detected, ``topmetal2_narrow_slit`` among them.

The pictures ``greta_pb-final.png``, ``greta_pb-ir-vdd.png`` and ``greta_pb-ir-vss.png`` are this run's: the final image, and the hand-run IR maps of the top's cell rails scaled down to a quarter.

Not run
-------

- ``signoff run --release`` at the top, and ``make handoff``. The top's Liberty views, LEF and clock-skew report of this layout were therefore not written, and the skew that the pins tolerate is known only for release 1.0.4's layout (run 036).
- The end of ``make signoff`` as one run, and with it its own run of the layout checks. The stage databases stay in the clone's ``build/``, so a further ``make signoff`` there runs no stage again.
