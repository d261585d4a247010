Top with the trunk gate: detours in the band
============================================

The top was rebuilt from synthesis at commit ``49259de`` on the bank of run 019: the trunk gate and ingress sleep in the RTL, 94 clock gates from synthesis with their test enables joined to ``scan_en`` (264 gates in all), leaf nets split by span, scan by Liberty and the corners' RC in the routed stages. All sessions ran at 4 threads.

Synthesis gave 29,050 cells (3,247 of them buffers), against 31,090 in run 015. Scan stitching put 3,213 of 3,213 scan flops on the 16 chains of the top, with 262 lockup latches. The tree stage built the trunk behind ``u_trunk_gate``, put the register tree 0.008 ns before the banks' flops with 29 delay buffers at its root, and ``axi_clk`` 0.017 ns behind ``clk`` with 42.

.. list-table:: Slack by stage (ns), functional mode, flow's own timing
   :header-rows: 1

   * - Stage
     - Setup, slow
     - TNS, slow
     - Hold slow / fast
   * - Clock tree, after repair
     - +0.004
     - 0
     - +0.030 / +0.032
   * - Global route, before repair
     - -4.974
     - -158.0
     - -0.624 / -0.220
   * - Global route, after repair (26.7 min)
     - -1.135
     - -23.1
     - -0.081 / -0.224
   * - Detailed route, extracted (61.8 min)
     - -4.696
     - -794.6
     - -0.470 / -0.214
   * - ECO, setup repair only (stopped)
     - -3.033
     - 
     - 

The worst paths ran from the auditor's queue view through the queue state's head select into clock-gate enables, for example::

    u_audit/view[32]/Q -> u_qstate/_24223_ (sg13g2_nand4_1)  0.457 pF  8.08 ns slew
    slack -4.696 at u_audit/_8764_/GATE

The two cells of that net stand 115 um and 227 um apart, and its routed wire is 2,074 um long. Of 39,157 routed signal nets, 72 are longer than 300 um and more than three times their bounding box, with 104 mm of extra wire. All of them start in the band between the queue table and the next-pointer memory (x from 1,000 to 1,750 um, y from 3,750 to 4,250 um), 38 of them in ``u_qstate``. Global routing had no overflow, so these are detours that the global router chose around gcells that it saw as full: with the adjustments of 0.65 on Metal2 and 0.5 on Metal3, which suit the bank, the dense band had too little capacity left.

Global routing was repeated on copies of the tree database with the adjustments only changed (estimate before repair, slow corner):

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / above
     - Setup (ns)
     - TNS (ns)
     - Wire (m)
   * - 0.65 / 0.5 / 0.15
     - -4.974
     - -158.0
     - 4.28
   * - 0.4 / 0.35 / 0.15
     - -0.498
     - -65.0
     - 3.98
   * - 0.25 / 0.25 / 0.1
     - -0.552
     - -64.6
     - 3.96

The top now uses 0.4, 0.35 and 0.15 (commit ``4eec257``), the bank keeps its own. The ECO on this route was stopped after its setup repair ended at -3.033 ns, because its incremental routing keeps the detours. Its hold repair, the final stage and sign-off were not run on it.
