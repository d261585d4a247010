# Greta-PB

Greta-PB is the shared cell buffer of a ten-port industrial Ethernet switch (eight 1 GbE ports, two 2.5 GbE uplinks), in IHP SG13G2 at 100 MHz. It holds 1,024 cells of 64 bytes in 40 output queues. Every cell is striped over four banks, and each bank stores its 128-bit slice as two interleaved SEC-DED codewords in three SRAMs, so single upsets and adjacent double upsets are corrected. The top keeps the queue lists in a parity-protected next-pointer memory, with head, tail and count in flops, and a background auditor cuts damaged lists and returns leaked cells. Configuration, error counters, interrupt and memory test are on AXI4-Lite.

The block is built at two levels: the bank partition `greta_bank`, hardened once and placed four times, and the top `greta_pb`, 2,250 x 4,508.8 um.

<img src="runs/greta_pb-final.png" width="160" alt="greta_pb routed (run 037): the top band with the queue table (north-west) and next-pointer memory (north-east) above four stacked banks">

The picture is the routed top of run 037.

## Status

**The layout of main passes sign-off at both levels (run 037), but main is not a release.** Run 037 is a fresh clone with an empty `build/` (`runs/037-trunk-slit.rst`). It gives SIGNOFF PASS at `greta_bank` (28 checks, and 29 with `--release`) and at `greta_pb` (29 checks), and every own check that ran passes: the gate-level checks within `make signoff`, the layout checks by hand on the same build. The top's `signoff run --release` and `make handoff` were not run on this layout, and `make signoff` did not reach its end as one run. The last release stays 1.0.4, commit `0c2472d` (run 036).

Since release 1.0.4 the top's supply trunks are drawn with 5 um between their two TopMetal2 lines instead of 4 um. The 4 um slits broke the kit's recommended space beside wide TopMetal2 lines (TM2.bR) along every trunk, which sign-off's DRC does not report. The own check `topmetal2-space` now holds the top's GDS to that rule (`doc/checks.rst`, TopMetal2 space). The top bench has two more memory-test phases, which catch two one-line faults of `greta_mbist_seq` that passed every test before (`doc/verification.rst`, Tests of the memory test sequencer). The bank is unchanged, and its sign-off figures are run 036's.

Figures come from the runs that they name, each recorded under `runs/` with its commit. Run 037 built the layout of `31c360d` and signed it off at `e563f41`, whose flow inputs are the same. Its top's routing and ECO stages ran at 12 threads and every other stage at 4. Rows that name run 036 were measured on release 1.0.4's top layout and not again. Bench figures are sign-off's bench check in run 037.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, bank | 10 ns, slow corner, every mode | setup +0.805952 ns, hold +0.030135 ns (sign-off; the flow's final figures are equal within 1 ps) | runs 036 and 037 |
| Core clock, top | 10 ns, slow corner, every mode | setup +0.095438 ns, hold +0.053928 ns (sign-off; the flow's final figures are equal within 1 ps) | run 037 |
| Flat timing, both levels' netlists and parasitics | setup and hold at least 0 | setup +0.095 ns at slow, hold +0.030 ns at fast | run 037 (`make flat-timing`, by hand) |
| Clock-pin slew at typical | 150 ps | passes in sign-off at both levels | run 037 |
| Port skew | 0.5 ns in `func` and `bist`, 1.2 ns in `shift` | passes in sign-off's clocks check, 24 of 24 items | run 037 |
| Pin skew between `clk` and `axi_clk` | 0.5 ns either way, in the functional constraints | tolerated: 0.567 ns with `axi_clk` late, 0.556 ns early on release 1.0.4's layout; not measured on run 037's | `greta_pb_clock_skew.txt` of `make handoff`, run 036 |
| Sustained cell accesses | at least 99 M/s | 100.03 M/s | bench `saturate`, run 037 |
| Full load, 65-byte frames on all ports | 76.5 M accesses/s | 76.53 M/s, no backlog | bench `workload`, run 037 |
| Dequeue latency without contention | at most 9 cycles | 7 on the RTL and on the final netlists | bench `latency`, `make gatesim-latency`, run 037 |
| Full-load power | (reported) | 170.20 mW at typical: standard cells 91.45 mW, SRAMs 78.74 mW by their counted accesses (an estimate from their Liberty) | `make gatesim-power-table`, run 037 |
| Idle power, standard cells | at most 15% of full load | 12.3% (of 91.45 mW, typical) | `make gatesim-power`, run 037 |
| Power at 25% load | at most 45% of full load | 38.6% | `make gatesim-power`, run 037 |
| Data macro enables | one per access | each of the 12 data macros in exactly its 9,944 access cycles | `make gatesim-enables`, run 037 |
| Memory test | passes, and reports planted faults | clean at both levels; 2 planted stuck bits in the bank and 4 at the top each reported | `make gatesim-bist-greta_bank`, `make gatesim-bist-greta_pb`, run 037 |
| Static IR drop at 1.25 times full load | 2% per rail, shared by the levels | top with the bank's own drop added: 0.485% (VDD) and 0.455% (VSS); bank alone 0.188% and 0.120%; the analyses spread 213.00 mW at the top and 44.20 mW in the bank, against 1.25 times the power table's 170.20 and 35.33 mW | `make ir-map`, run 037, by hand |
| TopMetal2 space beside lines wider than 5 um over more than 50 um (TM2.bR) | 5.0 um | no item in the top's GDS (11,120 TopMetal2 polygons, 1,277 wider than 5 um) | `make topmetal2-space`, run 037, by hand |
| Antennas, strict deck (ratio 220 allowed against 200) | no gate over 220 | none over 220; two over 200, both 208.2 on Metal2 in the bank's layout, which the top's GDS holds four times; none of the top's own gates over 200 | `make antenna-strict`, run 037, by hand |
| Scan | every scan flop on a chain | bank 3,089 of 3,089 in 4 chains, top 15,570 of 15,570 in 20 chains, each shifted | `make gatesim-scan-greta_bank`, `make gatesim-scan-greta_pb`, run 037 |
| Bank die area | at most 2,000,000 um2 | 1,957,896 um2 | run 037 |
| Top die area | at most 10,350,000 um2 | 10,144,800 um2: the final DEF's die, 2,250.0 x 4,508.8 um, aspect 2.00 (sign-off's `die_area_um2`, which `runs/signoff.csv` rounds to 1.01448e+07) | run 037 |
| Bank utilization | 52% | 54.4% by the final floorplan check, with the tree, repair and hold buffers (sign-off's cell area 432,317 um2) | `make final-floorplan`, run 037, by hand |
| Channels between partitions | at most 30 um | 30 um | run 037 |
| Cells, bank | 14,500 estimated, 29,000 at most | 15,660 after synthesis | run 037 |
| Cells, top's own logic | 16,000 estimated, 32,000 at most | 29,037 after synthesis | run 037 |

## What is closed and what is open

Closed:

- The specification, interface, review table (`doc/design_review.rst`, rows R1 to S13 and P1 to P5), integration notes (`doc/integration.rst`), protocol models (`make model`) and verification status (`doc/verification.rst`).
- The RTL. Both testbenches pass. In run 037's sign-off, as in run 036's, coverage is 98.2% of lines and 96.0% of branches at the top (bank 100% and 96.1%), and mutants are caught at 27 of 30 and 19 of 20 at the top (bank 29 of 30 and 16 of 20); `doc/verification.rst` gives the survivors. CI runs lock, design, bench, coverage and mutants at both levels.
- The fault of release 1.0.3's top RTL (the refill-wait assertion that failed on legal input while one free list was empty after a cut), with a bench test that fails on release 1.0.3; the fault of release 1.0.2's top RTL (the free lists left unbalanced after a cut, so the ingress fell to one cell every other cycle), with a bench test that fails on release 1.0.2; the three faults of release 1.0.1's top RTL (ingress starved by requests that read no link, a second `INJ_DATA` write while armed, the mark queue's overflow during reclaims into a full buffer), each with a bench test that fails on release 1.0.1; and the 0.5 ns pin skew between `clk` and `axi_clk` in the functional constraints. All are signed off in runs 036 and 037.
- The top's trunk slits: 5 um since `31c360d`, with no TM2.bR item in run 037's top GDS, and the own check `topmetal2-space` with its fault case `topmetal2_narrow_slit` (both run by hand on run 037's build). Two one-line faults of `greta_mbist_seq` (line 143 inverted, line 116's reset of `bist_done` left out), each failing the new phases `bist_idle_quiet` and `bist_done_reset` of run bist.
- The flow of both levels from RTL to GDS: scan stitching by Liberty scan definition, the bank trunk behind its gate, leaf nets split by span, estimates and routing timed at each corner's RC, antenna diodes at the banks' pins and at the top's SRAM inputs, two ECO rounds on the extracted database that repair timing and buffer nets over their slew or capacitance limit, and the hand-off views with the merged SPEF of each corner and the clock-skew report (`make handoff`).
- Release 1.0.4's sign-off at both levels in one clean `make signoff` (run 036), with every own check passing on its final views: scan shift through the bank's 4 chains and the top's 20 (15,570 scan flops, the banks' included), four-state simulation, dequeue latency, macro enables, memory test with planted faults, standard-cell power with its breakdown and table, flat timing, IR drop with the power it spreads held to the table's, the floorplan and scan targets and the strict antenna deck at both levels; all 16 fault cases are detected, and the hand-off's 5.
- Sign-off of main's layout at both levels in run 037, with every own check that ran passing on its final views. The gate-level checks and 11 fault cases ran within `make signoff`, the layout checks and their 6 fault cases by hand on that build (`runs/037-trunk-slit.rst`, Own checks).
- Release 1.0.3 (`921587d`, run 035), release 1.0.2 (`310f275`, run 034), release 1.0.1 (`5ccc48b`, run 030) and release 1.0 (`1c65521`, run 029) passed sign-off at both levels in clean runs of their own; runs 031 to 033, at the commits between release 1.0.1 and 1.0.2, failed or were stopped (`runs/031-clean-signoff.rst`, `runs/033-clean-signoff.rst`).

Open:

- Main is not a release. Run 037's `make signoff` did not reach its end as one run, the top's `signoff run --release` and `make handoff` were not run on main's layout, so the top's Liberty views, LEF and clock-skew report of this layout do not exist yet (`runs/037-trunk-slit.rst`, Not run).
- The bench still misses these faults of the memory test (`doc/verification.rst`, Tests of the memory test sequencer): `STATUS.BIST_DONE` left set at a start (line 132 of `greta_mbist_seq` passes all 16 items), a failing test at the top's RTL, a core reset during a test, and the drain before the march, which no port shows.
- The prefetch queue's refill wait after dequeues that held next-pointer port B, at most 4 cycles while both free lists hold cells and 5 while one is empty, rests on an assertion in every bench run, on the test `audit_cut_list_chase` and on seeds of run random (80 at release 1.0.2's RTL and at `921587d`'s, 40 at `501b87b`'s), not on a proof. None of the 40 seeds at `501b87b` reached a wait with one list empty, so only the directed test exercises the bound of 5.
- The routed ECO places each buffer for a net over its slew or capacitance limit halfway between the driver and its loads' centre and does not time the two new nets before routing them; sign-off's electrical check judges them (28 of 28 in runs 036 and 037). In run 036 the flow's own final report counted antenna diodes as loads and listed a buffer with eight loads and four diodes at a fanout of 12 against 8; run 037's report was not read for it.
- Margins are thin: hold at the fast corner +0.054 ns at the top and +0.030 ns in the bank, and the top's setup at slow +0.095 ns (sign-off, run 037). The top's setup fell from +0.200 ns in run 036 on a path in the queue state, and no single cause was traced.
- The tree stage estimates the banks' clock about 0.95 ns later than extraction reads it, because it times the channel's wire at the platform's clock-wire resistance. The registers are balanced against that estimate, so the routed top misses hold on `out_data` from the banks by up to 0.438 ns at slow until the first ECO round repairs it with 900 hold buffers (run 037; 0.447 ns and 901 in runs 035 and 036).
- The ECO's setup repair can stop with `RSZ-0074` on a net into a bank pin (run 023's top, on `u_bank3/in_data[0]`). Runs 024 to 037 did not meet it; the cause in the tool is not removed.
- The flow's final stage reads its own SPEF of the top with 112 warnings (STA-1648 and STA-1650, run 037; 124 in run 036): a cloned clock gate is named `\clone_1_u_deq/_480_` in the netlist, a flat name with a divider, and unescaped in the SPEF, so the flow's final timing reads no parasitics on its pins and on its nets (92 warnings), nor on the net `clonenet_1_u_deq/_162_` (20). Sign-off's parasitics check passes; the effect on the flow's own figures was not measured.
- The top's own static drop is 0.297% (VDD) and 0.335% (VSS) in run 037 (0.316% and 0.335% in runs 035 and 036, 0.307% and 0.333% in runs 031 to 034), against 0.539% and 0.482% in run 030 with the same grid, the same total power spread (213.00 mW) and the same scripts, on a new RTL and layout. Run 030's map shows one hot spot in the top band at its worst node, which the later maps do not have; its instance was not traced, as run 030's build is gone.
- The IR check compares the power spread with PDNSim's report, which prints three digits (about 0.2% at these figures).
- The kit's KLayout form of TM2.bR passes two distinct wide TopMetal2 lines at any space, so the project's own deck stands in for it; it judges only that rule.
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
