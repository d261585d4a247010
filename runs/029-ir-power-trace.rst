Trace: the power that release 1.0's IR-drop analyses spread
============================================================

Run 029's IR-drop analyses spread 136.07 mW at full load over the grid, where the power table of the same run gives 170.07 mW (standard cells 91.95 mW, SRAMs 78.12 mW by their counted accesses) and OpenSTA's report on the flat netlists gave 162.79 mW (its SRAMs 70.85 mW). This traces the difference term by term on run 029's final views, typical corner, nominal extraction and the full-load window of the power check (10,276 to 130,276 ns). ``scripts/layout/ir_power_trace.py`` (``make ir-power-trace``) ran three sessions on run 029's build:

- flat: the power table's session, both final netlists, the merged SPEF and the top's full-load SAIF;
- bank: release 1.0's IR session of the bank (its database, its own Liberty, the functional SDC, its SPEF), once with the activity of each of ``u_bank0`` to ``u_bank3``;
- top: release 1.0's IR session of the top, whose banks have no Liberty.

The excerpts below are from its ``trace.txt``. The scratch check at the end was run by hand and is not in the repository.

Standard cells (mW)
-------------------

=======  =========  ============  ==========  =========
Level    Term       Flat session  IR session  IR - flat
=======  =========  ============  ==========  =========
top      internal   13.696        13.512      -0.184
top      switching  7.972         7.900       -0.072
top      leakage    0.010         0.010       -0.000
top      total      21.678        21.423      -0.256
u_bank0  internal   12.162        12.720      +0.558
u_bank0  switching  5.456         5.699       +0.242
u_bank0  leakage    0.007         0.007       +0.000
u_bank0  total      17.625        18.426      +0.801
u_bank1  total      17.563        18.355      +0.792
u_bank2  total      17.553        18.347      +0.794
u_bank3  total      17.534        18.330      +0.796
=======  =========  ============  ==========  =========

Banks 1 to 3 split as bank 0 does (internal +0.548 to +0.550, switching +0.244 to +0.246, leakage +0.000).

SRAMs (mW)
----------

======================  ==========  =======  ============  ==========
Instance                Kind        Counted  Flat session  IR session
======================  ==========  =======  ============  ==========
u_bank0/u_mem0/u_macro  1P_1024x64  7.756    6.935         3.694
u_bank0/u_mem1/u_macro  1P_1024x64  7.756    6.922         3.682
u_bank0/u_mem2/u_macro  1P_1024x16  2.272    1.940         1.004
u_nptr/u_macro          2P_1024x32  2.742    3.689         3.689
u_qtab/u_macro          2P_256x32   4.240    4.020         4.020
all fourteen                        78.118   70.856        41.188
======================  ==========  =======  ============  ==========

Banks 1 to 3 read as bank 0 within 0.013 mW per macro. Every SRAM figure is internal power and leakage; the macros have no switching term in either session.

======================  ====  ========  ===========  ===========  ===========
Instance                Port  Edges/us  MEN          WEN          REN
======================  ====  ========  ===========  ===========  ===========
u_bank0/u_mem0/u_macro  A     92.7      0.916/0.458  0.533/0.533  0.382/0.382
u_nptr/u_macro          A     100.0     0.379/0.379  0.284/0.284  0.095/0.095
u_qtab/u_macro          A     100.0     0.857/0.857  0.713/0.713  0.143/0.143
======================  ====  ========  ===========  ===========  ===========

Duty cycles as flat session / IR session; rising clock edges per microsecond in the flat session.

What each analysis spread (mW)
------------------------------

=======  ==========  =======  ==========
Scope    IR session  Table    Difference
=======  ==========  =======  ==========
top      29.132      28.660   +0.473
u_bank0  26.806      35.409   -8.603
u_bank1  26.722      35.348   -8.625
u_bank2  26.713      35.337   -8.624
u_bank3  26.696      35.319   -8.622
all      136.070     170.072  -34.002
=======  ==========  =======  ==========

Causes
------

1. The bank's SRAMs, -30.2 mW in all against the counted figure. Two causes add.

   - The bank's IR session has no activity on the bank's input ports. The activity file holds, under ``u_bankN``, the pins of the bank's own cells and none of its ports (in the flat session the bank's inputs take their activity from the top's registers that drive them), so all 178 data and control inputs of each bank took sta's default for an input (0.1 transitions a cycle, duty 0.5), and the port enables that depend on them came out at half their duty (MEN 0.458 against 0.916). That halves OpenSTA's SRAM figure (3.69 against 6.93 mW for a 1024x64 macro). The activity coverage check of release 1.0 counted registers and ports together and passed at 95.05%, with every port among the unannotated 5%.
   - OpenSTA's own SRAM figure is low even with the right duties. It weighs each clock edge by the product of the separate duty cycles of MEN, WEN and REN, so it books 19% of the edges as a simultaneous read and write, which the design never issues, and too few as plain writes. The counted figure takes the state of the enables at each edge from the simulation: 7.756 against 6.935 mW for a 1024x64 macro.

2. The top's SRAMs, +0.73 mW: OpenSTA's product of duty cycles again, high for the next-pointer memory (3.689 against 2.742 mW) and low for the queue table (4.020 against 4.240 mW).

3. The banks' standard cells, +0.80 mW each: the same unannotated input ports. ``scan_en``, ``test_mode``, ``rst_n`` and ``bist_start`` toggled at the default rate in the bank's session, which the flops' internal power (+0.552 mW over 3,084 scan flops) and the scan-enable buffer tree (+0.106 mW in ``sg13g2_buf_1`` behind ``scan_en`` alone) show.

4. The top's standard cells, -0.26 mW: the top's session reads no Liberty of the banks, so the bank input pins load their nets with nothing. The largest single differences are the four trunk legs that drive the banks' clock pins (-0.012 mW each) and the registers that drive the banks' addresses (``bank_push_addr``).

Nothing was read twice or left out: every leaf instance of each level appears in both sessions, and the fillers, which only the databases hold, draw no power.

Scratch check (by hand, not in the repository): in the bank's IR session with ``u_bank0``'s activity, holding ``scan_en``, ``test_mode``, ``bist_start``, the injection inputs and ``scan_in`` at 0 and ``rst_n`` at 1 brought the bank's standard cells from 18.426 to 17.520 mW (flat session 17.625 mW) and its three SRAMs to 6.935, 6.922 and 1.940 mW, the flat session's figures to the microwatt.

The fix
-------

The IR-drop analyses now read no Liberty and no activity. Each instance draws the power that the power table lists for it (``instances_full.tsv``): the flat session's figure for a standard cell, the counted figure for an SRAM. The top draws each bank's whole listed power at that bank's pins. The IR check fails when the power that PDNSim reports as spread differs from 1.25 times the table's full load of the same scope by more than 1%. On run 029's views, with commit ``5ccc48b``, the bank then spread 44.30 mW against 44.26 mW (1.25 times 35.41 mW) and the top 213.00 mW against 212.59 mW (1.25 times 170.07 mW); PDNSim prints the spread to three digits.
