Clean make signoff at a675117
=============================

``make signoff`` from a fresh clone of commit ``a675117`` with an empty ``build/``, every stage at 4 threads and each sign-off run with ``-j 4`` (``SIGNOFF_CORES``). It started at 06:24 and ended after 15,249 s (4 h 14 min) with exit status 2: the bank is signed off, and the top fails sign-off on one setup path and two own checks. This is the first clean run in which the own checks run beside the top's sign-off (``own-checks``, commit ``a675117``).

Verdicts
--------

- ``greta_bank``: **SIGNOFF PASS**, 28 checks passed; not applicable: lock (the clone had no locked limits beside it, so nothing was compared; the project's limit files are the copies that the lock check compares), frozen, rebuilt, levels, faults, record (figures written, not compared).
- ``greta_pb``: **SIGNOFF FAIL**, 28 checks passed; failed: slack; not applicable: lock, frozen, rebuilt, faults, record (19 figures written). The top's sign-off took 2,497 s with the own checks running beside it; DRC, LVS, clocks (port skew included), gate-level, mutants, IR, macros and levels passed. Slack failed on one endpoint in ``func`` and ``bist`` at slow: -0.43959 ns, ``scan_lockup_6/Q`` to ``bank_rst_q[3]$_DFF_PN1_/SCD`` (below). Its hold slack is +0.051263 ns, setup at every other endpoint is met, and sign-off's figures agree with the flow's final ones within 1 ps (-0.440 and +0.051 ns).

The bank's sign-off with the release bars (``signoff run signoff/greta_bank.toml --release -j 4``, on this run's build, with its own output folder) also gave **SIGNOFF PASS**, 29 checks passed, mutants and coverage included; not applicable: lock, frozen, rebuilt, levels, faults.

Bank
----

Every stage script of the bank is the same as in run 023, and so are its figures: setup +0.806 ns (sign-off +0.80595), hold +0.140 ns at slow and +0.030 ns at fast (sign-off +0.030135), 20,463 timed endpoints, die 1,957,900 um2, cell area 432,320 um2, 22.664 mW, 15,660 cells after synthesis. Its second ECO round found setup and hold met at both corners and passed the first round's database on unchanged (22 s).

.. list-table:: Bank stages (wall clock, 4 threads)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Slack after the stage (ns, slow setup / slow hold / fast hold)
   * - Synthesis, floorplan, placement, scan
     - 14.0, 1.9, 37.4, 8.4
     - 
   * - Clock tree, global route
     - 32.5, 52.9
     - 
   * - Detailed route, extracted
     - 940.7
     - +0.807 / +0.072 / -0.035
   * - ECO, first round
     - 552.0
     - +0.807 / +0.140 / +0.030
   * - ECO, second round (passed on)
     - 22.5
     - +0.806 / +0.140 / +0.030
   * - Final, abstract (LEF and three Liberty views, one session each)
     - 35.2, 33.1
     - +0.806 / +0.140 / +0.030

Top
---

.. list-table:: Top stages (wall clock, 4 threads), functional mode with ``scan_en`` free (the flow's constraints), flow's own timing
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup slow (ns), TNS
     - Hold slow / fast (ns)
   * - Synthesis, floorplan, placement, scan
     - 31.4, 3.7, 154.8, 9.6
     - 
     - 
   * - Clock tree, after repair
     - 147.7
     - -0.381, -6.46
     - +0.218 / +0.050
   * - Global route, after repair
     - 155.3
     - -0.566, -0.80
     - +0.052 / +0.051
   * - Detailed route, extracted
     - 3,939.6
     - -0.445, -0.99
     - -0.534 / -0.261
   * - ECO, first round (760 hold buffers, 21 cells resized)
     - 1,591.1
     - -0.442, -0.44
     - +0.223 / +0.049
   * - ECO, second round (2 buffers)
     - 1,280.1
     - -0.440, -0.44
     - +0.223 / +0.051
   * - Final
     - 77.8
     - -0.440, -0.44
     - +0.223 / +0.051

From the first ECO round on, one endpoint misses: the scan data input of ``bank_rst_q[3]``, from lockup latch ``scan_lockup_6``. The next endpoint is the same kind of path into ``bank_rst_q[2]`` (+0.029 ns), and the worst functional path is at +0.154 ns (``u_qstate/g_queue[18].count_q[8]``, the dequeue select). Sign-off reads the same miss in the ``func`` and ``bist`` modes: -0.43959 ns at slow, 1 of 7,912 endpoints, where the flow read -0.440 ns on the same database.

Cause. The stitching of ``a675117`` moved each bank's reset flop from a chain's start into the chain (4 moved, below), between two flops of the register tree. A chain that passes from one clock net to another gets a lockup latch on the launching flop's clock, and so the tree's flop ahead of each reset flop drives a latch that opens on the tree's falling edge (10.51 ns at slow after the tree stage), while the reset flop, on the trunk's leg to its bank, captures at 12.68 ns less 0.30 ns of uncertainty and 0.34 ns of setup time. The latch stood beside the launching flop, so its output ran to the reset flop in the west gutter through five wire buffers (1.9 ns with the latch, against 1.53 ns left). Sign-off times this SCD check in the ``func`` and ``bist`` modes although ``scan_en`` is held at 0 there and the Liberty gives the check the condition ``SCE``; the flow times it too, since its constraints leave ``scan_en`` free.

The latch is not needed there: the banks' clock arrives ahead of the tree by the bank's own insertion delay, so data from a tree flop comes after the reset flop's hold time (by about 3 ns at slow: 5.35 ns against 2.29 to 2.37 ns after routing). Commit ``55cde4d`` puts no latch ahead of a register on a bank's clock net (the latch behind it stays). On this run's placement its tree stage reads +0.201 ns setup and +0.220/+0.050 ns hold, with 265 lockup latches (269 here). Run 026 carries it through the top.

Scan
----

The stitching (commit ``a675117``) moved the 4 registers on the banks' clock net inside their chains; chain 16 now starts at ``bank_push_addr[3][0]`` instead of ``bank_rst_q[0]``. Sign-off's clocks check passes, 24 of 24 items, port skew included, where run 024 read 3.15 ns on ``bank_rst_q[0]`` against 0.5. Its row is gone from ``signoff/pending``. The stage's new trace fails a chain that starts or ends on such a register; on run 023's top placement, the fault case ``scan_trunk_flop_at_end`` (the first such register moved to the end of the last chain) made it fail with "chain 19 ends at bank_rst_q[1], on a block's clock net" (``make scan-faults-greta_pb``, also among the own checks of this run).

The banks' clock
----------------

Arrivals at the banks' ``clk`` pins at slow (ns), read in a separate session on each stage's database:

.. list-table::
   :header-rows: 1

   * - Source
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
     - registers' mean
   * - Tree, placement estimate
     - 3.302
     - 3.297
     - 3.292
     - 3.296
     - 5.491
   * - Global route estimate
     - 3.199
     - 3.109
     - 3.168
     - 2.979
     - 5.589
   * - Final, extracted
     - 2.367
     - 2.335
     - 2.291
     - 2.297
     - 5.351

As in run 024, the tree estimates the banks about 0.95 ns later than they arrive once routed, so the route leaves hold misses on ``out_data`` from the banks (-0.534 ns at slow here), which the first ECO round repairs with 760 hold buffers.

Own checks
----------

Run one after another beside the top's sign-off (``make own-checks``), for about 1 h 50 min.

- Passed: the top's scan fault case (``scan_trunk_flop_at_end`` detected); scan shift at both levels (3,089 of 3,089 and 15,570 of 15,570 scan flops through 4 and 20 chains); four-state simulation at both levels; dequeue latency 7 cycles (limit 9); macro enables (each of the 12 data macros in exactly its 9,944 access cycles); memory test at both levels, clean and with 2 and 4 planted stuck bits; standard-cell power, idle 12.1% and 25% load 38.4% of full load (91.83 mW at typical); the power breakdown (idle 11.142 mW) and table (top logic 21.55 mW, SRAMs 78.12 mW as an estimate); IR drop at both levels (the top with the bank's own drop added: VDD 0.64%, VSS 0.43%); the floorplan and scan targets at both levels; the bank's strict antenna deck (2 gates over their rule, worst 208.2 against 220).
- Every gate-level and layout fault case was detected: ``scan_flop_capturing``, ``scan_broken_link``, ``scan_flop_unchained``, ``deq_latency_late``, ``four_state_unknown_flag``, ``macro_enable_stuck``, ``power_gates_open``, ``bist_plant_wrong_bank``, ``power_table_without_breakdown``, ``trunk_gate_bypassed``, ``truncated_spef``, ``foreign_activity``, ``wide_channel``, ``antenna_long_wire``, ``pin_without_antenna``.
- Failed: flat timing (both netlists with their SPEF) misses on the same path as sign-off, -0.441 ns in ``func`` and ``bist`` at slow, and passes everywhere else (hold +0.140 ns at slow and +0.030 ns at fast; paths through the bank pins +1.371 ns setup and +0.087 ns hold at fast).
- Failed: the strict antenna deck on the top's GDS finds 2 gates over 220, worst 259.4 on Metal2 at (332.235, 4412.580), the same place as in run 024 (258.1). It is a gate inside ``u_qtab/u_macro`` on input ``B_ADDR[2]``. The top reaches that pin with a Metal2 stub of 1.06 um2 (0.98 um2 in run 024), where ``B_ADDR[7]`` has one of 1.05 um2 and is not flagged. The kit's macro on its own, run through the same deck, shows no antenna error at all. The cause is not found: the stub alone does not explain the ratio, and the net's whole Metal2-level connectivity in the top has not been extracted.
  Correction, from a later trace of run 026's GDS (a clip of the top around the queue table, its nets extracted up to Metal2 with KLayout): the flagged gate is on ``B_ADDR[6]``, not ``B_ADDR[2]``. Its Metal2-level piece holds 51.9 um2 of Metal2 over 0.20 um2 of gate: the macro's own Metal2 on the pin's path (14.4 um2 in its LEF) and a top-level Metal2 wire that runs 183 um straight down from the pin. The router's check counts only the top's part: ``check_antennas -net`` on run 026's final database gives that pin a Metal2 ratio of 186.43 against 200, so it passed.

Both failures are in ``signoff/pending`` with this run's figures.
