Greta-PB integration notes
==========================

Greta-PB is delivered as one hard block, ``greta_pb``, 2,250 x 4,508.8 um (the final DEF's die area, 10,144,800 um2, run 036). The outline is fixed at RTL freeze. It contains its four bank partitions already placed (``u_bank0`` at the north to ``u_bank3`` at the south, each a copy of ``greta_bank``), so the chip instantiates ``greta_pb`` once and never sees a bank. Pins and registers are specified in *Greta-PB interface*, and the design and its budgets in *Greta-PB design specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Frequency
     - Requirement
   * - ``clk``
     - 100 MHz
     - Core clock.
   * - ``axi_clk``
     - 50 MHz
     - ``clk`` divided by two outside the block. Every rising edge must coincide with a rising edge of ``clk`` at the pins.

The block times every transfer between the two clocks as synchronous, with 10 ns between adjacent edges, and builds both internal trees to the same insertion delay. No signal passes between the two domains through a synchronizer. The Liberty models keep only the boundary arcs, so a chip's timing run never sees the transfers between the clocks inside the block. The block is timed with 0.5 ns of skew between the two pins in either direction, added as uncertainty to every transfer between the clocks on top of the usual 0.3 ns (setup) and 0.05 ns (hold). The chip must deliver the two clocks to the pins with matched insertion delay from the divider and keep their skew at the pins within 0.5 ns either way. ``greta_pb_clock_skew.txt`` gives the worst slack of these transfers in each direction at slow and fast with that skew included, and the skew that they tolerate. In the release run's hand-off (run 036) the transfers from ``clk`` to ``axi_clk`` (46 endpoints) keep +3.202 ns of setup and +0.959 ns of hold slack at slow and +3.749 ns and +0.067 ns at fast, and those from ``axi_clk`` to ``clk`` (285 endpoints) +1.635 ns and +1.169 ns at slow and +6.307 ns and +0.056 ns at fast, each with the 0.5 ns included. Hold at fast binds in both directions, so the block tolerates 0.567 ns with ``axi_clk`` late at its pin and 0.556 ns with it early.

In scan shift both pins carry the 25 MHz test clock, in phase.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Pin
     - Minimum length
     - Note
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Core reset, active low.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - AXI reset, active low.

Both resets may be asserted asynchronously and released at any time, in any order and with any overlap, because each is synchronized inside. Both clocks must run while a reset is asserted, because some flops are cleared through their D input. A reset of one domain alone is allowed, and its effect is given in *Greta-PB interface*. In ``test_mode`` the reset pins drive the flops' resets directly.

Pins and supply
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - Ingress (``in_*``). ``in_data[128k+127:128k]`` lies beside bank k, the control pins at the north end.
   * - east
     - Dequeue (``deq_*``) and egress (``out_*``). ``out_data[128k+127:128k]`` lies beside bank k, the control pins at the north end.
   * - north
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, AXI4-Lite (``s_axi_*``), ``irq``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``.
   * - south
     - Supply taps only.

Signal pins are on Metal3 on the west and east edges and on Metal4 on the north edge, each 1.0 um long into the block and 0.2 um wide, at the outline. The block routes on Metal2 to TopMetal2 and its abstract obstructs Metal1 to TopMetal2 over the whole outline, so the chip cannot route over it and reaches each pin from outside the outline. The block asks for no keep-out beyond its outline; its rows start at least 6 um inside it.

Supply enters through three taps per rail (VDD, VSS) on TopMetal2 on the north edge and three on the south edge. Each tap is two 25 x 10 um pins 5 um apart (55 um in all, against 4 um and 54 um in release 1.0.4's views), and the chip grid must connect all 24 pins. The block spends the whole static IR-drop limit of 2% per rail at 1.25 times full-load power inside itself, measured from these taps, so the chip's own drop up to the taps comes on top of it and is the chip's to budget.

In the release run (run 036) the block draws 170.19 mW at full load at typical: 91.44 mW in standard cells and 78.75 mW in its SRAMs, whose figure is an estimate from their Liberty (the energy of each clock edge at the state of the port's enables, times the edges counted in the power check's window, plus leakage; *Greta-PB checks*, Power table). The hand-off table ``greta_pb_power_ir.rst`` gives the same figures. At 1.25 times that, 212.7 mW at 1.2 V, each rail carries 177.3 mA, or 29.5 mA per tap if the six taps of a rail share it evenly; how the current divides between the taps was not measured. The IR-drop analyses spread that power, instance by instance (PDNSim reports 213.00 mW spread, against 1.25 times 170.19 mW, 212.74 mW), and the static drop measured from the taps is 0.504% on VDD and 0.455% on VSS, the top's own grid and the bank's added, against the 2% limit (``make ir-map``). More than half of the block's 2% is unused, but the specification does not pass it to the chip: the chip's drop up to the taps stays the chip's own budget.

Hand-off views
--------------

``make handoff`` builds both levels to GDS, writes the abstract of each level and then collects every view under ``build/handoff/``, in one folder per level. Each file name gives the level, the view and the corner or mode. The released views come from the release run recorded under ``runs/``, and the last column names that run.

.. list-table::
   :header-rows: 1
   :widths: 27 43 20 10

   * - View
     - Contents
     - Written to
     - Made by
   * - ``greta_bank.lef``
     - Abstract of the bank: pins, obstructions on Metal1 to TopMetal1, and the antenna areas of every signal pin
     - ``build/handoff/greta_bank/``
     - run 036
   * - ``greta_bank_slow.lib``, ``greta_bank_typ.lib``, ``greta_bank_fast.lib``
     - Timing model of the bank at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - ``build/handoff/greta_bank/``
     - run 036
   * - ``greta_bank.gds``
     - Layout of the bank
     - ``build/handoff/greta_bank/``
     - run 036
   * - ``greta_bank.v``
     - Final netlist of the bank, with scan, without filler cells
     - ``build/handoff/greta_bank/``
     - run 036
   * - ``greta_bank_typ.spef``, ``greta_bank_slow.spef``, ``greta_bank_fast.spef``
     - Parasitics of the bank at nominal RC, and at 1.12 and 0.88 times the nominal wire capacitance
     - ``build/handoff/greta_bank/``
     - run 036
   * - ``greta_bank_func.sdc``, ``greta_bank_shift.sdc``, ``greta_bank_bist.sdc``
     - Constraints of the bank by mode
     - ``build/handoff/greta_bank/``
     - run 036
   * - ``greta_bank_ir_vdd.png``, ``greta_bank_ir_vss.png``
     - Static IR drop of the bank's Metal1 rails at 1.25 times full-load power
     - ``build/handoff/greta_bank/``
     - run 036
   * - ``greta_pb.lef``
     - Abstract of the block for the chip: pins, the supply taps on TopMetal2, obstructions on Metal1 to TopMetal2, and the antenna areas of every signal pin
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_slow.lib``, ``greta_pb_typ.lib``, ``greta_pb_fast.lib``
     - Timing model of the block at the three corners, built on the banks' models of the same corner
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb.gds``
     - Layout of the block, with the bank's layout merged in
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb.v``
     - Final netlist of the block, in which the four banks are cells of type ``greta_bank``
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_with_banks.v``
     - The same netlist followed by the bank's final netlist, so that it holds the module ``greta_bank``
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb.def``
     - Routed DEF of the block
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_typ.spef``, ``greta_pb_slow.spef``, ``greta_pb_fast.spef``
     - Parasitics of the nets of the block outside the banks, at the same three RC corners as the bank's
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_with_banks_typ.spef``, ``greta_pb_with_banks_slow.spef``, ``greta_pb_with_banks_fast.spef``
     - Parasitics of ``greta_pb_with_banks.v`` at the three RC corners: the top's SPEF and the bank's for each of ``u_bank0`` to ``u_bank3``, merged into one file, with every net that crosses a bank pin written as one net
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_clock_skew.txt``
     - Worst setup and hold slack of the transfers between ``clk`` and ``axi_clk`` in each direction at slow and fast, and the skew between the two pins that the block tolerates each way
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_func.sdc``, ``greta_pb_shift.sdc``, ``greta_pb_bist.sdc``
     - Constraints of the block by mode
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_ir_vdd.png``, ``greta_pb_ir_vss.png``
     - Static IR drop of the top's Metal1 rails at 1.25 times full-load power, with every bank drawing its own power
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_ir_vdd_bank_pins.png``, ``greta_pb_ir_vss_bank_pins.png``
     - The same analysis on TopMetal1, which shows the drop at the banks' supply pins
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``greta_pb_power_ir.rst``
     - Table of the standard-cell power at idle, 25% load and full load with the SRAMs' and the total beside it, of the worst drop of each rail at each level and of both levels added, of the power each analysis spread against the power table, and of the supply current per tap
     - ``build/handoff/greta_pb/``
     - run 036
   * - ``SHA256SUMS``
     - Checksum of every file above
     - ``build/handoff/``
     - run 036

The GDS, netlists, SPEF and DEF are the flow's final files, copied under new names. The SPEF of the top holds only the top's own nets. A flat timing run of ``greta_pb_with_banks.v`` reads the merged SPEF of its corner once, after ``link_design greta_pb``, and never the bank's SPEF once per bank instance, because the installed OpenSTA then keeps only one half of every net that crosses a bank pin (*Greta-PB checks*, Flat timing). The merged files are made by the script that the project's flat timing check uses. The slow and fast SPEF differ from the typical one only in their capacitance unit, which the extraction scales for each corner.

The abstracts are written by OpenROAD from each level's final database, the LEF and each corner's Liberty in a session of their own (``make abstract-greta_bank`` and ``make abstract-greta_pb``). A Liberty view is a timing model made with ``write_timing_model`` on the extraction of its corner, under view constraints that hold the clocks only, so the chip applies its own drive, derate and uncertainty. Its arcs count from the clock pin and include the clock tree's insertion delay, which is also given as ``max_clock_tree_path`` and ``min_clock_tree_path``. The top's model is built on the banks' models of the same corner, and its arcs through an SRAM rest on the SRAM's Liberty, so they are estimates.

The constraints by mode differ from the sign-off constraints of the repository in one respect. The sign-off constraints count every port budget from the register nearest the mean arrival of the clock tree, which a helper of the sign-off tool finds at run time, and that helper is not delivered. The hand-off SDC of each mode is therefore written by ``write_sdc`` in OpenROAD, one session per mode, after the final database, both corner SPEF files and the mode's constraints have been read as the final stage reads them. Every budget then names that register as its reference pin. On the final databases of runs 014 and 015, for example, the ingress valid reads::

   set_input_delay 4.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_enq/dropping[11]$_DFFE_PN0P_/CLK}] [get_ports {in_valid}]

The files need no helper. Read back into OpenSTA with the final netlist of run 015 and its extraction scaled to the slow corner, the functional SDC gives the worst setup slack that sign-off reported for that top in run 016 (-0.34 ns). Because the register is chosen on each build, the SDC is valid only with the netlist and SPEF of the same run. The written reason for each exception is kept in the sign-off constraints, not in the hand-off SDC.

The IR maps and the power table come from the project's own checks: the gate-level power check (``make gatesim-power``) and the IR-drop check (``make ir-map``). The IR-drop check analyses each level at 1.25 times full-load power, with every instance drawing the power that the power table lists for it and the top drawing each bank's listed power at the bank's pins, and adds the bank's worst drop to the top's for each rail. It fails when the power spread is more than 1% off the table's. ``make handoff`` runs these checks again only when a final view is newer than their results. A check that misses its limit still leaves its figures, and the table shows the miss.

Every view is checked as it is collected, and a view that is missing, empty or does not name its design (``MACRO greta_pb`` in the LEF, ``*DESIGN "greta_pb"`` in the SPEF, ``module greta_pb`` in the netlist, for example) stops ``make handoff`` with a message that names the file. ``make handoff-faults``, which ``make handoff`` runs before it collects the views, shows that these checks stop on a missing SPEF, an empty Liberty file, the bank's netlist given as the top's, a bank SPEF without nets, which leaves a merged SPEF without the banks' nets, and an IR-drop summary that lacks a rail. Each merged SPEF must hold nets of all four bank instances.

Test
----

The block is fully scanned in 20 chains, four per bank (``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for bank k) and four for the top logic (bits 19 to 16). Shift mode is ``scan_en`` = 1 and ``test_mode`` = 1 with both clock pins at 25 MHz. ``test_mode`` holds the SRAM enables low. In functional operation both pins must be low.

The 14 SRAMs are tested by the block's own memory BIST, started and read through AXI4-Lite (``BIST_CTRL`` and ``BIST_RESULT``). A test takes about 10,300 ``clk`` cycles and discards the buffer's contents. The procedure, with the registers of *Greta-PB interface*:

1. Optionally set ``IRQ_ENABLE.BIST`` (bit 7), so that the end of the test raises ``irq``.
2. Write 1 to ``BIST_CTRL.START`` (bit 0, with ``wstrb[0]`` set). The block stops accepting ingress cells and dequeue requests, completes what it has accepted, drains the write buffers, stops the auditor and tests the memories; ``STATUS.BIST_BUSY`` (bit 16) is high meanwhile. A second start while a test runs is ignored.
3. Wait for ``STATUS.BIST_DONE`` (bit 17), or for ``irq`` with ``IRQ_STATUS.BIST`` set.
4. Read ``STATUS.BIST_FAIL`` (bit 18) and ``BIST_RESULT``: bits 3 to 0 name a failing bank, bit 4 the next-pointer memory and bit 5 the queue table.
5. Clear ``IRQ_STATUS.BIST`` by writing 1 to it. The queues are empty (``FREE_COUNT`` 1,024) and traffic has resumed; configuration and counters kept their values.

The final netlists of both levels pass this test in simulation, and a stuck bit planted in one macro model of each kind is reported in the matching ``BIST_RESULT`` bit (own checks ``gatesim-bist-greta_bank`` and ``gatesim-bist-greta_pb``, run 036).

What the chip must guarantee
----------------------------

The block is signed off with the following budgets at its pins, and the chip must keep to them. An input budget is the latest arrival after the clock edge at the pin, and an output budget is the time that the chip needs after the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Pins
     - Budget
     - Clock
   * - Ingress, in and out
     - ``in_*``
     - 4.5 ns
     - ``clk``
   * - Dequeue request, in and out
     - ``deq_*``
     - 4.0 ns
     - ``clk``
   * - Egress, out
     - ``out_*``
     - 5.0 ns
     - ``clk``
   * - AXI4-Lite and interrupt, in and out
     - ``s_axi_*``, ``irq``
     - 9.0 ns
     - ``axi_clk``
   * - Test pins outside shift
     - ``scan_*``, ``test_mode``
     - 25% of the period
     - ``clk``
   * - Every pin in shift
     -
     - 10 ns
     - 25 MHz test clock

The budgets count from the clock edge as it reaches the block's port registers, that is after the block's own clock tree, and not from the edge at the ``clk`` pin. The tree is deep, because the top's registers are balanced to the banks' flops. In the released top's Liberty models (run 036) the clock-tree path from ``clk`` runs from 2.24 to 5.71 ns at slow, 1.41 to 3.61 ns at typical and 0.93 to 2.49 ns at fast (``min_clock_tree_path`` to ``max_clock_tree_path``, rising edge), and from ``axi_clk`` from 5.40 to 5.49 ns, 3.36 to 3.42 ns and 2.28 to 2.32 ns; which registers set the short end on ``clk`` was not traced. An output such as ``out_valid`` appears 5.8 to 7.2 ns after the edge at the pin at slow, over the model's range of output load. The chip must therefore time the block with its Liberty model, whose arcs include the insertion delay (also given as ``max_clock_tree_path`` and ``min_clock_tree_path``), or advance the block's clock by that delay in its own tree. The budgets in the table hold only in that frame.

Every input is assumed to be driven by an ``sg13g2_buf_4`` and every output to see 20 fF. ``out_valid`` has no backpressure, so the egress side must take a beat in every cycle in which it is high.

Known departures and open items
-------------------------------

Each of these is also listed, with its run, in the README.

- The SRAMs are timed and their power taken from the kit's Liberty views, and they are placed and routed from its LEF abstracts. Every figure that rests on them (timing at the macro pins, the SRAMs' 78.75 mW, the IR drop that follows) is an estimate.
- Antennas: the block passes sign-off's antenna check, and the project's stricter copy of the kit's deck (``doc/checks.rst``) finds no gate over 1.1 times the ratio limit. Two gates stand between 200 and 220 on the release run's layout, both at 208.2 on Metal2 in the bank's layout, so in each of the four banks; none of the top's own gates is over 200 (run 036). The SRAMs' and the banks' input pins each have an antenna diode beside them.
- Margins are thin at the fast corner: hold +0.054 ns at the top and +0.030 ns in the bank (sign-off, run 036). The chip's own hold margin at the block's pins comes from the Liberty models, which the chip must use.
- The top's tree stage estimates the banks' clock about 0.95 ns later than extraction reads it, so the routed top misses hold on ``out_data`` from the banks, by up to 0.447 ns at slow, until the first ECO round repairs it with 901 hold buffers (runs 035 and 036). The release views include those buffers.
- The AXI slave can complete a transfer at the first or second ``axi_clk`` edge after ``rst_n`` is asserted; it answers SLVERR with read data 0 and has no effect (*Greta-PB interface*, resets). The window stays, because clearing the slave from the core's reset would let one domain's reset clear the other's flops asynchronously.
- The hand-off SDC names, for each port budget, a register of the same build, so it is valid only with the netlist and SPEF of the same run (Hand-off views).
