An antenna diode beside each SRAM input pin at the top
======================================================

Runs 024 to 026 failed the strict antenna deck at one gate inside the queue table's SRAM, ratio 258 to 259 against 220 on Metal2. A clip of run 026's top GDS around the queue table (0 to 800 um by 4,150 to 4,502 um), its nets extracted up to Metal2 with KLayout, shows the cause: the gate is on ``B_ADDR[6]`` (earlier records named ``B_ADDR[2]`` by mistake), and its Metal2-level piece holds 51.9 um2 of Metal2 over 0.20 um2 of gate. That is the macro's own Metal2 on the pin's path (14.4 um2 in its LEF) and a top-level Metal2 wire that runs 183 um straight down from the pin. ``check_antennas -net`` on run 026's final database gives that pin a Metal2 ratio of 186.43 against 200: the router's check counts only the top's metal, so neither the router nor sign-off saw it. The strict deck run on the clip alone gives the same 259.28 at the same gate.

Commit ``1c65521`` puts an ``sg13g2_antennanp`` diode beside each input pin of the top's two SRAMs before global routing (``macro_pin_diodes`` in the top's settings), as the stage already did for the banks' pins; the bank is unchanged, since its worst ratio in the strict deck is 208.2.

This run carries that commit through the top: a copy of run 026's clone and ``build/``, the two changed files applied, and ``make final-greta_pb`` at 4 threads with the bank's views and the top's tree stage marked as old (``make -o``), so that the top ran again from global routing. Then, side by side: the top's sign-off (``-j 4``, own output folder, no ``--record``), the strict antenna deck, scan shift and flat timing. This is a restart from the changed stage, not a clean ``make signoff``; two other runs shared the machine throughout (runs 027 and 029).

Top
---

.. list-table:: Top stages (wall clock, 4 threads), flow's own timing, ``scan_en`` free
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup slow (ns), TNS
     - Hold slow / fast (ns)
   * - Global route, after repair (616 SRAM pin diodes beside the banks' 1,256)
     - 186.5
     - +0.109, 0
     - -0.010 / +0.037
   * - Detailed route, extracted
     - 4,560.8
     - -0.350, -0.51
     - -0.513 / -0.256
   * - ECO, first round (7 buffers on 9 nets for slew, load and fanout; 25 cells sized up and pins swapped on 9 for setup; 980 hold buffers; 3 diodes)
     - 1,413.9
     - +0.127, 0
     - +0.239 / +0.054
   * - ECO, second round (setup and hold met at both corners: passed on unchanged)
     - 44.9
     - +0.127, 0
     - +0.237 / +0.053
   * - Final
     - 65.7
     - +0.127, 0
     - +0.237 / +0.053

After detailed routing the worst path was a ``sg13g2_nand4_1`` in the queue state driving 94 fF to a clock gate's enable (1.39 ns for that stage, -0.350 ns), with four more setup misses on clock-gate enables of the queue state; the first ECO round repaired all five (which of its moves mended that net was not traced). Against run 026 (same tree, no SRAM pin diodes) the routed top was 0.24 ns worse before the ECO and 0.105 ns better after it.

Sign-off
--------

``signoff run signoff/greta_pb.toml -j 4``, 2,379 s, ended **SIGNOFF FAIL**: 29 checks passed; failed: record; not applicable: lock, frozen, rebuilt, faults. Every check that judges the design passed: slack (60 of 60 items), antenna, clocks (24 of 24), electrical, DRC, LVS, gate-level (24 of 24), mutants, IR, macros and the rest. The record check failed because the run was not recorded: it compared with the ``runs/signoff.csv`` of run 026's clone (setup -0.58563 ns recorded, +0.12706 ns now; wire length, exceptions and excepted endpoints also out of tolerance). Sign-off's figures: setup slack +0.12706 ns, hold slack +0.054163 ns, 32,216 timed endpoints, cell area 640,370 um2, 113.39 mW; the flow's final figures agree within 1 ps.

Own checks
----------

Three own checks ran beside sign-off; the others were not run on this build.

- Strict antenna deck on the top's GDS: **passes**, 1,206 s. Six gates stand over 200 and none over the 220 allowed: 208.2 on Metal2 inside the bank (as in every run since 023), 201.4 on Metal5 and 200.5 on Metal3 at the top. The queue table's gate is no longer among them.
- Scan shift of the top: 20 chains of 772 to 804 flops pass the pattern, 15,570 of 15,570 scan flops shifted.
- Flat timing: passes, setup +0.127 ns at slow in ``func`` and ``bist``, hold +0.140 ns at slow and +0.030 ns at fast; through the bank pins +1.227 ns setup and +0.077 ns hold at fast.
