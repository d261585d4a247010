# Greta-PB

Greta-PB is the shared cell buffer of a ten-port industrial Ethernet switch (eight 1 GbE ports, two 2.5 GbE uplinks), in IHP SG13G2 at 100 MHz. It holds 1,024 cells of 64 bytes in 40 output queues. Every cell is striped over four banks, and each bank stores its 128-bit slice as two interleaved SEC-DED codewords in three SRAMs, so single upsets and adjacent double upsets are corrected. The top keeps the queue lists in a parity-protected next-pointer memory, with head, tail and count in flops, and a background auditor cuts damaged lists and returns leaked cells. Configuration, error counters, interrupt and memory test are on AXI4-Lite.

The block is built at two levels: the bank partition `greta_bank`, hardened once and placed four times, and the top `greta_pb`.

<img src="runs/greta_pb-final.png" width="160" alt="greta_pb routed (run 025): the top band with the queue table (north-west) and next-pointer memory (north-east) above four stacked banks">

The picture is the routed top of run 025.

## Status

Figures come from the runs that they name; the commit of each run's flow is in its record under `runs/`. Bench figures come from the RTL at `cca4a1c` and the bench at `063e22b`. The flow of run 025 is commit `a675117`, that of run 026 commit `55cde4d`, which is also the flow on main.

- **Bank: signed off.** A clean `make signoff` from a fresh checkout of commit `a675117` (run 025, every stage at 4 threads) gives SIGNOFF PASS at `greta_bank`, as run 023 did with the same figures, and the bank's own checks pass on it. `signoff run --release` on the same build also gives SIGNOFF PASS.
- **Top: not signed off.** In the same clean run the top's sign-off ended SIGNOFF FAIL on slack alone: one scan path, from lockup latch `scan_lockup_6` into the scan input of the bank reset flop `bank_rst_q[3]`, misses setup by 0.43959 ns at slow in the `func` and `bist` modes. Every other check passed (28), clocks and port skew included. The miss came from that commit's own change to the scan stitching, which moved the banks' reset flops off the chains' ends and so put a lockup latch on the tree's falling edge ahead of each. Commit `55cde4d` leaves that latch out. Run 026 carried that commit through the top, restarting from its scan stage on run 025's placement and bank (not a clean run): its sign-off passes slack (60 of 60 items) and every other check that judges the design (29 passed, DRC, LVS, clocks, gate-level and mutants among them); its verdict is SIGNOFF FAIL only on the record check, since that run was not recorded and its figures differ from the recorded ones.
- **No clean `make signoff` has yet passed at both levels**, so release 1.0 is not cut.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, bank | 10 ns, slow corner, every mode | setup +0.806 ns, hold +0.030 ns (sign-off; the flow's final figures are equal) | run 025 |
| Core clock, top | 10 ns, slow corner, every mode | setup -0.43959 ns on one scan path in `func` and `bist` (sign-off; the flow read -0.440 ns), worst functional path +0.154 ns (flow); hold +0.051263 ns (sign-off; flow +0.051 ns) | run 025 |
| Core clock, top, with `55cde4d` | 10 ns, slow corner, every mode | setup +0.022 ns and hold +0.050 ns at fast (flow; sign-off's slack check passes, 60 of 60 items); flat timing setup +0.022 ns, hold +0.030 ns | run 026 (restart from the scan stage) |
| Clock-pin slew at typical | 150 ps | passes in sign-off at both levels | run 025 |
| Port skew | 0.5 ns in `func` and `bist`, 1.2 ns in `shift` | passes in sign-off's clocks check, 24 of 24 items | run 025 |
| Sustained cell accesses | at least 99 M/s | 100.03 M/s | bench `saturate` |
| Full load, 65-byte frames on all ports | 76.5 M accesses/s | 76.53 M/s, no backlog | bench `workload` |
| Dequeue latency without contention | at most 9 cycles | 7 on the RTL and on the final netlists | bench `latency`, `make gatesim-latency`, run 025 |
| Idle power, standard cells | at most 15% of full load | 12.1% (of 91.83 mW, typical) | `make gatesim-power`, run 025 |
| Power at 25% load | at most 45% of full load | 38.4% | `make gatesim-power`, run 025 |
| Static IR drop at 1.25 times full load | 2% per rail, shared by the levels | top with the bank's own drop added: 0.64% (VDD) and 0.43% (VSS); bank alone 0.17% and 0.12% | `make ir-map`, run 025 |
| Bank die area | at most 2,000,000 um2 | 1,957,900 um2 | run 025 |
| Bank utilization | 52% | 54.1% with the tree, repair and hold buffers (432,320 um2 of cells) | run 025 |
| Top outline | about twice as tall as wide | 2,250 x 4,509 um, 2.00 | run 025 |
| Channels between partitions | at most 30 um | 30 um | run 025 |
| Cells, bank | 14,500 estimated, 29,000 at most | 15,660 after synthesis | run 025 |
| Cells, top's own logic | 16,000 estimated, 32,000 at most | 29,009 after synthesis | run 025 |

## What is closed and what is open

Closed:

- The specification, interface, review table (`doc/design_review.rst`, rows R1 to S13 and P1 to P5), integration notes, protocol models (`make model`) and verification status (`doc/verification.rst`).
- The RTL, with the changes since the freeze that the specification's status lists. Both testbenches pass, with coverage of 98.2% of lines and 96.1% of branches at the top, and mutants caught at 27 of 30 and 19 of 20; CI runs lock, design, bench, coverage and mutants at both levels.
- The flow of both levels from RTL to GDS, with scan stitching by Liberty scan definition that keeps the banks' reset flops inside the chains, the bank trunk behind the trunk gate with each leg's last buffer in the gutter, leaf nets split by span, estimates and routing timed at each corner's RC, two ECO rounds on the extracted database, and the hand-off views (`make handoff`, `doc/integration.rst`).
- Bank sign-off: SIGNOFF PASS in the clean run 025, and with the release bars on the same build. The bank's own checks pass on it: scan shift (3,089 of 3,089 flops), four-state, memory test with planted faults, and the strict antenna deck (208.2 against 220).
- Top, in run 025: every sign-off check but slack passes, including clocks (port skew), DRC, LVS, gate-level simulation and mutants. The own checks pass on its final views: scan shift through all 20 chains (15,570 of 15,570 scan flops), four-state simulation, dequeue latency (7 cycles), macro enables (each of the 12 data macros in exactly its 9,944 access cycles), memory test with 4 planted stuck bits, standard-cell power, the power breakdown and table, IR drop and the floorplan and scan targets; every gate-level and layout fault case was detected, the new scan case `scan_trunk_flop_at_end` among them.
- Port skew at the top: the banks' reset flops no longer start or end a chain (run 025); the row is gone from `signoff/pending`.

Open, each with its row in `signoff/pending` where an own check judges it:

- Top setup in the clean run 025: -0.43959 ns on the scan path into `bank_rst_q[3]` (above). Flat timing misses on the same path (-0.441 ns in `func` and `bist` at slow) and passes everywhere else, hold included. Commit `55cde4d` removes the cause; in run 026 (a restart from the scan stage, not a clean run) sign-off passes slack and flat timing passes, with +0.022 ns of setup at slow on the dequeue select. A clean `make signoff` at `55cde4d` has not been run.
- The strict antenna deck on the top: 2 gates over 220, worst 259.4 (run 025) and 259.3 (run 026) on Metal2, at a gate inside the queue table's SRAM (`u_qtab/u_macro`) on its input `B_ADDR[2]`, the same place as in run 024. The kit's macro passes the same deck alone, and the top's Metal2 stub at that pin (1.06 um2 in run 025) equals the one at `B_ADDR[7]`, which passes; the cause is not found.
- The ECO's setup repair can stop with `RSZ-0074` on a net into a bank pin (run 023's top, on `u_bank3/in_data[0]`). Runs 024 and 025 did not meet it; the cause in the tool is not removed.
- The tree stage still estimates the banks' clock about 0.95 ns later than extraction reads it (runs 024 and 025), because it times the channel's wire at the platform's clock-wire resistance; the registers are balanced against that estimate, and the routed top misses hold on `out_data` from the banks by up to 0.534 ns until the first ECO round repairs it with 760 hold buffers (run 025).
- At a release the bank's design bench alone binds; with the release bars the bank's sign-off passes (run 025).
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
