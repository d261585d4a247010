Release run: clean make signoff at 1c65521
==========================================

``make signoff`` in a fresh clone of commit ``1c65521``, with an empty ``build/``, every stage at 4 threads as the scripts pin it, sign-off at ``-j 4`` with ``--record``, and the own checks one after another beside the top's sign-off, as the Makefile runs them. The commit differs from run 027's only in the global-route stage, which puts an antenna diode beside each input pin of the top's SRAMs (run 028). Runs 027 and 028 shared the machine until the top's first ECO round, so the top's routing took longer than on an idle machine. Once each level's recorded sign-off had ended, ``signoff run --release -j 4`` ran on the same build with its own output folder; then ``make handoff``.

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock, frozen, rebuilt, levels, faults, record. Setup slack +0.80595 ns, hold slack +0.030135 ns, the figures of runs 023, 025 and 027.
- ``greta_bank`` with ``--release``: **SIGNOFF PASS**, 29 checks passed (record 20 of 20); not applicable: lock, frozen, rebuilt, levels, faults. 791 s.
- ``greta_pb``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, faults, record. Setup slack +0.12706 ns, hold slack +0.054163 ns, 32,216 timed endpoints, 11 exceptions over 4,974 endpoints, cell area 640,370 um2, wire 2,995,100 um, 113.39 mW. Run 028's figures to the last digit.
- ``greta_pb`` with ``--release``: **SIGNOFF PASS**, 30 checks passed (record 21 of 21); not applicable: lock, frozen, rebuilt, faults. 1,389 s.
- Own checks: every one passes, and every fault case is detected (below); ``signoff/pending`` is empty after them.
- ``make signoff`` as a whole: passes, status 0, after 13,193 s (3 h 40 min).

Stages
------

.. list-table:: Wall clock per stage (s), 4 threads
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Synthesis
     - 16.0
     - 29.9
   * - Floorplan
     - 2.7
     - 2.6
   * - Placement
     - 36.7
     - 118.7
   * - Scan stitching
     - 8.2
     - 11.0
   * - Clock tree
     - 36.0
     - 140.9
   * - Global route (the top with 616 SRAM pin diodes and 1,256 at the banks' pins)
     - 59.5
     - 169.6
   * - Detailed route
     - 884.1
     - 4,537.8
   * - ECO, first round
     - 594.4
     - 1,579.4
   * - ECO, second round (passed on unchanged at both levels)
     - 20.5
     - 47.6
   * - Final
     - 27.3
     - 75.5
   * - Abstract (LEF and three Liberty views, a session each)
     - 6 to 8 each
     - 
   * - Sign-off, recorded (last check's end)
     - 1,413
     - 2,020
   * - Sign-off with ``--release``
     - 791
     - 1,389
   * - ``make signoff`` in all
     - 13,193
     - 
   * - ``make handoff`` after it
     - 70.7 (the top's LEF and three Liberty views 13 to 16 each, six SDC files, the copy; its four fault cases detected)
     - 

.. list-table:: Flow's own timing after each stage (ns), ``scan_en`` free
   :header-rows: 1

   * - Stage
     - Bank setup slow
     - Bank hold slow / fast
     - Top setup slow
     - Top hold slow / fast
   * - Clock tree, after repair
     - +0.432
     - +0.104 / +0.031
     - +0.201
     - +0.220 / +0.050
   * - Global route, after repair
     - +0.382
     - +0.173 / +0.002
     - +0.109
     - -0.010 / +0.037
   * - Detailed route, extracted
     - +0.807
     - +0.072 / -0.035
     - -0.350
     - -0.513 / -0.256
   * - ECO, first round
     - +0.807
     - +0.140 / +0.030
     - +0.127
     - +0.239 / +0.054
   * - Final
     - +0.806
     - +0.140 / +0.030
     - +0.127
     - +0.237 / +0.053

Own checks
----------

On the final views of this run, one after another:

- Scan shift: bank, 4 chains of 772 to 773 flops, 3,089 of 3,089 scan flops shifted; top, 20 chains of 772 to 804 flops, 15,570 of 15,570.
- Four-state simulation at both levels: no control output unknown in 200 cycles after reset.
- Dequeue latency 7 cycles (limit 9). Macro enables: each of the 12 data macros enabled in exactly its 9,944 access cycles.
- Memory test with planted faults: the bank's 3 SRAMs and 2 planted stuck bits, the top's 14 SRAMs and 4 planted stuck bits, each reported as expected.
- Standard-cell power at typical, nominal RC, window 10,276 to 130,276 ns: idle 12.2% and 25% load 38.4% of full load (91.95 mW). The table gives the top's logic 21.68 mW and the SRAMs 78.12 mW at full load, the latter an estimate from their Liberty.
- Flat timing: passes, setup +0.127 ns at slow in ``func`` and ``bist``, hold +0.140 ns at slow and +0.030 ns at fast; through the bank pins +1.227 ns setup and +0.077 ns hold at fast.
- IR drop at 1.25 times full load: bank 0.173% (VDD) and 0.123% (VSS); top 0.513% and 0.463%, with the bank's own drop added 0.687% and 0.585%, limit 2%. The analysis draws 136.07 mW in all at full load (top 29.13 mW, each bank about 26.7 mW), less than the power table's 170.07 mW of standard cells and SRAMs; that difference was not traced. Static drop scales with current, so at the table's power the drops would be about 0.86% and 0.73%.
- Floorplan and scan targets at both levels: pass.
- Strict antenna deck: the bank passes (worst 208.2, none over 220). The top passes: 6 gates over 200 and none over the 220 allowed, two at 208.2 on Metal2 in the bank's layout, two at 201.4 on Metal5 and two at 200.5 on Metal3 in the top's own. The queue table's gate, 259.3 in run 027, is gone.
- Fault cases: 16 cases, each detected: ``scan_trunk_flop_at_end``, ``scan_flop_capturing``, ``scan_broken_link``, ``scan_flop_unchained``, ``deq_latency_late``, ``four_state_unknown_flag``, ``macro_enable_stuck``, ``power_gates_open``, ``bist_plant_wrong_bank``, ``power_table_without_breakdown``, ``trunk_gate_bypassed``, ``truncated_spef``, ``foreign_activity``, ``wide_channel``, ``antenna_long_wire`` and ``pin_without_antenna``.

``runs/signoff.csv`` and ``signoff/pending`` come from this run.

Hand-off
--------

``make -j 4 handoff`` on this build, after ``make signoff``: status 0, 70.7 s. It wrote the top's abstract (LEF and the Liberty at slow, typical and fast, a session each), the constraints of both levels by mode, the IR maps and the power and IR table, and copied every view into ``build/handoff/greta_bank/`` and ``build/handoff/greta_pb/`` with ``SHA256SUMS``. Its fault cases ``missing_spef``, ``empty_liberty``, ``foreign_netlist`` and ``rail_lost`` were each detected. In the top's Liberty the clock-tree path from ``clk`` runs from 2.10 to 5.57 ns at slow, 1.32 to 3.50 ns at typical and 0.88 to 2.39 ns at fast, and from ``axi_clk`` from 5.26 to 5.35, 3.27 to 3.34 and 2.22 to 2.26 ns.


Correction
----------

The IR figures above are not at 1.25 times the block's full-load power: this run's analyses spread 136.07 mW where the power table gives 170.07 mW. The difference was traced afterwards on this run's views (``029-ir-power-trace``): the bank's input ports had no activity in the bank's own analysis, the top's analysis lacked the banks' pin loads, and OpenSTA's SRAM figure weighs clock edges by a product of duty cycles. Release 1.0.1 (run 030) spreads the table's power and gives the maps at the stated load. The hand-off table of this run, which gave OpenSTA's SRAM power (70.85 mW) beside the standard cells, is replaced by run 030's.
