# Greta-PB

Greta-PB is the shared cell buffer of a ten-port industrial Ethernet switch (eight 1 GbE ports, two 2.5 GbE uplinks), in IHP SG13G2 at 100 MHz. It holds 1,024 cells of 64 bytes in 40 output queues. Every cell is striped over four banks, and each bank stores its 128-bit slice as two interleaved SEC-DED codewords in three SRAMs, so single upsets and adjacent double upsets are corrected. The top keeps the queue lists in a parity-protected next-pointer memory, with head, tail and count in flops, and a background auditor cuts damaged lists and returns leaked cells. Configuration, error counters, interrupt and memory test are on AXI4-Lite.

The block is built at two levels: the bank partition `greta_bank`, hardened once and placed four times, and the top `greta_pb`, 2,250 x 4,508.8 um.

<img src="runs/greta_pb-final.png" width="160" alt="greta_pb routed (run 030): the top band with the queue table (north-west) and next-pointer memory (north-east) above four stacked banks">

The picture is the routed top of run 030.

## Status

**Release 1.0.1 (commit `5ccc48b`, run 030) is the last release signed off at both levels. Main carries the changes for release 1.0.2, which is not cut yet.**

Since release 1.0.1 the top's RTL mends three faults that broke the interface's rules on legal input: requests that read no link kept next-pointer port B from the free-list pop and starved the ingress (4 cells in 400 cycles), a second write to `INJ_DATA` while `ARM` was set kept the first write's fields, and the auditor's traffic-mark queue could overflow while returning leaked cells to a full buffer. The top bench has a test for each that fails on release 1.0.1 (`doc/verification.rst`). The functional constraints time every transfer between `clk` and `axi_clk` with 0.5 ns of pin skew either way. The hand-off adds the merged SPEF of each corner for `greta_pb_with_banks.v` and a report of the skew that the block tolerates between the clock pins. The routed ECO buffers nets that miss their slew or capacitance limit on the extraction.

The clean runs since then (`runs/031-clean-signoff.rst`, `runs/033-clean-signoff.rst`):

- Run 031 (`bb6b67f`): both levels failed sign-off, each on one cause. The bank's gate-level bench stopped on the new refill assertion, which read its counter before the first reset; the top missed the slew limit on one net in the queue-count select (2.612 ns against 2.507 ns). Every other check passed at both levels.
- Run 032 (`90c8da3`, the assertion checked out of reset): `greta_bank` SIGNOFF PASS with 28 checks; stopped during the top's routing for the slew fix.
- Run 033 (`f708c51`, the routed ECO buffers nets over their slew or capacitance limit): `greta_bank` SIGNOFF PASS (28 checks) and with `--release` (29). The top's sign-off failed sign-off's design check alone among the 20 checks that ended: the refill counter's `ifndef SYNTHESIS` block held no assertion, which counts as code that one tool reads and another does not. Its electrical (28 of 28) and slack (60 of 60) checks passed, with setup +0.224 ns and hold +0.048 ns at fast by the flow's final figures. Both runs of the top's sign-off were then stopped.
- Commit `4cb24c7` puts the counter and its assertion in one block. The synthesized netlist is byte for byte run 033's. Sign-off of the top at `4cb24c7` on run 033's final views, outside a clean run, passes every check of the release bars but two: the bank's sign-off predates the change to `greta_freeq.sv`, which its bench runs, and the exceptions now cover 4,984 endpoints against the 4,974 that `runs/signoff.csv` holds.

So no single clean `make signoff` has yet passed at both levels since release 1.0.1, and release 1.0.2 is not cut.

The table below gives release 1.0.1's figures (run 030) where a figure rests on the layout; the bench rows were measured again on main's RTL in run 031's sign-off and are unchanged.

Figures come from the runs that they name, each recorded under `runs/` with its commit. Run 030 is a clean `make signoff` of commit `5ccc48b`: a fresh clone, an empty `build/`, every stage at 4 threads. Bench figures are sign-off's bench check in run 030, on the RTL and bench of that commit.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, bank | 10 ns, slow corner, every mode | setup +0.80595 ns, hold +0.030135 ns (sign-off; the flow's final figures are equal) | run 030 |
| Core clock, top | 10 ns, slow corner, every mode | setup +0.12706 ns, hold +0.054163 ns (sign-off; the flow's final figures are equal within 1 ps) | run 030 |
| Flat timing, both levels' netlists and parasitics | setup and hold at least 0 | setup +0.127 ns at slow, hold +0.030 ns at fast | run 030 (`make flat-timing`) |
| Clock-pin slew at typical | 150 ps | passes in sign-off at both levels | run 030 |
| Port skew | 0.5 ns in `func` and `bist`, 1.2 ns in `shift` | passes in sign-off's clocks check, 24 of 24 items | run 030 |
| Sustained cell accesses | at least 99 M/s | 100.03 M/s | bench `saturate`, runs 030 and 031 |
| Full load, 65-byte frames on all ports | 76.5 M accesses/s | 76.53 M/s, no backlog | bench `workload`, runs 030 and 031 |
| Dequeue latency without contention | at most 9 cycles | 7 on the RTL and on the final netlists | bench `latency`, `make gatesim-latency`, run 030; 7 on main's RTL in run 031 |
| Full-load power | (reported) | 170.07 mW at typical: standard cells 91.95 mW, SRAMs 78.12 mW by their counted accesses (an estimate from their Liberty) | `make gatesim-power-table`, run 030 |
| Idle power, standard cells | at most 15% of full load | 12.2% (of 91.95 mW, typical) | `make gatesim-power`, run 030 |
| Power at 25% load | at most 45% of full load | 38.4% | `make gatesim-power`, run 030 |
| Data macro enables | one per access | each of the 12 data macros in exactly its 9,944 access cycles | `make gatesim-enables`, run 030 |
| Memory test | passes, and reports planted faults | clean at both levels; 2 planted stuck bits in the bank and 4 at the top each reported | `make gatesim-bist-greta_bank`, `make gatesim-bist-greta_pb`, run 030 |
| Static IR drop at 1.25 times full load | 2% per rail, shared by the levels | top with the bank's own drop added: 0.728% (VDD) and 0.605% (VSS); bank alone 0.188% and 0.122%; the analyses spread 213.00 mW at the top and 44.30 mW in the bank, against 1.25 times the power table's 170.07 and 35.41 mW | `make ir-map`, run 030 |
| Antennas, strict deck (ratio 220 allowed against 200) | no gate over 220 | none over 220; six over 200: 208.2 (bank, Metal2), 201.4 (top, Metal5), 200.5 (top, Metal3) | `make antenna-strict`, run 030 |
| Scan | every scan flop on a chain | bank 3,089 of 3,089 in 4 chains, top 15,570 of 15,570 in 20 chains, each shifted | `make gatesim-scan-greta_bank`, `make gatesim-scan-greta_pb`, run 030 |
| Bank die area | at most 2,000,000 um2 | 1,957,900 um2 | run 030 |
| Top die area | at most 10,350,000 um2 | 10,144,800 um2: the final DEF's die, 2,250.0 x 4,508.8 um, aspect 2.00 (sign-off's `die_area_um2`, which `runs/signoff.csv` rounds to 1.01448e+07) | run 030 |
| Bank utilization | 52% | 54.4% by the final floorplan check, with the tree, repair and hold buffers (sign-off's cell area 432,320 um2) | `make final-floorplan`, run 030 |
| Channels between partitions | at most 30 um | 30 um | run 030 |
| Cells, bank | 14,500 estimated, 29,000 at most | 15,660 after synthesis | run 030 |
| Cells, top's own logic | 16,000 estimated, 32,000 at most | 29,009 after synthesis | run 030 |

## What is closed and what is open

Closed:

- The specification, interface, review table (`doc/design_review.rst`, rows R1 to S13 and P1 to P5), integration notes (`doc/integration.rst`), protocol models (`make model`) and verification status (`doc/verification.rst`).
- The RTL. Both testbenches pass. In run 030's sign-off, coverage is 98.2% of lines and 96.1% of branches at the top (bank 100% and 96.1%), and mutants are caught at 27 of 30 and 19 of 20 at the top (bank 29 of 30 and 16 of 20); `doc/verification.rst` gives the survivors. CI runs lock, design, bench, coverage and mutants at both levels.
- The flow of both levels from RTL to GDS: scan stitching by Liberty scan definition, the bank trunk behind its gate, leaf nets split by span, estimates and routing timed at each corner's RC, antenna diodes at the banks' pins and at the top's SRAM inputs, two ECO rounds on the extracted database, and the hand-off views (`make handoff`).
- Sign-off at both levels in one clean `make signoff` (run 030), with every own check passing on its final views: scan shift through the bank's 4 chains and the top's 20 (15,570 scan flops, the banks' included), four-state simulation, dequeue latency, macro enables, memory test with planted faults, standard-cell power with its breakdown and table, flat timing, IR drop with the power it spreads held to the table's, the floorplan and scan targets and the strict antenna deck at both levels; all 16 fault cases are detected.
- The IR maps at 1.25 times the measured full-load power (run 030). Release 1.0's maps spread 136.07 mW against 170.07 mW; the trace of that difference is in `runs/029-ir-power-trace.rst`, and the block keeps one full-load power, with the SRAMs by their counted accesses (`doc/checks.rst`, Power table).
- Run 029, the clean run of release 1.0 (`1c65521`), passed sign-off at both levels with the same figures. Run 027, the clean run of `c6fde0d`, also passed sign-off at both levels; its own checks failed on the strict antenna deck at the top, which commit `1c65521` fixed (runs 028 and 029).

Open:

- Release 1.0.2 is not cut: it needs one clean `make signoff` of `4cb24c7` or later that passes at both levels, `signoff run --release` and `make handoff` on that build, and this README's table from that run. The merged SPEF and the clock-skew report of the hand-off have run only on scratch copies (`runs/033-clean-signoff.rst`).
- The prefetch queue's refill wait of at most 4 cycles after dequeues that held next-pointer port B rests on an assertion in every bench run and on 80 seeds of run random, not on a proof.
- The routed ECO places each buffer for a net over its slew or capacitance limit halfway between the driver and its loads' centre and does not time the two new nets before routing them; sign-off's electrical check judges them (28 of 28 in run 033). The flow's own final report counts an antenna diode as a load and lists one of these buffers at a fanout of 9 against 8.
- Hold margins at the fast corner are thin: +0.054 ns at the top and +0.030 ns in the bank (sign-off, run 030).
- The tree stage estimates the banks' clock about 0.95 ns later than extraction reads it, because it times the channel's wire at the platform's clock-wire resistance. The registers are balanced against that estimate, so the routed top misses hold on `out_data` from the banks by up to 0.513 ns until the first ECO round repairs it with 980 hold buffers (run 030).
- The ECO's setup repair can stop with `RSZ-0074` on a net into a bank pin (run 023's top, on `u_bank3/in_data[0]`). Runs 024 to 030 did not meet it; the cause in the tool is not removed.
- The flow's final stage reads its own SPEF of the top with 68 warnings (STA-1648 and STA-1650, runs 029 and 030): a cloned clock gate is named `\clone_1_u_deq/_458_` in the netlist, a flat name with a divider, and unescaped in the SPEF, so the flow's final timing reads no parasitics on its four pins and on two nets. Run 033's final stage reads 56 such warnings, on `\clone_1_u_deq/_480_`. Sign-off's parasitics check passes; the effect on the flow's own figures was not measured.
- The IR check compares the power spread with PDNSim's report, which prints three digits (about 0.2% at these figures).
- The SRAMs' timing and power come from the kit's Liberty views, so every figure that rests on them is an estimate.
- The AXI slave can accept a transaction at the first or second `axi_clk` edge after `rst_n` falls. It completes with SLVERR and read data 0 (review row S13), and bench test axi_reset_window checks it in each cycle of the window. The window stays because clearing the slave from the core's reset would bring back the metastability that review row S4 removes.

## Tools

The project's sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as signed off. The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator and Icarus Verilog, and the IHP SG13G2 kit in `$PDK_ROOT`. The protocol models need rumur.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs: locked limits, design rules, benches, coverage and mutants at both levels, the bank through global placement with its constraint and supply checks, early sign-off of both levels, and the floorplan and scan targets |
| `make signoff` | Both levels from RTL to GDS, `signoff run` at each level, and the gate-level and layout checks beside the top's sign-off; it fails if any part fails |
| `make final-greta_bank abstract-greta_bank final-greta_pb` | Both levels to GDS, the bank's abstract in between |
| `make handoff` | The hand-off views of both levels under `build/handoff/` (`doc/integration.rst`, Hand-off views) |
| `make gatesim`, `make layout-checks` | The project's own checks on the final views (`doc/checks.rst`) |
| `make model` | Both protocol models and their deliberately broken variants |

`build/` holds every result and is not committed. A stage runs again only when the content of its inputs changes.
