Release run 1.0.1: clean make signoff at 5ccc48b
================================================

``make signoff`` in a fresh clone of commit ``5ccc48b``, with an empty ``build/``, every stage at 4 threads as the scripts pin it, sign-off at ``-j 4`` with ``--record``, and the own checks one after another beside the top's sign-off, as the Makefile runs them. The machine ran nothing else but short trace sessions during the bank's stages. The commit differs from release 1.0 (``1c65521``, run 029) in the power table, the IR-drop check, the hand-off figures and their documents, not in the RTL, the testbench, the constraints, the floorplan or the flow's stages. Once each level's recorded sign-off had ended, ``signoff run --release -j 4`` ran on the same build with its own output folder; then ``make -j 4 handoff``.

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock, frozen, rebuilt, levels, faults, record. Setup slack +0.80595 ns, hold slack +0.030135 ns, die area 1,957,900 um2, cell area 432,320 um2.
- ``greta_bank`` with ``--release``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, levels, faults. 591 s.
- ``greta_pb``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, faults, record. Setup slack +0.12706 ns, hold slack +0.054163 ns, 32,216 timed endpoints, 11 exceptions over 4,974 endpoints, cell area 640,370 um2, wire 2,995,100 um, 113.39 mW, die area 10,144,800 um2.
- ``greta_pb`` with ``--release``: **SIGNOFF PASS**, 30 checks passed; not applicable: lock, frozen, rebuilt, faults. 1,303 s.
- Every sign-off figure equals run 029's to the last digit, and ``runs/signoff.csv`` came out unchanged. The final DEF and netlist of the top are byte for byte run 029's; the top's die in the DEF is 2,250,000 x 4,508,800 database units (2,250.0 x 4,508.8 um).
- Own checks: every one passes, and every fault case is detected (below); ``signoff/pending`` is empty after them.
- ``make signoff`` as a whole: passes, status 0, after 11,790 s (3 h 17 min).

Stages
------

.. list-table:: Wall clock per stage (s), 4 threads
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Synthesis
     - 10.7
     - 21.0
   * - Floorplan
     - 1.7
     - 2.8
   * - Placement
     - 24.8
     - 98.7
   * - Scan stitching
     - 5.1
     - 7.8
   * - Clock tree
     - 23.5
     - 122.4
   * - Global route
     - 37.3
     - 147.6
   * - Detailed route
     - 768.6
     - 4,026.4
   * - ECO, first round (the top's 980 hold buffers)
     - 515.4
     - 1,227.6
   * - ECO, second round (passed on unchanged at both levels)
     - 16.4
     - 38.8
   * - Final
     - 22.6
     - 59.1
   * - Abstract (LEF and three Liberty views, a session each)
     - 5 to 7 each
     -
   * - Sign-off, recorded (last check's end)
     - 1,138
     - 1,850
   * - Sign-off with ``--release``
     - 591
     - 1,303
   * - ``make signoff`` in all
     - 11,790
     -
   * - ``make handoff`` after it
     - 61 (its four fault cases detected)
     -

The flow's own timing after each stage is run 029's to the picosecond: the top reads -0.350 ns setup and -0.513 ns hold at slow after detailed routing, and +0.127 ns setup, +0.237 ns hold at slow and +0.053 ns at fast after the final stage; the bank +0.806 ns setup, +0.140 ns and +0.030 ns hold.

Own checks
----------

On the final views of this run, one after another:

- Scan shift: bank, 4 chains of 772 to 773 flops, 3,089 of 3,089 scan flops shifted; top, 20 chains of 772 to 804 flops, 15,570 of 15,570.
- Four-state simulation at both levels: no control output unknown in 200 cycles after reset.
- Dequeue latency 7 cycles (limit 9). Macro enables: each of the 12 data macros enabled in exactly its 9,944 access cycles.
- Memory test with planted faults: the bank's 3 SRAMs and 2 planted stuck bits, the top's 14 SRAMs and 4 planted stuck bits, each reported as expected.
- Power at typical, nominal RC, window 10,276 to 130,276 ns: standard cells idle 12.2% and 25% load 38.4% of full load (91.95 mW). The table gives the top's logic 21.68 mW, the SRAMs 78.12 mW by their counted accesses (an estimate from their Liberty), and 170.07 mW in all at full load; each bank with its SRAMs 35.32 to 35.41 mW, the top's own cells and SRAMs 28.66 mW.
- Flat timing: passes.
- IR drop at 1.25 times full load. The bank's analysis (``u_bank0``, the copy that draws most) spread 44.30 mW against 1.25 times the table's 35.41 mW (44.26 mW), the top's 213.00 mW against 1.25 times 170.07 mW (212.59 mW), both within the 1% that the check allows. Drops: bank 0.188% (VDD) and 0.122% (VSS); top 0.539% and 0.482%, with the bank's own drop added 0.728% and 0.605%, limit 2%. Supply current 177.2 mA per rail, 29.5 mA per tap on average.
- Floorplan and scan targets at both levels: pass.
- Strict antenna deck: the bank passes (2 gates over 200, worst 208.2); the top passes (6 gates over 200, worst 208.2, none over the 220 allowed).
- Fault cases: 16 cases, each detected: ``scan_trunk_flop_at_end``, ``scan_flop_capturing``, ``scan_broken_link``, ``scan_flop_unchained``, ``deq_latency_late``, ``four_state_unknown_flag``, ``macro_enable_stuck``, ``power_gates_open``, ``bist_plant_wrong_bank``, ``power_table_without_breakdown``, ``trunk_gate_bypassed``, ``truncated_spef``, ``sram_left_out``, ``wide_channel``, ``antenna_long_wire`` and ``pin_without_antenna``. ``sram_left_out`` is the new IR check's bad input: the listing without every bank's ``u_mem2``, on which the bank's analysis spread 41.40 mW and failed.

``runs/signoff.csv`` and ``signoff/pending`` come from this run; both equal run 029's.

Hand-off
--------

``make -j 4 handoff`` on this build, after ``make signoff``, at the same commit: status 0, 61 s. It wrote the top's abstract (LEF and the Liberty at slow, typical and fast, a session each), the constraints of both levels by mode, the IR maps and the power and IR table (``030-power-ir``), and copied every view into ``build/handoff/greta_bank/`` and ``build/handoff/greta_pb/`` with ``SHA256SUMS``. Its fault cases ``missing_spef``, ``empty_liberty``, ``foreign_netlist`` and ``rail_lost`` were each detected. The top's Liberty views hold run 029's arcs; the fast view lists two arcs in another order. In them the clock-tree path from ``clk`` runs from 2.10 to 5.57 ns at slow, 1.32 to 3.50 ns at typical and 0.88 to 2.39 ns at fast, and from ``axi_clk`` from 5.26 to 5.35, 3.27 to 3.34 and 2.22 to 2.26 ns.

The hand-off's make dependencies were corrected after this run (commit ``2d9dc15``: the IR summaries now follow the power table); on this build every input was already up to date, so the correction changes nothing here.

The pictures ``greta_pb-final.png`` and ``greta_bank-final.png`` are this run's final images, the same as run 029's; ``greta_pb-ir-vdd.png`` and ``greta_pb-ir-vss.png`` are this run's maps of the top's cell rails, scaled down.
