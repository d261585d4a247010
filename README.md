# Greta-PB

Greta-PB is the shared cell buffer of a ten-port industrial Ethernet switch (eight 1 GbE ports, two 2.5 GbE uplinks), in IHP SG13G2 at 100 MHz. It holds 1,024 cells of 64 bytes in 40 output queues. Every cell is striped over four banks, and each bank stores its 128-bit slice as two interleaved SEC-DED codewords in three SRAMs, so single upsets and adjacent double upsets are corrected. The top keeps the queue lists in a parity-protected next-pointer memory, with head, tail and count in flops, and a background auditor cuts damaged lists and returns leaked cells. Configuration, error counters, interrupt and memory test are on AXI4-Lite.

The block is built at two levels: the bank partition `greta_bank`, hardened once and placed four times, and the top `greta_pb`.

<img src="runs/greta_pb-final.png" width="160" alt="greta_pb routed: the top band with the queue table (north-west) and next-pointer memory (north-east) above four stacked banks">

The picture is the routed top of run 015.

## Status

Both levels are routed to GDS and have had a whole sign-off run, and neither is signed off yet (bank: run 014, one check failed; top: run 016, whose second run ends SIGNOFF OPEN with slack, clocks and levels on the pending list). The RTL was frozen at `3bf2152`; since then the auditor's queue view and the AXI slave's reset window have changed with their reasons (see the specification's Status), and no level has been rebuilt from them yet. The layout figures below come from the flow scripts of commit `f96aab2` (bank: run 014, top: run 015; the bank was built before the ECO stage gained its setup repair, which its route did not need). The bench figures come from the frozen RTL, and the own checks' figures from the scripts of the commit that carries this README.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, bank | 10 ns, slow corner, every mode | setup +0.039 ns, hold +0.018 ns (sign-off) | run 014 |
| Core clock, top | 10 ns, slow corner, every mode | setup -0.341 ns on 23 endpoints in `func` and `bist` (sign-off), +0.142 ns in the flow's nominal extraction; hold met | run 015 |
| Sustained cell accesses | at least 99 M/s | 100.03 M/s | bench `saturate` |
| Full load, 65-byte frames on all ports | 76.5 M accesses/s | 76.53 M/s, no backlog | bench `workload` |
| Dequeue latency without contention | at most 9 cycles | 7 on the RTL and on the final netlists | bench `latency`, `make gatesim-latency` |
| Data macros enabled only when accessed | | each of the 12 in exactly its 9,944 access cycles | `make gatesim-enables`, run 015 |
| Idle power, standard cells | at most 15% of full load | 24.1% (23.3 of 96.8 mW, typical) | `make gatesim-power`, run 015 |
| Power at 25% load | at most 45% of full load | 44.9% | `make gatesim-power`, run 015 |
| Static IR drop at 1.25 times full load | 2% per rail, shared by the levels | top 0.43% (VDD) and 0.46% (VSS), 0.53% and 0.61% with the bank's own 0.11% and 0.15%; an estimate, with SRAM power from their Liberty (map: `runs/greta_pb-ir-vdd.png`) | `make ir-map`, run 015 |
| Bank utilization | 52% | 54.1% with the tree, repair and hold buffers (51.1% placed) | run 014 |
| Top outline | about twice as tall as wide | 2,250 x 4,509 um, 2.00 | run 015 |
| Channels between partitions | at most 30 um | 30 um | run 015 |
| Cells, bank | 14,500 estimated, 29,000 at most | 15,660 after synthesis | run 014 |
| Cells, top's own logic | 16,000 estimated, 32,000 at most | 31,090 after synthesis (27,440 without ABC buffers) | run 015 |

## What is closed and what is open

Closed:

- The specification, interface, review table (`doc/design_review.rst`, rows R1 to S13 and P1 to P5), integration notes, protocol models (`make model`) and verification status (`doc/verification.rst`).
- The RTL, frozen. Both testbenches pass, with coverage of 98.2% of lines and 95.8% of branches at the top, and mutants caught at 27 of 30 and 20 of 20; CI runs lock, design, bench, coverage and mutants at both levels.
- The flow of both levels from RTL to GDS, with scan stitching, the bank trunk and balanced clock trees, routing, an ECO on the extracted database, and the hand-off views (`make handoff`).
- Bank sign-off: every check passes but one (run 014).
- Top sign-off: lock, design, size, placement, antenna, grid, bench, equiv, rtl, parasitics, electrical, corners, coverage, constrained, exceptions, sdc, macros, gatesim, power, routing, ir, mutants, LVS, DRC and goals pass (run 016). Structure and crossings pass with the configuration entries (lockup latches, two constant AXI response bits, two reset synchronizers) added after its first run.
- Own checks on the final views: scan shift of the bank's chains and of the 20 chains of the top, four-state simulation of both levels, dequeue latency, macro enables, the IR maps and the floorplan targets pass (run 016).

Open, each with its row in `signoff/pending`. The flow and RTL changes below are committed, and none is in a routed database yet:

- The top's setup misses by 0.341 ns at the slow corner (run 016) on the auditor's walk. The flow now extracts and times each corner with sign-off's RC and Liberty (run 018: within 3 ps of sign-off on the same database), an ECO with that RC on a copy of the route reached +0.097 ns with the walk at +0.249 ns, and the walk now selects its queue view by a registered one-hot.
- Clock-pin slew at the typical corner: 152 ps (bank) and 371 ps (top), against 150 ps. The tree stage now also splits leaf nets wider than 400 um; scratch trees read 45 ps and 47 ps at typical after global routing.
- 42 of the top's scan flops are on no chain in run 015. Stitching now finds scan cells by their Liberty definition and fails on an unchained flop (3,165 of 3,165 on a scratch copy).
- Idle power is 24.1% of full load against 15%. Run 017 breaks it down: 13.7 mW in the top's ungated tree and flops, 6.6 mW in the banks' ingress branches, 0.26 mW in the root delay buffers. Synthesis now clock-gates the top's enable registers. The trunk gate and ingress sleep are specified and reviewed (rows P1 to P5) but their RTL is not in, because its first version failed bench run collide.
- Flat timing now counts the port budgets from the top's own registers, as the top's sign-off does, and misses hold by 0.017 ns from `u_bank0` to the `out_data[121]` port (final views of runs 014 and 015).
- The top's `levels` check fails while the bank's own run fails.
- The bank's abstract now carries antenna areas, which the top's antenna check judges (on a copy of run 015: 0 violations, 50 bank pins protected only by the diodes beside them). The stricter antenna deck passes the bank (206.5 against 220) and fails the top (232.7).
- At a release the bank's design bench alone binds, and it catches 86.7% and 75% of the bank's mutants, with 98.8% of lines and 94.1% of branches.
- The AXI slave can accept a transaction at the first or second `axi_clk` edge after `rst_n` falls. It completes with SLVERR and read data 0, as does every access that the core has not carried out when its reset comes (review row S13), and bench test axi_reset_window checks it in each cycle of the window. This departure from the reset rule is kept because clearing the slave from the core's reset would bring back the metastability that review row S4 removes.

## Tools

The project's sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as signed off. The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator and Icarus Verilog, and the IHP SG13G2 kit in `$PDK_ROOT`. The protocol models need rumur.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs: locked limits, design rules, benches, coverage and mutants at both levels, the bank through global placement with its constraint and supply checks, early sign-off of both levels, and the floorplan and scan targets |
| `make signoff` | Both levels from RTL to GDS, `signoff run` at each level, then the gate-level and layout checks; it fails if any part fails |
| `make final-greta_bank abstract-greta_bank final-greta_pb` | Both levels to GDS, the bank's abstract in between |
| `make handoff` | The hand-off views under `build/handoff/`: the bank's LEF and Liberty, and each level's GDS, netlist, SPEF, SDC and DEF |
| `make gatesim`, `make layout-checks` | The project's own checks on the final views (`doc/checks.rst`) |
| `make model` | Both protocol models and their deliberately broken variants |

`build/` holds every result and is not committed. A stage runs again only when the content of its inputs changes.
