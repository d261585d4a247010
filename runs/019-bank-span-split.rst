Bank rebuilt with leaf nets split by span
=========================================

The bank was rebuilt from its placement to GDS and abstract at commit ``cca4a1c`` with the flow changes since run 014: leaf nets of the tree split by span (400 um, from the clock settings), scan cells found by their Liberty definition, the routed stages timed with each corner's RC and the platform's cell Liberty, and antenna areas in the abstract. The bank's RTL is unchanged since run 014. All sessions ran at 4 threads.

The tree stage split 14 leaf nets, for example::

    clknet_0_clk_regs: 32 sinks over 441 um, split in 4
    clknet_leaf_4_bank_clk: 3 sinks over 578 um, split in 3

Scan stitching put 3,089 of 3,089 scan flops on the four chains, with 24 lockup latches.

.. list-table:: Slack by stage (ns), functional mode, flow's own timing
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold slow / fast
     - Run time
   * - Clock tree, before repair
     - -1.403
     - -0.463 / -0.237
     - 
   * - Clock tree, after repair
     - -0.895
     - +0.031 / +0.032
     - 0.7 min
   * - Global route, after repair
     - +0.165
     - +0.044 / +0.031
     - 0.9 min
   * - Detailed route, extracted
     - -0.705
     - -0.136 / -0.094
     - 18 min
   * - ECO on the extracted database (66 cells)
     - +0.040
     - +0.145 / +0.029
     - 9.8 min

The route's only setup miss was the enable of the root clock gate from ``clk_en``: an ``sg13g2_nand4_1`` drove 0.127 pF of routed wire with 2.28 ns of slew. The ECO's electrical repair fixed it.

Sign-off (``build/signoff_s2/greta_bank``) passed every check of the design; the run failed only on its bookkeeping::

    FAIL  clocks       15 of 16 items passed
          fail pending/slew/*: nothing fails under the pending row greta_bank:clocks:slew/*: remove the row
    FAIL  record       16 of 17 items passed
          fail listed: 3 figures are not in runs/signoff.csv (--record writes them)

The pending row is removed. The run was made without ``--record``, which ``make signoff`` now passes.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run 014
     - This run
   * - Setup, slow (ns)
     - +0.039
     - +0.039
   * - Hold, fast (ns)
     - +0.018
     - +0.030
   * - Clock-pin slew, typical (ps, limit 150)
     - 152.1
     - 48.8
   * - Port skew, slow (ns, limit 0.5)
     - 
     - 0.291
   * - Power, workload (mW)
     - 22.91
     - 22.53
   * - Cell area (um2)
     - 428,721
     - 427,128
   * - Wire (m)
     - 1.81
     - 1.81

The worst clock-pin slew, read in one OpenSTA session for each corner on the final database and its SPEF of that corner: 70.2 ps at slow (``u_wb/g_entry[11].addr_q[2]``), 48.8 ps at typical and 38.2 ps at fast (both ``s1_word[139]``), on 3,113 clock pins.

Later the top's global routing settings moved into a per-level variable (commit ``4eec257``), which changed the bank's global-route stage script but not its settings, so make ran the bank's global route again. It wrote a database of exactly the same content (the route stage's hash of its input did not change), so make ran no later stage, and the figures above stand for the flow of ``4eec257``.

A second whole sign-off run on the same database, at commit ``4eec257`` with ``--record`` on 4 cores (``build/signoff/greta_bank``), passed every check::

    SIGNOFF PASS greta_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the bank's rows of ``runs/signoff.csv``. This run was made on the incremental build, not from a clean checkout.
