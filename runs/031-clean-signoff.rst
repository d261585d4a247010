Run 031: clean make signoff at bb6b67f, and run 032 at 90c8da3
================================================================

Run 031 is ``make signoff`` in a fresh clone of ``bb6b67f``, with an empty ``build/``: the top's RTL with the free-list pop given port B whenever the dequeue reads no link, the re-arm of ``INJ_DATA`` and the hold of the ingress by a nearly full mark queue, the 0.5 ns pin skew between ``clk`` and ``axi_clk`` in the constraints, and the top's routing and ECO stages on 8 threads. The bank's RTL, constraints and flow are release 1.0.1's. Both levels failed sign-off, each on one cause.

Bank: the refill assertion before reset
---------------------------------------

The bank's layout is run 030's (flow +0.806 ns setup, +0.030 ns hold at fast, the same sign-off figures to the last digit), and 27 checks passed. gatesim failed 0 of 18 items::

   fail synth/test=workload: fails from seed3: %Error: greta_freeq.sv:413: Assertion failed in greta_pb_tb.dut.u_freeq

The bank's gate-level bench is the top's RTL with the bank's netlist in place, run with several initial-value seeds. The new refill-wait assertion in ``greta_freeq`` was checked at every ``clk`` edge, also before the first reset, so it read the counter's random initial value at 6 ns. Commit ``90c8da3`` checks it out of reset, beside the other invariants. Run 032, a clean ``make signoff`` of ``90c8da3``, gave ``greta_bank: SIGNOFF PASS`` with 28 checks and was then stopped for the top's fix below.

Top: one net over its slew limit
---------------------------------

.. list-table:: The top's flow at slow (flow's own figures)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold, slow
     - Hold, fast
   * - Global route, after repair
     - +0.195
     - +0.060
     - +0.029
   * - Detailed route
     - -1.230
     - -0.343
     - -0.205
   * - First ECO round (515 hold buffers)
     - +0.182
     - +0.198
     - +0.044
   * - Final
     - +0.182
     - +0.198
     - +0.048

Sign-off passed slack (60 of 60), gatesim (24 of 24), bench, equivalence, DRC, LVS, IR and the rest, with setup +0.181835 ns, hold +0.047849 ns, 113.76 mW and a cell area of 640,661 um2, and failed electrical and levels (the latter because the bank had failed)::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_qstate/_33512_/C1 2.612 ns (at most 2.507), u_qstate/_33511_/Y 2.61 ns (at most 2.507)

``u_qstate/_33511_`` is a ``sg13g2_o21ai_1``, the only size of that cell in the kit, in the queue-count select. Its one load stands 55 um west and 227 um north of it, and the router took the net round the dense band: 172 fF at slow RC. The flow's final electrical report listed it, and the second ECO round passed its source on unchanged because setup and hold were met. The routed ECO's ``repair_design`` keeps each cell's footprint and cannot buffer a net with extracted parasitics. On a copy of this run's first ECO round it found the 4 slew and 3 capacitance violations and changed nothing.

Commit ``f708c51`` starts an ECO round also when a net misses its slew or capacitance limit, and gives such a net a ``sg13g2_buf_4`` halfway between its driver and its loads' centre, placed and routed with the round's other changes. Run on a scratch copy of this run's first ECO round as the second round, it found two nets (``u_qstate/_09245_`` and ``u_qstate/_16190_``), buffered both, and added 3 hold buffers for the 0.05 ns hold margin (459 s at 8 threads). After the final stage on that copy the flow read +0.235 ns setup and +0.048 ns hold at fast with an empty electrical report, and sign-off's electrical and slack checks alone passed, 28 of 28 and 60 of 60 items (setup +0.23522 ns, hold +0.049258 ns). That copy is not a clean run and no other check was run on it.

Stage times, the top at 8 threads for routing and ECO: synthesis 27.6 s, placement 110.9 s, clock tree 190.0 s, global route 425.0 s, detailed route 1,959.9 s (run 030: 4,026.4 s at 4 threads), first ECO round 735.3 s (1,227.6 s), second 44.3 s, final 61.8 s.
