Release run 1.0.2: clean make signoff at 310f275
================================================

``make signoff`` in a fresh clone of commit ``310f275``, with an empty ``build/``, the top's routing and ECO stages at 8 threads and every other stage at 4 as the scripts pin them, sign-off at ``-j 4`` with ``--record``, and the own checks one after another beside the top's sign-off, as the Makefile runs them. The bank's release sign-off (``signoff run --release -j 4``, its own output folder) ran once the bank's recorded sign-off had ended. The top's ran first as soon as its final views were written, beside its recorded sign-off, and failed on the record alone, because the recorded sign-off had not yet written its figures into ``runs/signoff.csv``; it ran again on the same build once they were there. Then ``make -j 4 handoff``. While the bank's stages ran, the machine also ran ``make -j 2 handoff`` in run 033's folder (below).

The commit differs from release 1.0.1 (``5ccc48b``, run 030) in the top's RTL (the three faults of ``doc/verification.rst``, Tests of the free-list refill, a second injection write and returns into a full buffer), the bench, the 0.5 ns pin skew between the clocks in the top's constraints, the routed ECO's buffering of nets over their slew or capacitance limit, the thread count of the top's routing and ECO stages, and the hand-off's merged SPEF and clock-skew report. Its RTL is that of ``4cb24c7``; the commits after it change run records and documents only. Runs 031 to 033 at earlier commits failed or were stopped (``031-clean-signoff``, ``033-clean-signoff``).

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock, frozen, rebuilt, levels, faults, record. Setup slack +0.805952 ns, hold slack +0.030135 ns, die area 1,957,896 um2, cell area 432,317 um2, 22.65 mW. The layout, the flow's figures and the sign-off figures are run 033's.
- ``greta_bank`` with ``--release``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, levels, faults. 663 s.
- ``greta_pb``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, faults, record. Setup slack +0.223718 ns, hold slack +0.047757 ns, 32,206 timed endpoints, 11 exceptions over 4,984 endpoints, cell area 640,739 um2, wire 3,010,578 um, 113.76 mW, die area 10,144,800 um2. Electrical 28 of 28, slack 60 of 60, clocks 24 of 24, LVS 12 of 12, gatesim 24 of 24. The figures equal those of the top's sign-off at ``4cb24c7`` on run 033's views.
- ``greta_pb`` with ``--release``: the first run, beside the recorded sign-off, gave SIGNOFF FAIL with 29 checks passed and record failed (``excepted_endpoints: 4984, recorded as 4974``, release 1.0.1's figure). Once the recorded sign-off had written this run's figures, the second run on the same build gave **SIGNOFF PASS**, 30 checks passed; not applicable: lock, frozen, rebuilt, faults. 1,308 s.
- Mutants: the top's bench catches 27 of 30 over all modules and 19 of 20 in control logic, the bank's 29 of 30 and 16 of 20; the survivors are those listed in ``doc/verification.rst``, Survivors. Coverage: top 98.2% of lines and 96.0% of branches, bank 100% and 96.1%.
- Own checks: every one passes, and every fault case is detected (below); ``signoff/pending`` is empty after them.
- ``make signoff`` as a whole: ended with no failed target, 10,404 s (2 h 53 min) from the first line of its log to the last.

``runs/signoff.csv`` comes from this run: the bank's rows are run 033's, the top's take this run's figures.

Stages
------

.. list-table:: Wall clock per stage (s)
   :header-rows: 1

   * - Stage
     - Bank (4 threads)
     - Top (routing and ECO at 8 threads)
   * - Synthesis
     - 12.7
     - 29.6
   * - Floorplan
     - 2.3
     - 3.0
   * - Placement
     - 28.8
     - 115.0
   * - Scan stitching
     - 6.3
     - 9.4
   * - Clock tree
     - 23.8
     - 213.8
   * - Global route
     - 43.5
     - 311.5
   * - Detailed route
     - 752.0
     - 1,923.4
   * - ECO, first round (the bank's 66 hold buffers; the top's 515 hold buffers and 5 buffered nets)
     - 467.9
     - 707.7
   * - ECO, second round (passed on unchanged at both levels)
     - 18.0
     - 40.7
   * - Final
     - 25.2
     - 50.5
   * - Abstract (LEF and three Liberty views, a session each)
     - 5 to 7 each
     -
   * - Sign-off, recorded (last check's end)
     - 1,138
     - 2,064
   * - Sign-off with ``--release``
     - 663
     - 1,372 (failed on the record), then 1,308
   * - ``make signoff`` in all
     - 10,404
     -
   * - ``make handoff`` after it
     - 182 (its five fault cases detected)
     -

The flow's own timing, setup at slow and hold at slow and fast, equals run 033's after every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top setup
     - Top hold, slow
     - Top hold, fast
     - Bank setup
     - Bank hold, fast
   * - Global route, after repair
     - +0.195
     - +0.060
     - +0.029
     - +0.382
     - +0.002
   * - Detailed route
     - -1.230
     - -0.343
     - -0.205
     - +0.807
     - -0.035
   * - First ECO round
     - +0.224
     - +0.198
     - +0.043
     - +0.807
     - +0.030
   * - Final
     - +0.224
     - +0.198
     - +0.048
     - +0.806
     - +0.030

As in run 033, the first ECO round of the top buffered five nets over their slew or capacitance limit on the route's extraction, and the second round found none. The flow's final stage of the top reads its own SPEF with 72 warnings (STA-1648 and STA-1650): 56 on the cloned clock gate ``\clone_1_u_deq/_480_`` and its nets, 16 on the net ``clonenet_1_u_deq/_162_``; sign-off's parasitics check passes.

Own checks
----------

On the final views of this run, one after another:

- Scan shift: bank, 4 chains of 772 to 773 flops, 3,089 of 3,089 scan flops shifted; top, 20 chains of 772 to 804 flops, 15,570 of 15,570.
- Four-state simulation at both levels: no control output unknown in 200 cycles after reset.
- Dequeue latency 7 cycles (limit 9). Macro enables: each of the 12 data macros enabled in exactly its 9,944 access cycles.
- Memory test with planted faults: the bank's 3 SRAMs and 2 planted stuck bits, the top's 14 SRAMs and 4 planted stuck bits, each reported as expected.
- Power at typical, nominal RC, window 10,276 to 130,276 ns: standard cells idle 12.2% and 25% load 38.4% of full load (91.77 mW); the breakdown adds up to the power check within 0.0015% at idle. The table gives the top's logic 21.55 mW, the SRAMs 78.79 mW by their counted accesses (an estimate from their Liberty), and 170.57 mW in all at full load; each bank with its SRAMs 35.30 to 35.40 mW, the top's own cells and SRAMs 29.21 mW.
- Flat timing on both levels' netlists and the merged parasitics: passes, with setup +0.224 ns at slow and hold +0.030 ns at fast in ``func``, the bank's own paths +1.362 ns and +0.073 ns there.
- IR drop at 1.25 times full load. The bank's analysis (``u_bank0``, the copy that draws most) spread 44.20 mW against 1.25 times the table's 35.40 mW, the top's 213.00 mW against 1.25 times 170.57 mW (213.21 mW), both within the 1% that the check allows. Drops: bank 0.188% (VDD) and 0.122% (VSS); top 0.307% and 0.333%, with the bank's own drop added 0.495% and 0.454%, limit 2%. Supply current 177.7 mA per rail, 29.6 mA per tap on average. The top's own drop is the same as in runs 031 and 033 and lower than run 030's (0.539% and 0.482%) with the same grid, total power spread and scripts: run 030's committed map of VDD shows one hot spot in the top band, which this run's map does not have. Its instance was not traced; run 030's build no longer exists.
- Floorplan and scan targets at both levels: pass (bank utilization 54.4%, die 2,130.0 x 919.2 um; top die 2,250.0 x 4,508.8 um, aspect 2.00, 4 partitions, widest channel 30.0 um).
- Strict antenna deck: the bank passes (2 gates over 200, worst 208.2 on Metal2); the top passes with the same 2 gates of the bank's layout and none of its own over 200 (run 030: two at 201.4 on Metal5 and two at 200.5 on Metal3 in the top's own).
- Fault cases: 16 cases, each detected: ``scan_trunk_flop_at_end``, ``scan_flop_capturing``, ``scan_broken_link``, ``scan_flop_unchained``, ``deq_latency_late``, ``four_state_unknown_flag``, ``macro_enable_stuck``, ``power_gates_open``, ``bist_plant_wrong_bank``, ``power_table_without_breakdown``, ``trunk_gate_bypassed``, ``truncated_spef``, ``sram_left_out``, ``wide_channel``, ``antenna_long_wire`` and ``pin_without_antenna``.

Hand-off
--------

``make -j 4 handoff`` on this build, after ``make signoff``, at the same commit: 182 s, with no failed target. It wrote the top's abstract (LEF and the Liberty at slow, typical and fast, a session each), the constraints of both levels by mode, the IR maps and the power and IR table, the merged SPEF of each corner and the clock-skew report, and copied every view into ``build/handoff/greta_bank/`` and ``build/handoff/greta_pb/`` with ``SHA256SUMS`` (37 files). Its fault cases ``missing_spef``, ``empty_liberty``, ``bank_spef_without_nets``, ``foreign_netlist`` and ``rail_lost`` were each detected.

- Merged SPEF: at each corner, 40,192 nets of the top and 22,936 of the bank for each of ``u_bank0`` to ``u_bank3``, with 1,260 nets joined at 1,260 bank pins; about 255 MB a corner.
- Clock skew (``greta_pb_clock_skew.txt``), with the 0.5 ns of pin skew included:

  ::

     from     to       corner check     slack (with 0.5 ns of pin skew)
     clk      axi_clk  slow  setup     2.857 ns    46 endpoints
     clk      axi_clk  slow  hold      1.032 ns    46 endpoints
     clk      axi_clk  fast  setup     3.622 ns    46 endpoints
     clk      axi_clk  fast  hold      0.099 ns    46 endpoints
     axi_clk  clk      slow  setup     1.359 ns   285 endpoints
     axi_clk  clk      slow  hold      1.134 ns   285 endpoints
     axi_clk  clk      fast  setup     6.228 ns   285 endpoints
     axi_clk  clk      fast  hold      0.095 ns   285 endpoints
     axi_clk late at its pin by up to 0.599 ns, early by up to 0.595 ns

- The top's Liberty views: the clock-tree path from ``clk`` runs from 2.48 to 6.01 ns at slow, 1.55 to 3.82 ns at typical and 1.03 to 2.63 ns at fast, and from ``axi_clk`` from 5.53 to 5.63, 3.44 to 3.51 and 2.33 to 2.38 ns (run 030: 2.10 to 5.57 and 5.26 to 5.35 ns at slow). ``out_valid`` at slow: 6.09 to 7.49 ns over the model's output loads.

``make -j 2 handoff`` had also run in run 033's folder (``f708c51``, the same final DEF at both levels byte for byte) while this run's bank was routed: 257 s, every fault case detected, the same clock-skew report and merge counts.

The pictures ``greta_pb-final.png`` and ``greta_bank-final.png`` are this run's final images; ``greta_pb-ir-vdd.png`` and ``greta_pb-ir-vss.png`` are this run's maps of the top's cell rails, scaled down.
