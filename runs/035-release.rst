Release run 1.0.3: clean make signoff at 921587d
================================================

``make signoff`` in a fresh clone of commit ``921587d``, with an empty ``build/``, the top's routing and ECO stages at 8 threads and every other stage at 4 as the scripts pin them, sign-off at ``-j 4`` with ``--record``, and the own checks one after another beside the top's sign-off, as the Makefile runs them. Each level's release sign-off (``signoff run --release -j 4``, its own output folder) ran once that level's recorded sign-off had written its figures. Then ``make -j 4 handoff``. While the top's placement, routing and ECO ran, the machine also ran the same top flow on this commit's RTL in a scratch folder on run 034's bank (below) and the protocol models, so the stage times are longer than run 034's.

The commit differs from release 1.0.2 (``310f275``, run 034) in one fault of the top's RTL: ``greta_freeq`` appended freed and returned cells to the two free lists in turn, so a list cut by the auditor stayed short, and once it was empty the ingress took one cell every other cycle. Appends now go to the shorter list (``doc/verification.rst``, Test of the free lists after a cut). The bench has the test ``audit_list_cut_rate``, and the specification, the interface, the integration notes and the protocol models changed with it. The bank's RTL, constraints and scripts are unchanged.

Cause and fix
-------------

Specification rule 5 appended strictly in turn. After the walk cut one list behind its two good cells and the auditor returned the 301 cells beyond the break, the returns were shared alike, so the cut list stayed about 300 cells shorter than the other. The pops alternate, and a pop of one list is a chase that yields a pointer every other cycle, so once the short list ran out the four-entry prefetch queue ran dry at every other edge. The fix loads the append target at every edge with the shorter list by that cycle's counts, a register, so the comparison stays out of the append's path.

.. list-table::
   :header-rows: 1

   * - ``audit_list_cut_rate``, 593 cells offered at every edge, 609 free
     - Release 1.0.2 RTL
     - ``921587d``
   * - Cells accepted in 601 edges
     - 455
     - 593
   * - Edges with ``in_ready`` low
     - 146
     - 0

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock, frozen, rebuilt, levels, faults, record. Setup slack +0.805952 ns, hold slack +0.030135 ns, die area 1,957,896 um2, cell area 432,317 um2, 22.62 mW (22.65 mW in run 034, from the bench's activity, which the new RTL changes). The final DEF is byte for byte run 034's.
- ``greta_bank`` with ``--release``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, levels, faults. 798 s.
- ``greta_pb``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, faults, record. Setup slack +0.199502 ns, hold slack +0.053630 ns, 32,219 timed endpoints, 11 exceptions over 4,980 endpoints, cell area 641,343 um2, wire 3,020,306 um, 113.60 mW, die area 10,144,800 um2, 29,037 cells after synthesis. Electrical 28 of 28, slack 60 of 60, clocks 24 of 24, LVS 12 of 12, gatesim 24 of 24, bench 16 of 16.
- ``greta_pb`` with ``--release``: **SIGNOFF PASS**, 30 checks passed; not applicable: lock, frozen, rebuilt, faults. 1,308 s. It started after the recorded sign-off had written its figures, so the record check compared this run's own.
- Mutants: the top's bench catches 27 of 30 over all modules and 19 of 20 in control logic, the bank's 29 of 30 and 16 of 20 (27 of 30 and 15 of 20 with its design bench alone); the survivors are those listed in ``doc/verification.rst``, Survivors. Coverage: top 98.2% of lines (1,315 of 1,339) and 96.0% of branches (532 of 554), bank 100% and 96.1% (98.8% and 94.1% with its design bench alone).
- Bench figures at the top: capacity 100.03 M/s, full load 76.53 M/s, dequeue latency 7 cycles, as in run 034.
- Own checks: every one passes, and every fault case is detected (below); ``signoff/pending`` is empty after them.
- ``make signoff`` as a whole: ended with status 0 and no failed target, 13,244 s (3 h 41 min) from its first line to its last.

``runs/signoff.csv`` comes from this run.

Stages
------

.. list-table:: Wall clock per stage (s)
   :header-rows: 1

   * - Stage
     - Bank (4 threads)
     - Top (routing and ECO at 8 threads)
   * - Synthesis
     - 12.4
     - 29.5
   * - Floorplan
     - 1.5
     - 3.2
   * - Placement
     - 42.3
     - 178.7
   * - Scan stitching
     - 7.2
     - 12.5
   * - Clock tree
     - 36.7
     - 321.3
   * - Global route
     - 50.0
     - 365.3
   * - Detailed route
     - 872.4
     - 3,900.2
   * - ECO, first round (the bank's 66 hold buffers; the top's 901 hold buffers and 4 buffered nets)
     - 614.9
     - 868.7
   * - ECO, second round (passed on unchanged at both levels)
     - 21.8
     - 58.1
   * - Final
     - 26.7
     - 76.1
   * - Abstract (LEF and three Liberty views, a session each)
     - 6 to 7 each
     -
   * - Sign-off, recorded (last check's end)
     - 1,760
     - 2,137
   * - Sign-off with ``--release``
     - 798
     - 1,308
   * - ``make signoff`` in all
     - 13,244
     -
   * - ``make handoff`` after it
     - 145 (its five fault cases detected)
     -

The top's detailed route took 3,900 s against run 034's 1,923 s, with the scratch flow's routing on another 8 threads beside it.

The flow's own timing, setup at slow and hold at slow and fast:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top setup
     - Top hold, slow
     - Top hold, fast
     - Bank setup
     - Bank hold, fast
   * - Global route, after repair
     - +0.260
     - +0.039
     - +0.046
     - +0.382
     - +0.002
   * - Detailed route
     - -0.162
     - -0.447
     - -0.237
     - +0.807
     - -0.035
   * - First ECO round
     - +0.200
     - +0.205
     - +0.053
     - +0.807
     - +0.030
   * - Final
     - +0.200
     - +0.205
     - +0.054
     - +0.806
     - +0.030

Run 034 gave +0.195, -1.230 and +0.224 ns of setup and -0.343 ns of hold at slow after the detailed route, with 515 hold buffers. The routed top again misses hold at slow on ``out_data`` from the banks (``u_bank2`` to ``out_data[338]`` the worst), now by 0.447 ns, and the first ECO round repairs it with 901 hold buffers. It also buffered four nets over their slew or capacitance limit on the route's extraction; the second round found none. The flow's final stage of the top reads its own SPEF with 124 warnings (STA-1648 and STA-1650), 108 on the cloned clock gate ``\clone_1_u_deq/_480_`` and its nets and 16 on the net ``clonenet_1_u_deq/_162_``; sign-off's parasitics check passes. The flow's final electrical report lists ``u_qstate/place16246`` at a fanout of 12 against 8: four of its loads are antenna diodes, and sign-off's electrical check passes.

The same top flow, run on this commit's RTL in a scratch folder on run 034's bank views before this run reached it, gave a first-round ECO database byte for byte this run's.

Own checks
----------

On the final views of this run, one after another:

- Scan shift: bank, 4 chains of 772 to 773 flops, 3,089 of 3,089 scan flops shifted; top, 20 chains of 772 to 804 flops, 15,570 of 15,570.
- Four-state simulation at both levels: no control output unknown in 200 cycles after reset.
- Dequeue latency 7 cycles (limit 9). Macro enables: each of the 12 data macros enabled in exactly its 9,944 access cycles.
- Memory test with planted faults: the bank's 3 SRAMs and 2 planted stuck bits, the top's 14 SRAMs and 4 planted stuck bits, each reported as expected.
- Power at typical, nominal RC, window 10,276 to 130,276 ns: standard cells idle 12.3% and 25% load 38.6% of full load (91.44 mW); the breakdown adds up to the power check within 0.0015% at idle. The table gives the top's logic 21.53 mW, the SRAMs 78.75 mW by their counted accesses (an estimate from their Liberty; the check's own line rounds it to 78.74), and 170.19 mW in all at full load; each bank with its SRAMs 35.23 to 35.33 mW, the top's own cells and SRAMs 29.14 mW.
- Flat timing on both levels' netlists and the merged parasitics: passes, with setup +0.200 ns at slow and hold +0.030 ns at fast in ``func``, the banks' own paths +1.216 ns and +0.077 ns there (run 034: +1.362 ns and +0.073 ns).
- IR drop at 1.25 times full load. The bank's analysis (``u_bank0``, the copy that draws most) spread 44.20 mW against 1.25 times the table's 35.33 mW, the top's 213.00 mW against 1.25 times 170.19 mW (212.74 mW), both within the 1% that the check allows. Drops: bank 0.188% (VDD) and 0.120% (VSS); top 0.316% and 0.335%, with the bank's own drop added 0.504% and 0.455%, limit 2%. Supply current 177.3 mA per rail, 29.5 mA per tap on average.
- Floorplan and scan targets at both levels: pass (bank utilization 54.4%, die 2,130.0 x 919.2 um; top die 2,250.0 x 4,508.8 um, aspect 2.00, 4 partitions, widest channel 30.0 um).
- Strict antenna deck: the bank passes (2 gates over 200, both 208.2 on Metal2); the top passes with the same 2 gates of the bank's layout and none of its own over 200.
- Fault cases: 16 cases, each detected: ``scan_trunk_flop_at_end``, ``scan_flop_capturing``, ``scan_broken_link``, ``scan_flop_unchained``, ``deq_latency_late``, ``four_state_unknown_flag``, ``macro_enable_stuck``, ``power_gates_open``, ``bist_plant_wrong_bank``, ``power_table_without_breakdown``, ``trunk_gate_bypassed``, ``truncated_spef``, ``sram_left_out``, ``wide_channel``, ``antenna_long_wire`` and ``pin_without_antenna``.

Hand-off
--------

``make -j 4 handoff`` on this build, after ``make signoff``, at the same commit: 145 s, status 0. It wrote every view of *Greta-PB integration notes*, Hand-off views, into ``build/handoff/greta_bank/`` and ``build/handoff/greta_pb/`` with ``SHA256SUMS`` (37 files). Its fault cases ``missing_spef``, ``empty_liberty``, ``bank_spef_without_nets``, ``foreign_netlist`` and ``rail_lost`` were each detected.

- Merged SPEF: at each corner, 40,254 nets of the top and 22,936 of the bank for each of ``u_bank0`` to ``u_bank3``, with 1,260 nets joined at 1,260 bank pins; about 255 MB a corner.
- Clock skew (``greta_pb_clock_skew.txt``), with the 0.5 ns of pin skew included:

  ::

     from     to       corner check     slack (with 0.5 ns of pin skew)
     clk      axi_clk  slow  setup     3.202 ns    46 endpoints
     clk      axi_clk  slow  hold      0.959 ns    46 endpoints
     clk      axi_clk  fast  setup     3.749 ns    46 endpoints
     clk      axi_clk  fast  hold      0.067 ns    46 endpoints
     axi_clk  clk      slow  setup     1.635 ns   285 endpoints
     axi_clk  clk      slow  hold      1.169 ns   285 endpoints
     axi_clk  clk      fast  setup     6.307 ns   285 endpoints
     axi_clk  clk      fast  hold      0.056 ns   285 endpoints
     axi_clk late at its pin by up to 0.567 ns, early by up to 0.556 ns

  Run 034 tolerated 0.599 ns late and 0.595 ns early; the hold at fast that binds is 0.032 ns and 0.039 ns lower on the new layout.
- The top's Liberty views: the clock-tree path from ``clk`` runs from 2.24 to 5.71 ns at slow, 1.41 to 3.61 ns at typical and 0.93 to 2.49 ns at fast, and from ``axi_clk`` from 5.40 to 5.49, 3.36 to 3.42 and 2.28 to 2.32 ns (run 034: 2.48 to 6.01 and 5.53 to 5.63 ns at slow). ``out_valid`` at slow: 5.78 to 7.16 ns over the model's output loads (run 034: 6.09 to 7.49 ns).

The pictures ``greta_pb-final.png`` and ``greta_bank-final.png`` are this run's final images (the bank's is byte for byte run 034's); ``greta_pb-ir-vdd.png`` and ``greta_pb-ir-vss.png`` are this run's maps of the top's cell rails, scaled down.

Outside the run
---------------

The 80 seeds of run random that bound the refill wait ran in a scratch build of the same RTL and bench (*Greta-PB verification status*), and the protocol models ran at this commit beside the run (*Greta-PB protocol models*, Runs). Neither is part of ``make signoff``.
