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

The worst clock-pin slew at typical is 51.7 ps (``u_qstate/g_queue[23].count_q[0]``, 3,478 clock pins), against 370.9 ps in run 015.
