# Greta-PB

Greta-PB is the shared cell buffer of a ten-port industrial Ethernet switch (eight 1 GbE ports, two 2.5 GbE uplinks), in IHP SG13G2 at 100 MHz. It holds 1,024 cells of 64 bytes in 40 output queues. Every cell is striped over four banks, and each bank stores its 128-bit slice as two interleaved SEC-DED codewords in three SRAMs, so single upsets and adjacent double upsets are corrected. The top keeps the queue lists in a parity-protected next-pointer memory, with head, tail and count in flops, and a background auditor cuts damaged lists and returns leaked cells. Configuration, error counters, interrupt and memory test are on AXI4-Lite.

The block is built at two levels: the bank partition `greta_bank`, hardened once and placed four times, and the top `greta_pb`.

<img src="runs/greta_pb-final.png" width="160" alt="greta_pb routed (run 021): the top band with the queue table (north-west) and next-pointer memory (north-east) above four stacked banks">

The picture is the routed top of run 021.

## Status

The bank is signed off: a whole sign-off run on its database of run 019 gives SIGNOFF PASS (commit `4eec257`, flow of that commit). The top is routed to GDS with the trunk gate, the ingress sleep and the synthesized clock gates (run 021, flow of commit `4eec257`) and is not signed off: setup misses by 0.586 ns at the slow corner, and sign-off finds electrical, crossing and hold items open (see below). No clean `make signoff` has been run yet: the top's routed stages of run 021 were run with the committed stage scripts outside make, from the tree database of run 020. Layout figures name their runs; bench figures come from the RTL at `cca4a1c` and the bench at `063e22b`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, bank | 10 ns, slow corner, every mode | setup +0.039 ns, hold +0.030 ns (sign-off) | run 019 |
| Core clock, top | 10 ns, slow corner, every mode | setup -0.586 ns on 91 endpoints (sign-off, `func`), hold -0.016 ns at slow on `out_data` (flow) | run 021 |
| Clock-pin slew at typical | 150 ps | bank 48.8 ps, top 51.7 ps | runs 019, 021 |
| Sustained cell accesses | at least 99 M/s | 100.03 M/s | bench `saturate` |
| Full load, 65-byte frames on all ports | 76.5 M accesses/s | 76.53 M/s, no backlog | bench `workload` |
| Dequeue latency without contention | at most 9 cycles | 7 on the RTL and on the final netlists | bench `latency`, `make gatesim-latency`, run 021 |
| Idle power, standard cells | at most 15% of full load | 11.9% (10.93 of 91.85 mW, typical; 24.1% on run 015) | `make gatesim-power`, run 021 |
| Power at 25% load | at most 45% of full load | 38.3% (35.22 mW) | `make gatesim-power`, run 021 |
| Static IR drop at 1.25 times full load | 2% per rail, shared by the levels | top 0.43% (VDD) and 0.46% (VSS) with the bank's own drop added, an estimate (run 015) | `make ir-map` |
| Bank utilization | 52% | 54.1% with the tree, repair and hold buffers | run 019 |
| Top outline | about twice as tall as wide | 2,250 x 4,509 um, 2.00 | run 021 |
| Channels between partitions | at most 30 um | 30 um | run 021 |
| Cells, bank | 14,500 estimated, 29,000 at most | 15,660 after synthesis | run 019 |
| Cells, top's own logic | 16,000 estimated, 32,000 at most | 29,050 after synthesis | run 020 |

## What is closed and what is open

Closed:

- The specification, interface, review table (`doc/design_review.rst`, rows R1 to S13 and P1 to P5), integration notes, protocol models (`make model`) and verification status (`doc/verification.rst`).
- The RTL, with the changes since the freeze that the specification's status lists. Both testbenches pass, with coverage of 98.2% of lines and 96.1% of branches at the top, and mutants caught at 27 of 30 and 19 of 20; CI runs lock, design, bench, coverage and mutants at both levels.
- The flow of both levels from RTL to GDS, with scan stitching by Liberty scan definition, the bank trunk behind the trunk gate, leaf nets split by span, routing timed at each corner's RC, an ECO on the extracted database, and the hand-off views (`make handoff`, `doc/integration.rst`).
- Bank sign-off: SIGNOFF PASS (run 019). The bank's own checks pass on it: scan shift (3,089 of 3,089 flops), four-state, memory test with planted faults, and the strict antenna deck (203.8 against 220).
- Top, own checks on the final views of run 021: scan shift through all 20 chains with 15,569 of 15,569 scan flops, four-state simulation, dequeue latency (7 cycles), macro enables (each of the 12 data macros in exactly its 9,944 access cycles), standard-cell power (idle 11.9% and 25% load 38.3% of full load, with the trunk gate and ingress sleep) and the strict antenna deck (205.8 against 220).

Open, each with its row in `signoff/pending`:

- The top's setup misses by 0.586 ns (TNS -20.4 ns) at the slow corner on the queue state's dequeue select (run 021). Global routing had estimated -0.080 ns; extraction read -1.038 ns, and the ECO left weak cells on long wires because its repair keeps each cell's footprint.
- Hold at slow misses by 0.016 ns on `u_bank1` to the `out_data` ports (flow's final timing, run 021).
- Slew on the test enables of the synthesized clock gates (2.863 ns against 2.507 ns at slow) and 69.77 fF on one output of the next-pointer memory against 64 fF (run 021). The enable's tree is held constant by case analysis in the flow's constraints and never repaired.
- The AXI reset synchronizer's first stage also feeds a lockup latch, which the crossings check fails (run 021).
- Flat timing (both netlists with their SPEF) passes hold on run 021 (+0.030 ns at fast) and misses setup by 0.703 ns at slow from the banks' reset registers into `u_bank3`'s root clock gate, a path that the bank's timing model shows 0.1 ns or more better. The reset registers also feed the trunk enable beside the clock port, so each bank's reset crosses the block.
- The power breakdown by unit and clock section does not yet follow the gated trunk and fails on run 021; the power table by unit and level passes.
- At a release the bank's design bench alone binds, and it catches 86.7% and 75% of the bank's mutants, with 98.8% of lines and 94.1% of branches.
- The AXI slave can accept a transaction at the first or second `axi_clk` edge after `rst_n` falls. It completes with SLVERR and read data 0 (review row S13), and bench test axi_reset_window checks it in each cycle of the window. The window stays because clearing the slave from the core's reset would bring back the metastability that review row S4 removes.

## Tools

The project's sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as signed off. The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator and Icarus Verilog, and the IHP SG13G2 kit in `$PDK_ROOT`. The protocol models need rumur.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs: locked limits, design rules, benches, coverage and mutants at both levels, the bank through global placement with its constraint and supply checks, early sign-off of both levels, and the floorplan and scan targets |
| `make signoff` | Both levels from RTL to GDS, `signoff run` at each level, then the gate-level and layout checks; it fails if any part fails |
| `make final-greta_bank abstract-greta_bank final-greta_pb` | Both levels to GDS, the bank's abstract in between |
| `make handoff` | The hand-off views of both levels under `build/handoff/` (`doc/integration.rst`, Hand-off views) |
| `make gatesim`, `make layout-checks` | The project's own checks on the final views (`doc/checks.rst`) |
| `make model` | Both protocol models and their deliberately broken variants |

`build/` holds every result and is not committed. A stage runs again only when the content of its inputs changes.
