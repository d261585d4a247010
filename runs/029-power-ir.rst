.. Generated file: written by scripts/handoff/figures.py (make handoff) on the build of run 029, copied here unchanged below this comment.

Greta-PB power and IR drop
==========================

Standard-cell power of ``greta_pb`` on its final netlists, typical corner, from the gate-level workloads. Macros and the total are given beside it. The macros' power, and every IR figure that includes it, rests on the SRAMs' Liberty and is an estimate.

=========  ==============  ============  =====  ======  ========  =========
Load       Standard cells  Of full load  Limit  Result  Macros    Total
=========  ==============  ============  =====  ======  ========  =========
idle       11.18 mW        12.2%         15%    met     6.52 mW   17.70 mW
25% load   35.32 mW        38.4%         45%    met     9.01 mW   44.33 mW
full load  91.95 mW        100.0%                       70.85 mW  162.79 mW
=========  ==============  ============  =====  ======  ========  =========

Static IR drop at 1.25 times full-load power, worst node of each rail against 1.20 V. The top's figure is measured from its supply taps, the bank's from its own supply pins, so the two add.

============================  ====  =======  =========  =====  ======
Level                         Rail  Drop     Of supply  Limit  Result
============================  ====  =======  =========  =====  ======
greta_bank                    VDD   2.08 mV  0.173%     0.75%  met
greta_bank                    VSS   1.47 mV  0.122%     0.75%  met
greta_pb                      VDD   6.16 mV  0.513%     1.25%  met
greta_pb                      VSS   5.55 mV  0.463%     1.25%  met
greta_pb with the bank's own  VDD            0.687%     2.00%  met
greta_pb with the bank's own  VSS            0.585%     2.00%  met
============================  ====  =======  =========  =====  ======

Full-load power that the IR-drop analyses spread over the grid, before the scale, with the share of register outputs and inputs that the activity annotates.

====================================  =========  ===================
Power drawn                           Full load  Annotated
====================================  =========  ===================
bank as greta_pb/u_bank0              26.81 mW   95.0%
bank as greta_pb/u_bank1              26.72 mW   95.0%
bank as greta_pb/u_bank2              26.71 mW   95.0%
bank as greta_pb/u_bank3              26.70 mW   95.0%
top's own cells and SRAMs (greta_pb)  29.13 mW   98.3%
u_bank0 at the top                    26.81 mW   from the bank's run
u_bank1 at the top                    26.72 mW   from the bank's run
u_bank2 at the top                    26.71 mW   from the bank's run
u_bank3 at the top                    26.70 mW   from the bank's run
====================================  =========  ===================

Inputs:

- build/checks/layout/ir/greta_bank/summary.json: build/greta_bank/6_final.odb, build/greta_bank/6_final.spef, activity build/checks/gatesim/greta_pb_full.saif
- build/checks/layout/ir/greta_pb/summary.json: build/greta_pb/6_final.odb, build/greta_pb/6_final.spef, activity build/checks/gatesim/greta_pb_full.saif
- build/checks/gatesim/power/power.json
