.. Generated file: written by scripts/handoff/figures.py (make handoff) on the build of run 030, copied here unchanged below this comment.

Greta-PB power and IR drop
==========================

Standard-cell power of ``greta_pb`` on its final netlists, typical corner, from the gate-level workloads. The SRAMs (the Liberty's energy of each clock edge at the state of the port's enables, times the edges counted in the window, plus leakage) and the total are given beside it. The SRAMs' power, and every IR figure that includes it, rests on their Liberty and is an estimate.

=========  ==============  ============  =====  ======  ========  =========
Load       Standard cells  Of full load  Limit  Result  SRAMs     Total
=========  ==============  ============  =====  ======  ========  =========
idle       11.18 mW        12.2%         15%    met     1.58 mW   12.76 mW
25% load   35.32 mW        38.4%         45%    met     21.41 mW  56.73 mW
full load  91.95 mW        100.0%                       78.12 mW  170.07 mW
=========  ==============  ============  =====  ======  ========  =========

Static IR drop at 1.25 times full-load power, worst node of each rail against 1.20 V. The top's figure is measured from its supply taps, the bank's from its own supply pins, so the two add.

============================  ====  =======  =========  =====  ======
Level                         Rail  Drop     Of supply  Limit  Result
============================  ====  =======  =========  =====  ======
greta_bank                    VDD   2.26 mV  0.188%     0.75%  met
greta_bank                    VSS   1.47 mV  0.122%     0.75%  met
greta_pb                      VDD   6.47 mV  0.539%     1.25%  met
greta_pb                      VSS   5.79 mV  0.482%     1.25%  met
greta_pb with the bank's own  VDD            0.728%     2.00%  met
greta_pb with the bank's own  VSS            0.605%     2.00%  met
============================  ====  =======  =========  =====  ======

Power that the IR-drop analyses spread over each rail, against 1.25 times the power table's full load of the same scope. PDNSim prints the power spread to three digits. The check fails beyond 1%.

===============================================  ====  ================  =========  =================
Analysis                                         Rail  Table, full load  Spread     Against the table
===============================================  ====  ================  =========  =================
greta_bank as u_bank0, the copy that draws most  VDD   35.41 mW          44.30 mW   +0.09%
greta_bank as u_bank0, the copy that draws most  VSS   35.41 mW          44.30 mW   +0.09%
greta_pb with its four banks                     VDD   170.07 mW         213.00 mW  +0.19%
greta_pb with its four banks                     VSS   170.07 mW         213.00 mW  +0.19%
===============================================  ====  ================  =========  =================

Supply current at 1.25 times full load: 177.2 mA per rail, 29.5 mA per tap on average over the top's 6 taps of each rail.

Inputs:

- build/checks/layout/ir/greta_bank/summary.json: build/greta_bank/6_final.odb, build/checks/gatesim/power/instances_full.tsv, build/checks/gatesim/power/table.csv
- build/checks/layout/ir/greta_pb/summary.json: build/greta_pb/6_final.odb, build/checks/gatesim/power/instances_full.tsv, build/checks/gatesim/power/table.csv
- build/checks/gatesim/power/power.json
