Run 033: clean make signoff at f708c51, and the top's sign-off at 4cb24c7
==========================================================================

``make signoff`` in a fresh clone of commit ``f708c51``, with an empty ``build/``, the top's routing and ECO stages at 8 threads and every other stage at 4 as the scripts pin them, sign-off at ``-j 4`` with ``--record``, and the own checks one after another beside the top's sign-off, as the Makefile runs them. The bank's release sign-off ran once its recorded sign-off had ended, the top's as soon as its final views were written, each with its own output folder. The machine also ran the end of run 031's own checks and the start of run 032 during the bank's stages.

The commit differs from release 1.0.1 (``5ccc48b``, run 030) in the top's RTL (the three faults of ``doc/verification.rst``, Tests of the free-list refill, a second injection write and returns into a full buffer), the bench, the 0.5 ns pin skew between the clocks in the top's constraints, the routed ECO's buffering of nets over their slew or capacitance limit, the thread count of the top's routing and ECO stages, and the hand-off's merged SPEF and clock-skew report. Runs 031 and 032 at the commits before it failed and were stopped (``031-clean-signoff``).

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock, frozen, rebuilt, levels, faults, record. Setup +0.805952 ns, hold +0.030135 ns, die area 1,957,896 um2, cell area 432,317 um2, 22.65 mW (22.66 mW in run 030, from the bench's new activity). The layout is run 030's.
- ``greta_bank`` with ``--release``: **SIGNOFF PASS**, 29 checks passed, 724 s.
- ``greta_pb``: sign-off's design check failed, 13 of 14 items::

     fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/top/greta_freeq.sv:395 `ifndef SYNTHESIS

  The refill counter had its own ``ifndef SYNTHESIS`` block since its assertion moved into the invariants block (``90c8da3``); in run 031 the two sat in one block and the check passed. Of the other checks, these ended and passed before the top's recorded and release sign-offs were stopped: size, structure, grid, placement, crossings, equivalence, antenna, parasitics, electrical (28 of 28), slack (60 of 60), corners, bench (16 of 16), routing, coverage, LVS (12 of 12), macros and power. Neither sign-off could pass with design failed, so both were stopped to free the machine.
- Commit ``4cb24c7`` puts the counter and its assertion back in one block. Synthesis of its RTL gives a netlist byte for byte run 033's (sha256 ``14eeb0f3...``), so the flow's stages after synthesis, whose hashes follow the content of their inputs, would not run again. Sign-off of the top at ``4cb24c7`` ran on this run's final views, from a checkout of that commit whose ``build/`` links to this run's level folders and bank sign-off. This is not a clean run. With ``--release`` it gave SIGNOFF FAIL with 28 checks passed, design (14 of 14), electrical (28 of 28), slack (60 of 60), gatesim, DRC, LVS and mutants among them, and two failed::

     fail greta_bank: build/signoff/greta_bank/report.json says PASS, but changed since: rtl/top/greta_freeq.sv
     fail excepted_endpoints: 4984, recorded as 4974 (within 0.02)

  The bank's design bench runs the top's RTL, so its sign-off must be made again at the new commit. The exceptions cover ten more endpoints than ``runs/signoff.csv`` holds from release 1.0.1, the asynchronous-reset bounds of the new flops, and the file takes the new figure from a recorded sign-off. The recorded sign-off there gave SIGNOFF FAIL with 28 checks passed and levels alone failed, for the same reason: setup +0.223718 ns, hold +0.047757 ns, cell area 640,739 um2, 113.76 mW.

``runs/signoff.csv`` carries this run's bank figures; the top's rows are release 1.0.1's.


Stages
------

.. list-table:: Wall clock per stage (s)
   :header-rows: 1

   * - Stage
     - Bank (4 threads)
     - Top (routing and ECO at 8 threads)
   * - Synthesis
     - 13.0
     - 30.5
   * - Floorplan
     - 2.0
     - 3.3
   * - Placement
     - 31.2
     - 124.4
   * - Scan stitching
     - 6.6
     - 10.8
   * - Clock tree
     - 24.0
     - 310.2
   * - Global route
     - 40.9
     - 324.2
   * - Detailed route
     - 850.4
     - 2,034.7
   * - ECO, first round (the top's 515 hold buffers and 5 buffered nets)
     - 541.3
     - 751.7
   * - ECO, second round (passed on unchanged at both levels)
     - 24.1
     - 44.7
   * - Final
     - 29.5
     - 61.6
   * - Abstract (LEF and three Liberty views, a session each)
     - 6 to 8 each
     -
   * - Sign-off, recorded
     - 1,287
     - stopped after design failed
   * - Sign-off with ``--release``
     - 724
     - stopped after design failed
   * - ``make signoff`` in all
     - stopped with the session, own checks still running
     -
   * - ``make handoff`` after it
     - not run on this build
     -

The clock tree and global route of the top took longer than in run 031 (190 and 425 s there, 310 and 324 s here) because run 031's own checks and run 032 shared the machine; every result is run 031's to the picosecond up to the detailed route. The flow's own timing of the top at slow, and hold at fast:

.. list-table::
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
   * - First ECO round
     - +0.224
     - +0.198
     - +0.043
   * - Final
     - +0.224
     - +0.198
     - +0.048

The first ECO round found five nets over their slew or capacitance limit on the route's extraction and buffered each (``u_qstate/_10818_``, ``u_qstate/_09245_``, ``u_qstate/_16190_``, ``net18953`` and ``u_deq/net19352``), and the second round found none. The flow's final electrical report lists one fanout of 9 against 8 at one of the new buffers, ``u_qstate/eco_6_1_eco_122639``, whose net also carries an antenna diode; sign-off's electrical check, which leaves antenna diodes aside, passed. The bank's flow figures are run 030's: +0.806 ns setup, +0.140 ns hold at slow, +0.030 ns at fast.


Own checks
----------

On the final views of this run, one after another, these had ended and passed when the record was written:

- Scan shift: bank, 4 chains of 772 to 773 flops, 3,089 of 3,089 scan flops shifted; top, 20 chains of 772 to 804 flops, 15,570 of 15,570.
- Four-state simulation at both levels: no control output unknown in 200 cycles after reset.
- Dequeue latency 7 cycles (limit 9). Macro enables: each of the 12 data macros enabled in exactly its 9,944 access cycles.
- Memory test with planted faults: the bank's 3 SRAMs and 2 planted stuck bits, the top's 14 SRAMs and 4 planted stuck bits, each reported as expected.
- Fault case ``scan_trunk_flop_at_end``: detected.

The power, flat timing, IR, floorplan and antenna checks and the other fault cases had not ended.

Hand-off
--------

``make handoff`` was not run on this build, because the top is not signed off in it. Its new parts ran on scratch copies: the clock-skew report's script on run 031's final database (0.599 ns with ``axi_clk`` late, 0.595 ns early, 46 and 285 endpoints), and the merge of the slow SPEF of run 031's two levels (40,187 top nets, 22,936 bank nets for each of four instances, 1,260 nets joined at bank pins, 255 MB), which stops with ``holds no net`` when the bank's SPEF lost its nets. The hand-off fault case ``bank_spef_without_nets`` has not run.
