Top routed with the band's own routing adjustments
==================================================

The top's stages after the tree were run again from the tree database of run 020, with global routing at 0.4 on Metal2, 0.35 on Metal3 and 0.15 above (commit ``4eec257``). The stage scripts are the committed ones, run one after the other at 4 threads outside make (``OUT_DIR`` in a scratch folder), because the change came while make was in the ECO stage. Their results were then copied into ``build/greta_pb``. The tree and the stages before it are those of run 020, which the change does not touch.

.. list-table:: Slack by stage (ns), functional mode, flow's own timing
   :header-rows: 1

   * - Stage
     - Setup, slow
     - TNS, slow
     - Hold slow / fast
     - Run time
   * - Global route, after repair (299 hold buffers)
     - -0.080
     - -0.08
     - +0.046 / -0.448
     - 9.1 min
   * - Detailed route, extracted
     - -1.038
     - -173.0
     - -0.546 / -0.217
     - 63 min
   * - ECO (456 cells, 452 of them hold buffers)
     - -0.586
     - -20.4
     - -0.019 / +0.031
     - 28.6 min
   * - Final
     - -0.586
     - -20.4
     - -0.016 / +0.031
     - 1.4 min

Detailed routing took 11 passes (19,975, 9,609, 8,530, 327, 18, 0 violations, then 291, 32, 36, 0, 0 with the antenna round). The routed wire is 2.97 m against 3.15 m in run 020, and no net is longer than 300 um and three times its bounding box (72 in run 020).

The worst setup path is still in the queue state: a queue's count, through the dequeue select, into the counts of the other queues. The global-route estimate put it 1 ns better than extraction did. After the ECO the path keeps weak cells on long wires, for example::

    u_qstate/_32798_ (sg13g2_nand3_1)    0.133 pF   1.80 ns slew   1.47 ns
    u_qstate/fanout20973 (sg13g2_buf_1)  0.149 pF   0.94 ns slew   0.83 ns

The ECO's electrical repair runs with ``-match_cell_footprint``, so it may not size a ``nand3_1`` up to a ``nand3_2``, and it buffers instead. Dropping that restriction in the ECO, and bringing the placement and global-route estimates closer to extraction, are the next steps. The launching and capturing registers also differ by 0.52 ns in clock arrival (6.561 against 6.037 ns at slow), of which 0.48 ns comes back as reconvergence pessimism.

The hold miss at slow (-0.016 ns) is on ``u_bank1`` to the ``out_data`` ports. The ECO repairs hold at both corners, but it judges its result before the re-route, and these paths passed there.

The worst clock-pin slew, read in one OpenSTA session for each corner on the final database and its SPEF of that corner, is 80.7 ps at slow (``u_trunk_gate``), 51.7 ps at typical and 39.8 ps at fast (both ``u_qstate/g_queue[23].count_q[0]``), on 3,478 clock pins, against 370.9 ps at typical in run 015.

The top's routing read the bank's abstract with its pins' antenna areas (run 019). The ECO's last ``check_antennas`` reports no violation on any net, the 1,260 nets that end on bank pins included, and sign-off's antenna check passes.

Sign-off
--------

A whole sign-off run on this database at commit ``4eec257`` with ``--record`` on 4 cores (``build/signoff/greta_pb``) ended::

    SIGNOFF FAIL greta_pb (not signed off): 27 passed; failed: crossings, electrical; open: slack

``levels`` now passes, since the bank's own run passes (run 019), and so do clocks (slew 51.7 ps at typical, port skew 0.308 ns at slow), LVS, DRC, antenna, IR (0.21%), bench, coverage, mutants and gatesim. ``slack`` is open on the two rows in ``signoff/pending``: setup -0.586 ns on 91 of 7,904 endpoints in ``func`` and ``bist``, and output hold -0.016 ns at slow on 3 of 623 endpoints (``u_bank1`` to ``out_data``). The two failed checks were written into ``signoff/pending`` while the run went on, after it had judged them::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst clone_1_u_deq/_458_/SCE 2.863 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_nptr/u_macro/B_DOUT[0] 69.77 fF (at most 64)
    fail reset/axi_rst_n: stage 1 of 2 (u_axi_rst_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_85, u_axi_rst_sync.released

A run of only those two checks afterwards (``--only crossings,electrical``, ``build/signoff_only_021``) found both open on their rows, so every miss of the top is now on the pending list.

The test enables of the synthesized clock gates hang on ``scan_en``, which the flow's constraints hold at 0, so no stage repairs that tree. The chain passes to another branch of the tree right after the AXI reset synchronizer's first stage, so a lockup latch hangs on it.

Own checks
----------

On the final views of this run and the bank of run 019:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, top
     - pass, 20 chains, 15,569 of 15,569 scan flops
   * - Four-state, top
     - pass
   * - Standard-cell power, typical, window 10.28 to 130.28 us
     - pass, idle 10.93 mW (11.9%), 25% load 35.22 mW (38.3%), full load 91.85 mW (run 015: 24.1% and 44.9%)
   * - Dequeue latency
     - pass, 7 cycles
   * - Macro enables
     - pass, each of the 12 data macros in exactly its 9,944 access cycles
   * - Memory test, top
     - pass, 14 SRAMs, 4 planted stuck bits each reported as expected
   * - Power table
     - pass, top logic 22.10 mW and SRAMs 78.12 mW (estimate) at full load
   * - Power breakdown
     - fail: the script traces each bank's clock through the bank trunk alone, and the trunk now starts at the trunk gate; the script has not been brought to it
   * - IR drop, both levels
     - pass
   * - Floorplan and scan targets, both levels
     - pass
   * - Strict antenna deck, top
     - pass, worst ratio 205.8 (220 allowed)
   * - Flat timing
     - fail, setup -0.703 ns at slow from ``bank_rst_q[3]`` into ``u_bank3/u_root_gate`` (6.5 ns of data path down the west gutter); hold passes (+0.097 ns slow, +0.030 ns fast)

The flat run shows a setup miss on the banks' reset that the top's sign-off, which reads the bank's timing model, does not: the model's arc from ``rst_n`` is 0.1 ns or more optimistic against the root gate's clock-gating check. The four ``bank_rst_q`` registers also drive the trunk enable beside the clock port, so placement pulls them north, and each bank's reset then crosses the whole block. The bad-input targets of the gate-level checks (``gatesim-faults``) were not run on this build.
