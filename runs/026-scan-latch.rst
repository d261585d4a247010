No lockup latch ahead of the banks' reset flops
===============================================

Run 025 failed the top's sign-off on one scan path: a lockup latch on the tree's falling edge ahead of bank reset flop ``bank_rst_q[3]``, whose clock comes from the trunk's leg ahead of the tree (-0.43959 ns at slow). Commit ``55cde4d`` puts no lockup latch ahead of a register on a bank's clock net. This run carries that commit through the top: in a fresh clone of ``55cde4d``, with run 025's ``build/`` copied in (the bank's stages and views, and the top's synthesis, floorplan and placement), ``make final-greta_pb`` at 4 threads with the bank's views marked as old (``make -o``), so that the top ran again from its scan stage and the bank was not rebuilt. The bank's scan stage is the only bank stage whose script changed, and its new condition never holds in the bank, which has no hardened block. The top's sign-off then ran with ``-j 8``, its own output folder and without ``--record``, and beside it three own checks: scan shift of the top, flat timing and the strict antenna deck. This is a restart from the changed stage, not a clean ``make signoff``.

Top
---

.. list-table:: Top stages (wall clock, 4 threads), flow's own timing, ``scan_en`` free
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup slow (ns), TNS
     - Hold slow / fast (ns)
   * - Scan (4 reset flops moved inside their chains, 265 lockup latches)
     - 9.8
     - 
     - 
   * - Clock tree, after repair
     - 170.3
     - +0.201, 0
     - +0.220 / +0.050
   * - Global route, after repair
     - 182.8
     - +0.189, 0
     - +0.051 / +0.019
   * - Detailed route, extracted
     - 5,033.3 (run 025's own checks shared the machine)
     - -0.107, -0.12
     - -0.516 / -0.257
   * - ECO, first round (823 hold buffers, 4 buffers and 7 cells resized for setup)
     - 1,580.8
     - +0.022, 0
     - +0.212 / +0.050
   * - ECO, second round (setup and hold met at both corners: passed on unchanged)
     - 56.5
     - +0.022, 0
     - +0.212 / +0.050

Sign-off
--------

``signoff run signoff/greta_pb.toml -j 8``, 2,075 s, ended **SIGNOFF FAIL**: 29 checks passed; failed: record; not applicable: lock, frozen, rebuilt, faults. Every check that judges the design passed: slack (60 of 60 items), clocks (port skew included), electrical, DRC, LVS, gate-level (24 of 24), mutants, IR, macros, levels and the rest. The record check failed because this run was not recorded: it compared the figures with the ``runs/signoff.csv`` of ``55cde4d``, which still held run 024's top (for example setup -0.58563 ns recorded against +0.022021 ns now), and five figures lay outside their tolerance. Sign-off's figures: setup slack +0.022021 ns, hold slack +0.050483 ns, 32,215 timed endpoints, cell area 633,500 um2, 113.31 mW. They agree with the flow's final figures within 1 ps (+0.022 and +0.050 ns). The worst setup path is the queue state's dequeue select, from ``u_qstate/g_queue[18].count_q[8]``.

Own checks
----------

Three own checks ran beside sign-off; the others were not run on this build.

- Scan shift of the top: 20 chains of 772 to 804 flops pass the pattern, 15,570 of 15,570 scan flops shifted.
- Flat timing (both netlists with their SPEF): passes, setup +0.022 ns at slow in ``func`` and ``bist``, hold +0.140 ns at slow and +0.030 ns at fast; through the bank pins +1.210 ns setup and +0.083 ns hold at fast.
- Strict antenna deck on the top's GDS: fails, 2 gates over 220, worst 259.3 at (332.235, 4412.580), the gate inside ``u_qtab/u_macro`` on ``B_ADDR[2]`` that runs 024 and 025 also show (258.1 and 259.4). The first try of this check in this run stopped because it was started from the Makefile, where the top's final GDS variable names the bank's GDS; run from ``scripts/layout_checks.mk``, as ``make signoff`` runs it, it gave the figure above.
  Correction, from a later trace of run 026's GDS (a clip of the top around the queue table, its nets extracted up to Metal2 with KLayout): the flagged gate is on ``B_ADDR[6]``, not ``B_ADDR[2]``. Its Metal2-level piece holds 51.9 um2 of Metal2 over 0.20 um2 of gate: the macro's own Metal2 on the pin's path (14.4 um2 in its LEF) and a top-level Metal2 wire that runs 183 um straight down from the pin. The router's check counts only the top's part: ``check_antennas -net`` on run 026's final database gives that pin a Metal2 ratio of 186.43 against 200, so it passed.
