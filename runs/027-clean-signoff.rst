Clean make signoff at c6fde0d
=============================

``make signoff`` in a fresh clone of commit ``c6fde0d`` (flow of ``55cde4d``), with an empty ``build/``, every stage at 4 threads as the scripts pin it, sign-off at ``-j 4`` and ``--record``, and the own checks one after another beside the top's sign-off, as the Makefile runs them. Two other runs shared the machine from the top's routing on (runs 028 and 029), so the wall-clock times of the top's later stages are longer than on an idle machine.

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock, frozen, rebuilt, levels, faults, record. Setup slack +0.80595 ns, hold slack +0.030135 ns, the same figures as runs 023 and 025.
- ``greta_pb``: **SIGNOFF PASS**, 29 checks passed; not applicable: lock, frozen, rebuilt, faults, record. Setup slack +0.022021 ns, hold slack +0.050483 ns, 32,215 timed endpoints, cell area 633,500 um2, 113.31 mW. These are run 026's figures to the last digit, and the top's GDS has run 026's size to the byte (85,871,682): the restart of run 026 and this clean run built the same top.
- ``make signoff`` as a whole: fails, on one own check, the strict antenna deck at the top (below).

This is the first clean run that passes sign-off at both levels. The own checks fail it on one item, which commit ``1c65521`` addresses (run 028, and the clean run 029).

Stages
------

.. list-table:: Wall clock per stage (s), 4 threads
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Synthesis
     - 17.1
     - 37.1
   * - Floorplan
     - 3.0
     - 2.4
   * - Placement
     - 34.5
     - 114.0
   * - Scan stitching
     - 6.1
     - 10.2
   * - Clock tree
     - 31.7
     - 150.7
   * - Global route
     - 47.6
     - 179.8
   * - Detailed route
     - 961.7
     - 4,275.7
   * - ECO, first round
     - 690.5
     - 1,299.0
   * - ECO, second round
     - 20.3
     - 42.2
   * - Final
     - 24.9
     - 69.8
   * - Abstract (LEF and three Liberty views)
     - 5 to 8 each
     - 
   * - Sign-off (last check's end)
     - about 1,500
     - 2,448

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
     - +0.189
     - +0.051 / +0.019
   * - Detailed route, extracted
     - +0.807
     - +0.072 / -0.035
     - -0.107
     - -0.516 / -0.257
   * - ECO, first round
     - +0.807
     - +0.140 / +0.030
     - +0.022
     - +0.212 / +0.050
   * - Final
     - +0.806
     - +0.140 / +0.030
     - +0.022
     - +0.212 / +0.050

Own checks
----------

On the final views of this run, one after another:

- Scan shift: bank, 4 chains of 772 to 773 flops, 3,089 of 3,089 scan flops shifted; top, 20 chains of 772 to 804 flops, 15,570 of 15,570.
- Four-state simulation at both levels: no control output unknown in 200 cycles after reset.
- Dequeue latency 7 cycles (limit 9). Macro enables: each of the 12 data macros enabled in exactly its 9,944 access cycles.
- Memory test with planted faults: the bank's 3 SRAMs and 2 planted stuck bits, the top's 14 SRAMs and 4 planted stuck bits, each reported as expected.
- Standard-cell power: idle 12.2% and 25% load 38.4% of full load (91.84 mW, typical). Breakdown and table pass (top logic 21.57 mW, SRAMs 78.12 mW as an estimate from their Liberty).
- Flat timing: passes, setup +0.022 ns at slow in ``func`` and ``bist``, hold +0.140 ns at slow and +0.030 ns at fast; through the bank pins +1.210 ns setup and +0.083 ns hold at fast.
- IR drop at 1.25 times full load: bank 0.173% (VDD) and 0.123% (VSS); top with the bank's own drop added 0.684% and 0.584%, limit 2%.
- Floorplan and scan targets at both levels: pass.
- Strict antenna deck: the bank passes (2 gates over 200, worst 208.2, none over 220). The top fails: 2 gates over 220, worst 259.3 on Metal2 at (332.235, 4412.580), the gate on the queue table's ``B_ADDR[6]`` that runs 024 to 026 show; 208.8 on Metal3 is under the 220 allowed. It went into ``signoff/pending``, and ``make signoff`` ended with status 2 after 13,159 s.
- Every gate-level and layout fault case was detected (11 cases in this run's log, among them ``scan_flop_unchained``, ``bist_plant_wrong_bank`` and ``trunk_gate_bypassed``).

``runs/signoff.csv`` was written by this run's ``--record`` and is replaced by run 029's.
