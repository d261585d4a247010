Greta-PB checks
===============

Gate-level checks
-----------------

Our own checks simulate the final netlists beside the sign-off command: a scan shift through every chain, a four-state simulation after reset, the memory test of each level's testbench with and without a planted fault, and three runs of the top testbench that measure the dequeue latency, the data macro enables and the standard-cell power. Two scripts then break the power down and put it in one table with the SRAMs' estimate. They read ``build/LEVEL/6_final.v`` and ``6_final.spef`` (nominal extraction), and the top's netlist is linked with the bank's own, which defines ``greta_bank``. ``make gatesim`` (in ``scripts/gatesim.mk``) runs all of them. Each check exits non-zero when it misses or can't run, and then keeps a row in ``signoff/pending`` under its key, with its figure. The row is cleared when the check passes. Reports and logs are written under ``build/checks/gatesim/``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Check
     - Target
     - Key
     - Fails on
   * - Scan shift
     - ``gatesim-scan-LEVEL``
     - ``gatesim_scan_LEVEL``
     - a chain that forks, ends before a ``scan_out`` pin or inverts, a scan flop on no chain, a chain that loses the pattern or shifts it in a number of cycles other than its flop count
   * - Four-state after reset
     - ``gatesim-four-state-LEVEL``
     - ``gatesim_four_state_LEVEL``
     - a control output, or a data output that the interface resets to 0, X or Z in any cycle after the resets are released
   * - Dequeue latency
     - ``gatesim-latency``
     - ``gatesim_latency``
     - ``deq_latency_cycles`` over 9, or a failing bench run
   * - Macro enables
     - ``gatesim-enables``
     - ``gatesim_enables``
     - a data macro enabled in more or fewer cycles than the bench's accesses to it, or in BIST
   * - Memory test
     - ``gatesim-bist-LEVEL``
     - ``gatesim_bist_LEVEL``
     - a failing clean run, a test that does not reach every SRAM, or a planted stuck bit that is not reported exactly as listed
   * - Standard-cell power
     - ``gatesim-power``
     - ``gatesim_power``
     - idle over 15% or 25% load over 45% of full load, or an activity file that doesn't match the netlist
   * - Power breakdown
     - ``gatesim-power-breakdown``
     -
     - units or sections that don't add up to the power check's total, a clock-tree cell that can't be placed in a section, a missing section, or a bank ``clk`` pin that is not driven through the trunk gate and the trunk buffers alone
   * - Power table
     - ``gatesim-power-table``
     -
     - a missing or mismatched input: the power check's report, logs or activity, the breakdown, or an SRAM Liberty

The cells are modelled from the typical Liberty by ``scripts/gatesim/cell_models.py``, one zero-delay module per cell, with flops and latches that update with non-blocking assignments. The IHP models can't serve here, because their functions run through the delayed copies of their timing checks, and Icarus loses data behind a clock tree with them. The generated models give X on a flop whose reset or clock is unknown, so they are pessimistic enough for the four-state check. The SRAMs use the kit's functional models.

Scan shift
~~~~~~~~~~

``scan_chains.py`` finds the chains in the netlist itself. From each ``scan_in`` pin it follows the net through buffers and inverters to the one scan data pin that it reaches (``SCD`` of a scan flop, ``D`` of a lockup latch, a ``scan_in`` pin of a bank, or a ``scan_out`` pin), and from a flop it goes on from its outputs in the same way. At the top, a chain enters a bank at its ``scan_in`` pin and leaves it at the matching ``scan_out``. Functional loads are passed over, so a chain that forks or stops is reported at the cell where it does, and every scan flop of the design must be on exactly one chain.

The netlist is then shifted in Verilator with ``scan_en`` and ``test_mode`` as the shift mode's SDC sets them by case analysis, both clocks at its 40 ns, and the resets held inactive. Every chain gets its own 64-bit LFSR sequence, one bit each cycle, for the longest chain plus 300 cycles. Each ``scan_out`` must repeat its ``scan_in`` sequence with a delay of exactly as many cycles as the chain has flops. Lockup latches add no cycle.

Four-state after reset
~~~~~~~~~~~~~~~~~~~~~~

``four_state.py`` simulates the netlist in Icarus from an unknown state. Every input is held at a known value (the functional mode, no traffic), both clocks run from the start, and both resets are asserted for 20 core cycles, longer than either minimum length. After the release, every output is sampled in the middle of each of 200 core cycles. The classes of the outputs follow *Greta-PB interface* (Ports and Bank partition).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Class
     - ``greta_pb``
     - ``greta_bank``
   * - Never unknown
     - ``in_ready``, ``deq_ready``, ``deq_nonempty``, ``out_valid``, ``out_eop``, ``out_error``, ``irq``, the AXI ``ready`` and ``valid`` outputs, and ``out_data`` and ``out_queue``, which are 0 after reset
     - ``out_corrected``, ``out_uncorrectable``, ``bist_done``, ``bist_fail``, and ``out_data``, which is 0 after reset
   * - Unknown only while its valid is low
     - ``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``
     -
   * - Not checked
     - ``scan_out``
     - ``scan_out``

An output port that is in no class stops the check, so a new port has to be classed first. The report also counts the checked outputs that are unknown before the first reset, which shows that the simulation starts from X.

Top testbench runs
~~~~~~~~~~~~~~~~~~

``top_bench.py`` builds the top testbench (``tb/greta_pb_tb.sv``) around the netlists in Verilator, once for all three checks, with a monitor bound into it. At each rising edge of ``clk``, before any flop updates, the monitor counts the cells accepted for a valid queue, the egress beats, and for each data macro (``RM_IHPSG13_1P_*`` in every bank) the cycles with ``A_MEN`` high, with ``A_REN`` or ``A_WEN`` as well, and with its BIST port enabled.

The latency check runs ``+test=latency`` and takes the testbench's ``FIGURE deq_latency_cycles``. The limit is 9 cycles.

The enable check runs the full-load workload (``+test=workload``). Every accepted cell is written once into each data macro and every beat is read once from each, so each macro must be enabled in exactly as many cycles as cells plus beats, with reads equal to beats and writes equal to cells. The counts cover the whole run, including the drain at its end.

Memory test
~~~~~~~~~~~

``bist.py`` runs the memory test of each level's own testbench on its final netlist. At the top this is ``+test=bist`` of the top testbench on the top's netlist with the bank's linked, in the same Verilator build as the other top runs. In the bank it is ``+test=bist`` of ``tb/greta_bank_tb.sv`` on the bank's netlist alone. The bank testbench expects ``scan_out`` at 0 outside shift, as the RTL ties it before stitching, while on the netlist each pin carries the last flop of its chain. The bank's build therefore reads a run-time copy of the netlist in which the ``assign scan_out[N]`` lines drive 0. The chains themselves are judged by the scan check.

A monitor bound into each testbench counts the cycles in which each SRAM has its BIST port enabled, and every SRAM must have at least two cycles a word, which any march needs. At the top it also records every AXI read of ``STATUS``, ``IRQ_STATUS`` and ``BIST_RESULT``, with ``irq`` at the handshake. The first read of ``STATUS`` with ``BIST_DONE`` set and ``BIST_BUSY`` clear marks the end of the first test, and the next read of ``BIST_RESULT`` is its result. In the bank the result is ``bist_fail`` at the first rise of ``bist_done``.

The clean run must pass the testbench with ``BIST_RESULT`` 0 and ``STATUS.BIST_FAIL`` clear, and at the top ``irq`` must be high with ``IRQ_STATUS.BIST`` set, which the testbench enables.

For the planted runs the SRAM models are the kit's, with each behavioural core replaced by a run-time copy that can hold one stuck bit. Plusargs choose the bit, with the instance named below the testbench's ``dut``:

.. code-block:: text

   +sram_fault=u_bank2.u_mem1/u_macro +sram_fault_word=613 +sram_fault_bit=41 +sram_fault_value=1

The core that matches prints the plant, and a run in which not exactly one core does so fails. The bit is written again at every falling clock edge while the SRAM's BIST port is selected, so every write of the march leaves it stuck and the next read finds it. We hold it only then, because the testbench checks the traffic before and after the test against its model, and a stuck bit in the next-pointer memory would cut queues and end the run before the test starts. A planted run stops at the first result (``+stop_after_test``) and must report exactly its SRAM. The plants are listed in ``scripts/gatesim.mk`` as ``GATESIM_PLANTS_LEVEL``, one ``INSTANCE:WORD:BIT:VALUE:EXPECTED`` each.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Level
     - Planted bit
     - Expected
   * - top
     - ``u_bank2.u_mem1/u_macro`` (1024x64) word 613 bit 41 stuck at 1
     - ``BIST_RESULT`` 0x04, ``BIST_FAIL`` set, ``irq`` high
   * - top
     - ``u_bank1.u_mem2/u_macro`` (1024x16) word 77 bit 5 stuck at 0
     - ``BIST_RESULT`` 0x02, the same
   * - top
     - ``u_nptr/u_macro`` (two-port 1024x32) word 500 bit 17 stuck at 1
     - ``BIST_RESULT`` 0x10, the same
   * - top
     - ``u_qtab/u_macro`` (two-port 256x32) word 200 bit 3 stuck at 0
     - ``BIST_RESULT`` 0x20, the same
   * - bank
     - ``u_mem0/u_macro`` (1024x64) word 5 bit 0 stuck at 0
     - ``bist_fail`` 1
   * - bank
     - ``u_mem2/u_macro`` (1024x16) word 77 bit 5 stuck at 1
     - ``bist_fail`` 1

``BIST_RESULT`` has one bit per bank, so a fault in a bank's 1024x16 SRAM reads the same as one in either 1024x64 SRAM. Which SRAM of a bank failed can't be told from the registers or from the bank's pins.

Power
~~~~~

The power check runs the workload at full load, at 25% (``+load=25``) and idle (``+test=idle``). Each run writes a SAIF file of the workload's measurement window, from ``FIGURE load_start_ns`` to ``load_end_ns`` (12,000 cycles), which the first full-load run prints. The activity is traced at every port and at the output of every flop, latch and clock gate. OpenSTA's ``read_saif`` annotates only pins, so ``saif.py`` writes each traced net as the output pin of the cell that drives it. OpenSTA propagates the activity through the combinational cells. OpenSTA can't read a ``/`` in a SAIF name, and the flat netlists are full of them, so such an instance name is written in quotes with the divider escaped.

``power.tcl`` then reads the netlists, the typical Liberty of the cells and SRAMs, the top's functional SDC, the top's SPEF and the bank's SPEF at each of ``u_bank0`` to ``u_bank3``, and the SAIF file, and runs ``report_power``. Standard-cell power is the sum of the Sequential, Combinational and Clock groups, without the SRAMs' Macro group. A SPEF line or SAIF pin that matches nothing in the netlist stops the check.

The full-load files stay in ``build/checks/gatesim/``: ``greta_pb_full.saif`` with the top at its root (``greta_pb``), and ``greta_bank_full.saif`` with ``u_bank0`` at its root as ``greta_bank``.

Power breakdown
~~~~~~~~~~~~~~~

``power_breakdown.py`` splits the power check's standard-cell power by unit and by section of the clock network. It reads the same netlists, the merged SPEF and the three SAIF files that the power check left, and one sta session (``power_breakdown.tcl``) writes the power of every leaf cell under each workload. The script traces both clock trees from the ``clk`` and ``axi_clk`` ports through buffers, clock gates and the banks' ``clk`` pins, and puts every buffer, gate and flop clock pin into a section. The switching power of a clock net goes with the buffer or gate that drives it. A flop's clock-pin share is an energy per edge, taken from the flops that are clocked at idle with still outputs, times the clock rate at its pin, and the rest of its power counts as data toggling.

In the top, ``clk`` enters the trunk gate straight from the port. The gate is ``u_trunk_gate.u_icg`` (an ``sg13g2_slgcp_1``) in the final netlist, and its output runs through the trunk buffers (``block_trunk_*``) to the four banks' ``clk`` pins. The gate is a section of its own, "bank trunk gate", and the buffers behind it are "bank trunk". The other top sections are the root delay buffers, the other clock gates, and the buffers and flop clock pins on the ungated and the gated branches. Inside the banks the root gate and the group gates are sections, and each buffer and flop clock pin is on the bank's ungated branch, behind its root gate alone or behind group gates. These bank sections describe the bank's own gating, so they all sit behind the trunk gate as well.

Each bank ``clk`` pin must hang on trunk buffers alone, with the trunk gate above them and nothing above the gate but root delay buffers. A pin fed from any other buffer, through another gate, or by trunk buffers that bypass the trunk gate fails the check, and so does a design in which a required section is missing (the trunk gate is one of them). The breakdown also fails when the cells miss ``report_power`` or ``power.json``, or the traced buffers and gates miss the Clock group, by more than 1%. It can't run, and fails, on a flop that no clock port reaches, a clock-tree cell that is neither a buffer, a gate nor a clock pin, a SAIF whose pins are not all annotated, or a SPEF line that matches nothing. It writes ``power/breakdown.txt`` and ``power/breakdown.json``, which the power table reads.

Power table
~~~~~~~~~~~

``power_table.py`` puts the power check's totals, the breakdown's units and clock-network sections and an estimate of the SRAMs' power into one table, ``power/table.txt`` with ``power/table.csv`` beside it. The rows are by level (top logic, each bank), by unit (each top unit with its glue and clock tree, and each bank's units) and by clock-network section. Each row carries the cell corner that the sta sessions read, the RC corner of the parasitics (nominal for ``6_final.spef``, slow or fast for the flow's scaled copies) and the workload window of each run, from its ``FIGURE load_start_ns`` and ``load_end_ns``. The CSV has one line per row and workload.

The SRAM figures are estimates. The monitor of the top testbench counts the rising edges at each SRAM port's clock inside the window, by the state of the port's ``MEN``, ``WEN`` and ``REN``. Each count is multiplied by the clock pin's ``internal_power`` for that state in the SRAM's Liberty at the same corner, and the SRAM's leakage is added. Address and data pin energy is left out. At the typical corner a 1024x64 write costs 110.9 pJ and a read 91.8 pJ, so at full load (38.25 M writes and as many reads a second) each 1024x64 SRAM draws about 7.8 mW.

This count is the block's one method for the SRAMs. OpenSTA's Macro group in ``report_power`` is not used anywhere: it weighs each clock edge by the product of the separate duty cycles of ``MEN``, ``WEN`` and ``REN``, so it books edges as simultaneous reads and writes, which the design never issues, and it differs from the count by up to 35% for a macro (the trace on run 029's views, in the run records). The block's full-load power is the table's "Full power by level" total: the standard cells of the power check plus the SRAMs by this count.

Beside the rows by level, unit and section, the table gives the SRAMs of each level and each level's whole power (standard cells and SRAMs), and it writes ``power/instances_full.tsv``, the full-load power of every leaf instance: a standard cell's from the breakdown's sta session, an SRAM's from its count. The listing must add up to the table's total of each level within 0.1%. The IR-drop analyses spread exactly this listing.

The table fails when an input is missing or comes from another run: a ``power.json`` without its views, a workload log without its window or SRAM counts, a breakdown whose netlists or activity files are not the power check's, sessions at different corners, or levels that don't add up to the power check's total within 0.1%.

Bad inputs
~~~~~~~~~~

``make gatesim-faults`` gives the scan and four-state checks edits of the bank's final netlist and the latency check a transcript, and expects each to fail with its message. ``make gatesim-faults-bench`` does the same for the enable and power checks on the final netlists, each with a build of the testbench of its own, which takes about ten minutes. ``make gatesim-faults-power`` gives the power table a missing breakdown and the breakdown an edit of the top's final netlist, with the activity and parasitics that ``gatesim-power`` left. An edit file lists the pin connections that the script changes in a copy of the netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Bad input
     - Expected message
   * - ``scan_flop_capturing``
     - ``SCE`` of flop ``cmd_addr[1]`` tied low (``tests/cases/scan_flop_capturing.edit``), so the chain traces whole but loses the pattern
     - ``does not return the pattern``
   * - ``scan_broken_link``
     - ``SCD`` of the same flop tied low (``tests/cases/scan_broken_link.edit``)
     - ``without reaching a scan_out port``
   * - ``four_state_unknown_flag``
     - the reset pin of the ``out_uncorrectable`` flop left floating (``tests/cases/four_state_unknown_flag.edit``)
     - ``out_uncorrectable from cycle``
   * - ``deq_latency_late``
     - a latency run's transcript with the figure at 10 cycles (``tests/cases/deq_latency_late.log``)
     - ``dequeue latency 10 cycles``
   * - ``macro_enable_stuck``
     - ``A_MEN`` of ``u_mem0`` tied high (``tests/cases/macro_enable_stuck.edit``)
     - ``u_bank0.u_mem0/u_macro enabled in``
   * - ``power_gates_open``
     - ``GATE`` of the bank's root gate and of its six pipeline register gates tied high, which keeps the function (``tests/cases/power_gates_open.edit``)
     - ``idle at``
   * - ``bist_plant_wrong_bank``
     - a stuck bit in bank 1's ``u_mem0`` that the check is told to expect in bank 2 (``tests/cases/bist_plant_wrong_bank.plant``), run by ``make gatesim-faults-bist`` on the memory test's build of the top testbench
     - ``BIST_RESULT 0x02, expected 0x04``
   * - ``power_table_without_breakdown``
     - the power table given a breakdown file that does not exist
     - ``is missing or empty``
   * - ``trunk_gate_bypassed``
     - the ``A`` pin of trunk buffer ``block_trunk_0_1_in_0`` moved to the ``clk`` port (``tests/cases/trunk_gate_bypassed.edit``), so ``u_bank2``'s branch of the trunk runs without the trunk gate
     - ``u_bank2/clk is not driven through the trunk gate``

Runs so far
~~~~~~~~~~~

The top has no final netlist yet, so no check has run on both final levels. The bank's own checks ran on its final netlist of run 012 and again on that of run 014, with the same results. The testbench runs used the placed top of run 011, which has no scan chains and no clock tree of its own, with a bank netlist linked under it. Their power figures are those of ``u_bank0`` alone, with the bank's SPEF, because the top has no SPEF yet (``top_bench.py power --top greta_bank --instance u_bank0``). They are estimates of the bank's share, and say nothing yet of the top's own cells. The SRAMs' power is left out of every figure.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Check
     - Netlist
     - Result
   * - Scan shift, bank
     - final bank of runs 012 and 014
     - four chains of 772, 772, 772 and 773 flops with 24 lockup latches, all 3,089 scan flops on a chain, each chain returns the pattern after as many cycles as it has flops. Pass
   * - Scan shift, top
     - placed top of run 011 with the routed bank of run 010
     - chains 0 to 15 traced through the four banks (772 or 773 flops each). Chain 16 ends at its own ``scan_in`` pin, because the top's chains are stitched only in its scan stage. Fail, as it must be before that stage
   * - Four-state, bank
     - final bank of runs 012 and 014
     - all 5 checked outputs unknown before reset, none in the 200 cycles after it. Pass
   * - Four-state, top
     - placed top of run 011 with the routed bank of run 010
     - all 14 checked outputs unknown before reset, none in the 200 cycles after it. Pass
   * - Dequeue latency
     - placed top of run 011 with the final bank of run 012
     - 7 cycles. Pass
   * - Macro enables
     - placed top of run 011 with the final bank of run 012
     - each of the 12 data macros enabled in 9,944 cycles, for 4,972 writes and 4,972 reads, the bench's 4,972 cells and 4,972 beats. Pass
   * - Standard-cell power, ``u_bank0``
     - placed top of run 011 with the final bank of run 012 and its SPEF
     - idle 1.79 mW (10.0% of full load), 25% load 6.24 mW (34.9%), full load 17.87 mW, with 6,673 pins annotated in each run. Pass for the bank's share

We also read the whole block's activity from the same three runs into OpenROAD by hand, with the top's placed netlist and the bank's final one linked, but without any parasitics, because the top has none yet, and with the top's ideal clocks. The standard cells drew 13.2 mW idle, 28.1 mW at 25% load and 68.6 mW at full load, so idle is at 19.3% of full load, over the limit, and 25% load at 40.9%. Most of the idle power is the top's flops, whose clock pins toggle in every cycle (Sequential 8.3 mW idle, of which the four banks draw about 2.2 mW). This is an estimate, but it shows that the top's own clock gating decides the idle target.

The bank's full-load activity of this run is in ``build/checks/gatesim/greta_bank_full.saif``. The top's file is written only by a run on the top's final netlist.

Every bad input failed with its message. The four of ``make gatesim-faults`` ran on the final bank of run 014. The enable and power cases ran by hand on the placed top of run 011 with that bank, the power case at ``u_bank0``: ``u_mem0`` was enabled in 13,379 cycles for 9,944 accesses in each bank, and with the gates open the bank drew 42.9% of full load at idle and 58.1% at 25% load.

Memory test and power table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test, its bad input and the power table were run with ``make -f scripts/gatesim.mk`` on copies of the final netlists and SPEF of runs 014 (bank) and 015 (top), with the top testbench of commit ``cded18f``, ``GATESIM`` pointing at the copies' folder and the pending rows written to a file of their own (``GATESIM_PENDING``). The top's netlist is older than the RTL of that commit, so the trunk gate and ingress sleep are not in it. The top testbench took 10.5 minutes to build, and each memory test run about 24 s (a planted run about 12 s).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``gatesim-bist-greta_pb``
     - clean run passes (memory test 10,306 cycles, ``BIST_RESULT`` 0, ``irq`` high), all 14 SRAMs tested for at least 2,560 cycles. The four plants give ``BIST_RESULT`` 0x04, 0x02, 0x10 and 0x20 with ``BIST_FAIL`` set and ``irq`` high, as listed. Pass
   * - ``gatesim-bist-greta_bank``
     - clean run passes (marches of 10,246 cycles, ``bist_fail`` 0, and 1 in test mode as the testbench expects), the three SRAMs tested for 32,018 cycles. Both plants give ``bist_fail`` 1. Pass
   * - ``gatesim-faults-bist``
     - ``bist_plant_wrong_bank`` reports ``BIST_RESULT`` 0x02 against the expected 0x04. Detected
   * - ``gatesim-power``
     - idle 23.09 mW (24.2% of full load), 25% load 42.88 mW (44.9%), full load 95.47 mW. Fail on idle, as in run 016
   * - ``gatesim-power-breakdown``
     - every unit and section adds up, idle within 0.0043% of the power check. Pass
   * - ``gatesim-power-table``
     - written, with the figures below. The window is 10,276 to 130,276 ns in every run
   * - ``power_table_without_breakdown``
     - run by hand with the command of ``gatesim-faults``. Detected

The power table's rows by level, in mW, at typ_1p20V_25C with nominal RC:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Idle
     - 25% load
     - Full load
   * - top logic (standard cells)
     - 16.00
     - 17.93
     - 24.50
   * - each bank (standard cells)
     - 1.77
     - 6.20 to 6.25
     - 17.71 to 17.78
   * - standard cells, all
     - 23.09
     - 42.88
     - 95.47
   * - SRAMs, estimate
     - 1.59
     - 21.46
     - 78.45

Of the SRAMs' full-load estimate, the eight 1024x64 SRAMs draw 62.05 mW (7.76 mW each, for 4,590 reads and 4,591 writes each in the window) and the four 1024x16 SRAMs 9.09 mW. At idle the queue table draws 1.58 mW, because the auditor reads and writes it 6,475 times in the window while no traffic runs.

The bank's memory test could not run on its netlist as the testbench stands, because the testbench requires ``scan_out`` at 0 and fails within the first 40 cycles on the stitched chain ends. The copy with the ports tied is what we ran instead.

Power breakdown on run 021
~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown and the table were run with ``make -f scripts/gatesim.mk`` on the final netlists of run 021 (``build/greta_pb/6_final.v`` with ``build/greta_bank/6_final.v``) and on the SAIF files, merged SPEF and ``power.json`` that run 021's ``gatesim-power`` left in ``build/checks/gatesim/power/``, with ``GATESIM_BREAKDOWN_OUT``, ``GATESIM_BREAKDOWN_REPORT`` and ``GATESIM_TABLE`` pointing outside ``build/``. Each run of the breakdown took about 80 s. The breakdown passes: the cells add up to the power check's total within 0.0025% at every load, the traced tree matches the Clock group, and all four bank ``clk`` pins are driven from ``clk`` through the trunk gate and twelve trunk buffers. The table passes with the same sections.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Section (mW, typical corner)
     - Idle
     - 25% load
     - Full load
   * - bank trunk gate (1 cell)
     - 0.0015
     - 0.0083
     - 0.0161
   * - bank trunk (26 buffers)
     - 0.00004
     - 0.377
     - 0.832
   * - clock network, both clocks
     - 10.077
     - 19.821
     - 39.883
   * - standard cells
     - 10.926
     - 35.223
     - 91.854

The trunk gate stays closed for the whole idle window, so the trunk draws only leakage there and the gate only the internal power of its clock pin. Most of the idle clock power is now the top's own ungated tree: 5.989 mW in its upper buffers, 1.317 mW in its leaf buffers and 1.470 mW at the clock pins of its 336 flops and latches on the ungated branch.

``make gatesim-faults-power`` ran with ``GATESIM`` pointing outside ``build/`` and ``GATESIM_POWER`` at run 021's folder. Both cases were detected. With the trunk bypassed, only ``u_bank2/clk`` is reported, with its path ``clk block_trunk_0_1_in_0 block_trunk_0_1_leg_0 block_trunk_0_1_leg_1 block_trunk_0_1_leg_2``. Its idle and 25% load totals also miss the power check, because the bypassed branch takes the port's activity.

Layout checks
-------------

Five checks of our own read the final views of both levels beside the sign-off command: flat timing across the hierarchy, the static IR drop with its maps, the floorplan targets, the antenna ratios under a stricter deck, and the TopMetal2 space beside wide lines. ``make layout-checks`` runs all of them on ``build/LEVEL/6_final.odb``, ``.v``, ``.spef`` (nominal extraction) and ``.gds``, and ``make signoff`` runs it after both levels are built. A check that misses, or that can't run, exits non-zero. The first four then keep a row in ``signoff/pending`` under their key, with the figure, and clear it when they pass. A miss of the TopMetal2 space check is a known issue under the kit's rule name instead, and it keeps no row. Reports are written under ``build/checks/layout/``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 38

   * - Check
     - Target
     - Key
     - Fails on
   * - Flat timing
     - ``flat-timing``
     - ``flat_timing``
     - negative setup or hold slack in any mode at the slow or fast corner, a loaded driver without parasitics, a SPEF line that matches nothing
   * - IR drop, bank
     - ``ir-map-greta_bank``
     - ``ir_map_greta_bank``
     - a rail over 0.75% at 1.25 times full load, or spread power that differs by over 1% from 1.25 times the power table's full load of the copy analysed
   * - IR drop, top
     - ``ir-map-greta_pb``
     - ``ir_map_greta_pb``
     - a rail over 1.25% alone or over 2.0% with the bank's own drop, spread power that differs by over 1% from 1.25 times the power table's full load of the block, or taps other than three per rail on each of the north and south edges on TopMetal2
   * - Floorplan
     - ``final-floorplan-LEVEL``
     - ``floorplan_final_LEVEL``
     - bank utilization outside 48 to 56%, top height not 1.75 to 2.25 times its width, a channel between banks over 30 um, and the other targets of the floorplan check
   * - Strict antennas
     - ``antenna-strict-LEVEL``
     - ``antenna_strict_LEVEL``
     - an antenna ratio over 1.1 times its rule's limit under the strict deck, any other antenna item, a deck that stops, or a report it can't read
   * - TopMetal2 space
     - ``topmetal2-space``
     - none
     - a space under 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um in the top's GDS (TM2.bR), a GDS without TopMetal2, a deck that stops, or a report it can't read

``make test-layout-checks`` feeds each check a bad input and expects it to fail with its message. Its misses go to a pending file of its own under ``build/checks/layout/faults/``.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Case
     - Bad input
     - Expected message
   * - ``truncated_spef``
     - a bank SPEF that ends inside a net (``tests/cases/flat_timing/``)
     - ``ends inside net``
   * - ``sram_left_out``
     - the power table's instance listing without the ``u_mem2`` SRAM of every bank, given to the bank's analysis
     - ``not 1.25 times the power table``
   * - ``wide_channel``
     - ``u_bank0`` moved 12 um north on the top's placed database (``tests/cases/wide_channel.tcl``)
     - ``channel below``
   * - ``antenna_long_wire``
     - one gate on a 200 um Metal1 wire without a diode, a GDS drawn by ``tests/cases/antenna_long_wire.py``
     - ``over the allowed``
   * - ``pin_without_antenna``
     - the bank's final database with every cell cut off ``rd_valid`` (``tests/cases/pin_without_antenna.tcl``), given to the abstract's LEF stage
     - ``pin rd_valid reaches no gate``
   * - ``topmetal2_narrow_slit``
     - a supply trunk of two TopMetal2 lines of 25 um, 4 um apart over 4,500 um, a GDS drawn by ``tests/cases/topmetal2_narrow_slit.py``
     - ``(TM2.bR)``

Flat timing
~~~~~~~~~~~

The bank's abstract hides the paths between top and bank registers, most of all the hold of the top's command and reset registers against the banks' own clock tree. ``scripts/layout/flat_timing.py`` therefore times the top with the bank's final netlist linked under it, one module and four instances. Each mode (``func``, ``shift``, ``bist``) at each of the slow and fast corners gets its own sta session, with the cell and SRAM Liberty of that corner, the top's SDC of the mode and propagated clocks. The top's SDC counts its port budgets from the register nearest the mean clock arrival. In the top's sign-off the banks are macros, so that mean covers the top's own registers alone, but in the flat session the banks' 12,356 flops would join it. The session therefore reads run-time copies of the SDCs in which ``flat_timing.tcl`` takes the mean over the top's own registers (3,069 on ``clk``, 96 on ``axi_clk``), midway between the early and late arrival of the rising edge, and writes the chosen register into ``reference.txt``. Each corner reads its own extraction, ``6_final_slow.spef`` and ``6_final_fast.spef`` of both levels. Until the flow writes them, both corners read the nominal SPEF and the check says so, and once one of the four exists, a missing one fails the check. Each session reports the worst setup and hold slack, and the worst of the paths through a bank pin.

The bank's SPEF can't simply be read once per instance with ``read_spef -path``. The OpenSTA 3.1.0 installed here then keeps only one half of every net that crosses a bank pin. On run 011's placed top with run 010's bank, the buffer that drives ``u_bank0/bist_done`` saw 3.8 fF instead of the 154 fF of its 3.7 mm wire to the band, and the top's driver of ``bank_rst_n[0]`` saw 10.7 fF instead of 13.6 fF. ``scripts/layout/merge_spef.py`` writes one SPEF in which each such net carries both halves, joined at the bank pin, and every other bank net appears once under each instance. With it, both drivers see their whole nets. The SPEF is read again after the SDC, because a ``set_load`` on a port is timed wrongly until it is.

Each session writes ``setup.txt``, ``hold.txt``, ``boundary_setup.txt``, ``boundary_hold.txt`` and the unannotated drivers into ``build/checks/layout/flat_timing/MODE_CORNER/``, and ``summary.txt`` holds the table of all six.

On the final netlists and nominal SPEF of runs 015 and 014, the same reference moved the worst hold from -0.359 ns at the top's input ports to -0.017 ns, which is now at the egress outputs (``u_bank0/out_data[121]`` to ``out_data[121]``, through a bank pin). The shift and BIST modes give the same worst hold, and the table shows the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Setup through bank pins (ns)
     - Hold through bank pins (ns)
   * - slow, before
     - 0.090
     - -0.359
     - 0.090
     - 0.076
   * - slow
     - 0.090
     - -0.017
     - 0.090
     - -0.017
   * - fast, before
     - 3.296
     - -0.026
     - 3.359
     - 0.113
   * - fast
     - 3.194
     - 0.028
     - 3.257
     - 0.078

IR drop
~~~~~~~

``scripts/layout/ir_drop.py`` runs PDNSim on one level's final database at the typical corner. It reads no Liberty and no activity. Every instance draws the full-load power that the power table lists for it in ``build/checks/gatesim/power/instances_full.tsv`` (Power table, above): a standard cell the figure of the flat sta session on both final netlists with their parasitics and the full-load activity, an SRAM its counted accesses. So the IR analyses and the power table give one full-load power, and it rests on the SRAMs' Liberty as an estimate. The bank is analysed with the copy that draws most. The top draws its own cells and SRAMs, and each bank's whole listed power at that bank's TopMetal1 pins. Names in the listing are the netlist's, and the database's escaped names are matched by dropping the escapes. A listed name that the database lacks stops the check.

Each power is multiplied by 1.25 before it is handed to PDNSim (``set_pdnsim_inst_power``), at a supply of 1.2 V. PDNSim adds that power to any that sta finds, which is why no Liberty is read. It reports the power that it spread on each rail. The check fails when that figure differs from 1.25 times the table's full load of the same scope (``u_bankN`` for the bank, the whole block for the top) by more than 1%. PDNSim prints it to three digits, about 0.2% at these figures.

Release 1.0's analysis read the Liberty and the activity itself, one level at a time. It spread 136.07 mW at full load against the table's 170.07 mW, because the bank's input ports took sta's default activity and OpenSTA weighed the SRAMs' edges by duty cycles. The trace is in the run records and is rerun by ``make ir-power-trace`` on a build where that analysis ran.

The top is fed at its block pins, which are the six taps per rail, and the script counts them. The bank is fed over the whole length of its TopMetal1 supply pins. The top's fingers cross them every 40 um, and the strap between two crossings adds only microvolts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Share at measured full load
     - Limit at 1.25 times full load
   * - ``greta_bank``
     - 0.6%
     - 0.75%
   * - ``greta_pb``
     - 1.0%
     - 1.25%
   * - Both, added
     - 1.6%
     - 2.0%

Each level writes ``VDD_Metal1.png`` and ``VSS_Metal1.png``, the drop on the cells' rails, and the top also ``VDD_TopMetal1.png`` and ``VSS_TopMetal1.png``, the drop at the banks' supply pins. ``summary.json`` holds the worst drop per rail, the scope analysed, the table's full load of it and the power spread on each rail.

Floorplan
~~~~~~~~~

The final databases go through ``scripts/check_floorplan``, the same script that holds the placed bank to its targets in CI. Filler cells are left out of the utilization, while tree and repair buffers and antenna diodes count, and the scan lockup latches are skipped in the scan-flop count.

Strict antennas
~~~~~~~~~~~~~~~

The kit's KLayout antenna deck lets any diffusion on a net protect every gate on it, even a driver that only a higher metal joins. At a partition's edge that is the usual case: the top's wire reaches a bank pin on Metal3 or Metal4, while the gate beside it was charged by Metal2 long before. ``scripts/layout/antenna_strict.py`` therefore runs a stricter run-time copy of the deck, made by ``sed`` from the kit's ``antenna.drc`` under ``build/checks/layout/antenna_strict/LEVEL/``. In the copy a diffusion counts on a layer only if the net joins it to the gate at or below that layer, and the diode flag of the kit's deck is always 0, so every gate is held to the ratios without a diode (200 for metal, 20 for vias). The deck runs in KLayout in batch on ``build/LEVEL/6_final.gds``, and every item of its report is listed with its ratio in ``violations.txt``, each gate once. A ratio up to 1.1 times the limit (220 for metal) may stand. Every other item fails the check, as does a copy in which the recipe changed nothing.

The bank's abstract carries the antenna areas of its pins for the top's own router and ``check_antennas``: the gate area that each input reaches inside the bank, the diffusion of each output's driver and of the bank's diodes, each on the highest layer of the pin's net, and the partial metal and cut areas and the bank's cumulative ratios per layer. The OpenROAD installed here reads only the gate and diffusion areas. The LEF stage fails if a signal pin of the routed bank gets neither.

Runs so far:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Check
     - Inputs
     - Result
   * - Strict antennas, bank
     - GDS of run 014
     - 8 items on 2 gates, both at 206.5 on Metal4 (near 382.6, 304 um). Pass, in 6 minutes
   * - Strict antennas, top
     - GDS of run 015 with the bank of run 014
     - 49 items on 11 gates. The worst pair is at 232.7 on Metal4 in the top cell (near 356.2, 4417.0 um), over 220, the next at 210.3. Fail, in 18 minutes
   * - ``check_antennas`` with the new abstract
     - routed top of run 015, the bank master given the new pin areas in a scratch session
     - all 1,260 nets on bank pins judged, 716 bank inputs among the gates, 0 violations. The worst cumulative ratio at a bank pin is 942 (``u_bank1/rd_addr[8]``, Metal4), allowed only by the diode that global routing puts beside the pin. Without a diffusion the worst is 48.9 (``u_bank1/clk``)

Clock-pin slew
~~~~~~~~~~~~~~

No SDC of either level limits the slew on clock paths (``set_max_transition -clock_path``), so there is no check of our own. The sign-off command holds clock-pin slew to 150 ps at the typical corner.

Runs so far
~~~~~~~~~~~

The top has not been routed, so no check has run on all its final inputs. The checks were developed on the databases below, with the options of the time; the IR check has since come to read the power table's listing (IR drop, above). Where the IR figures use a stand-in activity, which toggles only the ports of the top and the banks, they were run with ``--min-activity 0`` and show only that the analysis runs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Inputs
     - Result
   * - Floorplan, bank
     - final database of run 012
     - utilization 54.1%, pass
   * - Floorplan, top
     - placed database of run 011
     - height 2.00 times the width, widest channel 30.00 um, pass
   * - Flat timing
     - placed top of run 011 with placement parasitics, final bank of run 012
     - every loaded driver annotated and every SPEF line matched. The slack means nothing yet, because the top has no clock tree and ``clk`` reaches the banks' registers 13 to 18 ns after the top's
   * - Flat timing
     - top after the first version of run 013's clock tree, with placement parasitics, final bank of run 012
     - hold through the bank pins -0.736 ns at the fast corner and -1.124 ns at the slow one, before the top's own hold repair. The worst paths run from bank registers such as ``u_bank1/out_uncorrectable`` to top registers, whose clock comes 1.6 ns later. The top's clock trunk buffers (``block_trunk_*``) share their names with the nets they drive, so sta can't place 2,594 SPEF lines and 26 drivers are partly annotated. The tree script has since given the trunk's nets a suffix of their own, and that tree has not been timed here
   * - IR drop, bank
     - final bank of run 012, full-load activity of ``u_bank0`` from a development run of the gate-level power check on the same netlist (33.0 mW)
     - 1.38 mV (0.115%) on VDD, 2.00 mV (0.167%) on VSS, with 97.8% of the register outputs and inputs annotated, pass
   * - IR drop, bank
     - the same bank, stand-in activity (48.8 mW in the worst copy)
     - 1.58 mV (0.13%) on VDD, 2.37 mV (0.20%) on VSS
   * - IR drop, top
     - top after the first version of run 013's clock tree, with placement parasitics, bank power from the run above, stand-in activity
     - 10.5 mV (0.88%) on VDD, 8.2 mV (0.68%) on VSS, and 1.01% and 0.88% with the bank's own drop

TopMetal2 space
~~~~~~~~~~~~~~~

The kit recommends 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the parallel run is more than 50.0 um (TM2.bR). The router keeps it, since the kit's LEF gives TopMetal2 that spacing table, but the floorplan draws the supply trunks, their taps and the bridges to the fingers itself. The sign-off command's DRC does not report the rule. The kit's KLayout deck has it in its TopMetal2 table, but there it is a separation check between the layer and the layer's own wide part, which skips every pair of distinct lines. Run by the kit's ``run_drc.py`` with ``--table=topmetal2`` and the recommended rules on, it passed two 25 um lines 4 um apart over 4,500 um, and two 10 um lines 3 um apart over 100 um.

``scripts/layout/topmetal2_space.py`` therefore runs a deck of its own, ``scripts/layout/topmetal2_space.drc``, in KLayout in batch on ``build/greta_pb/6_final.gds``, which holds the banks' layouts too. The wide part is the layer sized down and up by 2.5 um. Two wide lines are checked with a space check on that part, and a narrow line beside a wide one with a separation check between the narrow rest and the wide part, both with the projection metric and a run above 50.0 um. Every item is listed in ``violations.txt`` with its centre. The check fails on any item, on a GDS whose top cell has no TopMetal2, and on a deck that stops or writes no ``TM2.bR`` category. It reads no other TopMetal2 rule, which sign-off's DRC covers.

Outside ``make``, the check ran on a GDS of the TopMetal2 shapes alone, written from the top's floorplan database. On the floorplan of ``71fe5c4``, whose trunks had 4 um slits, it reported six items, at x 187.50, 562.50, 937.50, 1,312.50, 1,687.50 and 2,062.50 um and y 2,254.40 um, one in the slit of each trunk over the die's height, while the kit's TopMetal2 table reported none. On the floorplan of ``31c360d``, with 5 um slits, it passed.

