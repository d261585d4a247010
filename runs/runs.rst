Runs
====

Slack in ns at slow_1p08V_125C in the functional mode. Placed runs have ideal clocks and placement parasitics, routed runs a propagated tree and extracted parasitics. Overflow is the global router's, DRC the detailed router's count. Area is the standard cells' placed area, fillers aside.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001-bank-grid
     - greta_bank
     - floorplan (grid stopped after 30 min)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 002-bank-first-placement
     - greta_bank
     - placement, checks failed
     - 1.484
     - 0
     - 
     - 
     - 
     - 
   * - 003-top-bank-registers
     - greta_pb
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - 004-bank-placed
     - greta_bank
     - placement
     - 1.036
     - 0
     - -0.354
     - 
     - 
     - 367,311
   * - 005-top-placed
     - greta_pb
     - placement
     - -10.927
     - -13,491
     - -0.408
     - 
     - 
     - 553,514
   * - 006-top-trunks
     - greta_pb
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
   * - 007-top-shortened-paths
     - greta_pb
     - placement
     - -0.420
     - -0.734
     - -0.400
     - 
     - 
     - 518,022
   * - 008-widened-bank
     - greta_bank
     - placement
     - 0.939
     - 0
     - 
     - 
     - 
     - 366,010
   * - 008-widened-bank
     - greta_pb
     - placement
     - -0.491
     - -3.565
     - 
     - 
     - 
     - 543,338
   * - 009-rtl-fixes
     - greta_bank
     - placement
     - 1.168
     - 0
     - 
     - 
     - 
     - 368,454
   * - 009-rtl-fixes
     - greta_pb
     - placement
     - 0.066
     - 0
     - 
     - 
     - 
     - 548,994
   * - 010-bank-routed
     - greta_bank
     - detailed routing
     - 0.774
     - 0
     - -0.156
     - 0
     - 0
     - 426,444
   * - 011-top-audit-fixes
     - greta_pb
     - placement
     - -0.142
     - -0.142
     - 
     - 
     - 
     - 528,469
   * - 012-bank-final
     - greta_bank
     - GDS, sign-off failed on record only
     - 0.405
     - 0
     - 0.039
     - 0
     - 0
     - 426,990
   * - 013-top-clock-and-congestion
     - greta_pb
     - global route, 71,689 then 0 overflow
     - 
     - 
     - 
     - 0
     - 
     - 
   * - 014-bank-end-pins
     - greta_bank
     - GDS, sign-off failed on clock-pin slew only
     - 0.039
     - 0
     - 0.018
     - 0
     - 0
     - 428,721
   * - 015-top-routed
     - greta_pb
     - GDS, flow timing
     - 0.142
     - 0
     - 0.028
     - 0
     - 0
     - 
   * - 016-top-signoff
     - greta_pb
     - sign-off failed: structure, crossings, slack, clocks, levels, record
     - -0.341
     - -3.682
     - 0.032
     - 0
     - 0
     - 623,280
   * - 017-idle-power-breakdown
     - greta_pb
     - power breakdown of the final views of runs 014 and 015
     - 
     - 
     - 
     - 
     - 
     - 
   * - 018-corner-rc
     - both
     - flow extraction and timing against sign-off on the final databases; ECO with slow RC on a copy of the top's route
     - +0.097
     - 0
     - 0.024
     - 
     - 0
     - 
   * - 019-bank-span-split
     - greta_bank
     - sign-off passed
     - +0.039
     - 0
     - 0.030
     - 0
     - 0
     - 427,128
   * - 020-top-detours
     - greta_pb
     - detailed route, ECO stopped
     - -4.696
     - -794.6
     - -0.470
     - 0
     - 0
     - 
   * - 021-top-band-routing
     - greta_pb
     - sign-off failed: crossings, electrical (both on the pending list afterwards); slack open
     - -0.586
     - -20.4
     - -0.016
     - 0
     - 0
     - 648,216
   * - 022-reset-trunk-and-estimates (bank)
     - greta_bank
     - final, scratch build; whole sign-off run failed on gatesim (reset start, fixed after) and record
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 022-reset-trunk-and-estimates (top b)
     - greta_pb
     - final, scratch build; sign-off run lost with the machine
     - -0.245
     - -0.25
     - +0.034
     - 0
     - 
     - 
   * - 023-clean-signoff (bank)
     - greta_bank
     - clean make signoff at 3adffd3: SIGNOFF PASS
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 023-clean-signoff (top)
     - greta_pb
     - clean make signoff at 3adffd3: detailed route extracted; the ECO stopped (RSZ-0074), not judged
     - -0.583
     - -32.4
     - -1.060
     - 0
     - 
     - 
   * - 024-trunk-legs
     - greta_pb
     - final after two ECO rounds, scratch build; sign-off had no verdict at landing (clocks open on port skew, pending; LVS, DRC, gate-level still running)
     - +0.163
     - 0
     - +0.054
     - 0
     - 0
     - 
   * - 025-clean-signoff
     - greta_bank
     - clean ``make signoff``: SIGNOFF PASS, and with the release bars
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 025-clean-signoff
     - greta_pb
     - clean ``make signoff``: SIGNOFF FAIL on slack alone (one scan path into a bank reset flop)
     - -0.440
     - -0.44
     - +0.051
     - 0
     - 0
     - 635,027
   * - 026-scan-latch
     - greta_pb
     - final after one ECO round (the second passed it on), restarted from the scan stage on run 025's placement; sign-off fails only its record check (run not recorded)
     - +0.022
     - 0
     - +0.050
     - 0
     - 0
     - 633,500
   * - 027-clean-signoff
     - greta_bank
     - clean ``make signoff`` at ``c6fde0d``: SIGNOFF PASS
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 027-clean-signoff
     - greta_pb
     - clean ``make signoff`` at ``c6fde0d``: SIGNOFF PASS; the strict antenna deck fails (own check)
     - +0.022
     - 0
     - +0.050
     - 0
     - 0
     - 633,500
   * - 028-sram-pin-diodes
     - greta_pb
     - final after one ECO round, restarted from global routing on run 026's tree with a diode at each SRAM input pin; sign-off fails only its record check (run not recorded); strict antenna deck passes
     - +0.127
     - 0
     - +0.054
     - 0
     - 0
     - 640,370
   * - 029-release
     - greta_bank
     - clean ``make signoff`` at ``1c65521``: SIGNOFF PASS, and with the release bars; release 1.0
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 029-release
     - greta_pb
     - clean ``make signoff`` at ``1c65521``: SIGNOFF PASS, and with the release bars; every own check passes; release 1.0
     - +0.127
     - 0
     - +0.054
     - 0
     - 0
     - 640,370
   * - 030-release
     - greta_bank
     - clean ``make signoff`` at ``5ccc48b``: SIGNOFF PASS, and with the release bars; release 1.0.1, run 029's layout and figures
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 030-release
     - greta_pb
     - clean ``make signoff`` at ``5ccc48b``: SIGNOFF PASS, and with the release bars; every own check passes, the IR maps spread the power table's full load; release 1.0.1
     - +0.127
     - 0
     - +0.054
     - 0
     - 0
     - 640,370
   * - 031-clean-signoff
     - greta_bank
     - clean ``make signoff`` at ``bb6b67f``: run 030's layout; SIGNOFF FAIL on gatesim alone (the refill assertion read before reset)
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 031-clean-signoff
     - greta_pb
     - clean ``make signoff`` at ``bb6b67f``: SIGNOFF FAIL on electrical (one net 2.612 ns against a slew limit of 2.507 ns) and levels
     - +0.182
     - 0
     - +0.048
     - 0
     - 0
     - 640,661
   * - 031-clean-signoff
     - greta_bank
     - run 032, clean ``make signoff`` at ``90c8da3``: SIGNOFF PASS (28 checks); stopped in the top's routing
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 033-clean-signoff
     - greta_bank
     - clean ``make signoff`` at ``f708c51``: SIGNOFF PASS (28 checks), and with the release bars (29); run 030's layout
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,320
   * - 033-clean-signoff
     - greta_pb
     - clean ``make signoff`` at ``f708c51``: design failed (an ``ifndef SYNTHESIS`` block without an assertion); electrical and slack passed; stopped (flow's final figures)
     - +0.224
     - 0
     - +0.048
     - 0
     - 0
     - 640,739
   * - 034-release
     - greta_bank
     - clean ``make signoff`` at ``310f275``: SIGNOFF PASS, and with the release bars; every own check passes; release 1.0.2
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,317
   * - 034-release
     - greta_pb
     - clean ``make signoff`` at ``310f275``: SIGNOFF PASS, and with the release bars; every own check passes; ``make handoff`` with the merged SPEF and the clock-skew report; release 1.0.2
     - +0.224
     - 0
     - +0.048
     - 0
     - 0
     - 640,739
   * - 035-release
     - greta_bank
     - clean ``make signoff`` at ``921587d``: SIGNOFF PASS, and with the release bars; every own check passes; release 1.0.3
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,317
   * - 035-release
     - greta_pb
     - clean ``make signoff`` at ``921587d``: SIGNOFF PASS, and with the release bars; every own check passes; ``make handoff``; release 1.0.3
     - +0.200
     - 0
     - +0.054
     - 0
     - 0
     - 641,343
   * - 036-release
     - greta_bank
     - clean ``make signoff`` at ``0c2472d``: SIGNOFF PASS, and with the release bars; every own check passes; layout byte for byte run 035's; release 1.0.4
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,317
   * - 036-release
     - greta_pb
     - clean ``make signoff`` at ``0c2472d``: SIGNOFF PASS, and with the release bars; every own check passes; ``make handoff``; layout byte for byte run 035's; release 1.0.4
     - +0.200
     - 0
     - +0.054
     - 0
     - 0
     - 641,343
   * - 037-trunk-slit
     - greta_bank
     - ``make signoff`` from a fresh clone, layout of ``31c360d`` signed off at ``e563f41``: SIGNOFF PASS, and with the release bars; sign-off figures and final picture the same as run 036's
     - +0.806
     - 0
     - +0.030
     - 0
     - 0
     - 432,317
   * - 037-trunk-slit
     - greta_pb
     - the same run, trunk slits at 5 um: SIGNOFF PASS; no TM2.bR item; own checks pass (layout checks by hand); release bars and hand-off not run
     - +0.095
     - 0
     - +0.054
     - 0
     - 0
     - 641,477
