Idle power by unit and by clock-network section
===============================================

Run 016's power check put idle at 24.1% of full load against the specification's 15%, and 25% load at 44.9% against 45%. To decide where to cut, we broke the same figures down by unit and by section of the clock network with ``make -f scripts/gatesim.mk gatesim-power-breakdown`` (``scripts/gatesim/power_breakdown.py`` and ``power_breakdown.tcl``, commit ``3c219a9``). The netlists are the final views of run 014 (bank) and run 015 (top), built from the flow scripts of commit ``f96aab2``. The activity is the three SAIF files and the merged SPEF that run 016's ``gatesim-power`` left in ``build/checks/gatesim/power/``. Everything is standard-cell power at the typical corner, with the SRAMs left out, and every percentage is of the full-load standard-cell power of 96.77 mW.

Method
------

One sta session reads the netlists, the SDC and the merged SPEF once, and then each SAIF in turn. For each workload it runs ``report_power`` and writes the power of every leaf cell (131,235 cells, 71 s in all on one thread). The script traces both clock trees from the ``clk`` and ``axi_clk`` ports through buffers, clock gates and the banks' ``clk`` pins, and sorts every buffer, gate and clock pin into its section. The switching power of a clock net belongs to the buffer or gate that drives it, flop clock pins included, as OpenSTA counts it. The "flop clock pins" rows are the flops' internal power from clock edges alone.

We split a flop's internal power into a clock-pin share and a data share with the idle run. 1,947 flops and latches are clocked at idle and their outputs hold still for the whole window, and the median of their internal power over their clock rate gives the energy per clock edge of each cell (21.46 fJ for ``sg13g2_sdfrbp_1``, 16.4 to 25.5 fJ across cells, 23.84 fJ for the lockup latches). Each flop's clock-pin share is then that energy times the clock rate at its pin in each workload, taken from the SAIF activity of the gate above it. What remains at idle for data toggling is 0.105 mW, so the split holds.

The parts add up exactly. The cells sum to 23.300 mW at idle against 23.299 mW from ``report_power`` and in ``power.json`` (+0.004%), 43.416 against 43.416 mW at 25% load (+0.001%), and 96.769 against 96.767 mW at full load (+0.002%). The buffers and gates that the trace finds draw exactly what the Clock group reports (14.092, 18.616 and 28.882 mW). The check fails on a missing section, a flop that no clock port reaches, a bank pin that isn't on the trunk, a SAIF that annotates fewer pins than it holds, or parts that miss the total by over 1%.

By unit
-------

Units are taken from the instance names of the flattened netlist. Flops stay with their unit, clock-pin power included. The clock trees' buffers and gates are a row of their own, broken down further below. The top's glue holds the unnamed logic, the bank command registers and the repair and port buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle (mW)
     - %
     - 25% load (mW)
     - %
     - Full load (mW)
     - %
   * - ``u_audit``
     - 2.616
     - 2.7
     - 2.409
     - 2.5
     - 3.261
     - 3.4
   * - ``u_qstate``
     - 0.299
     - 0.3
     - 1.270
     - 1.3
     - 3.207
     - 3.3
   * - ``u_deq``
     - 0.534
     - 0.6
     - 0.550
     - 0.6
     - 0.885
     - 0.9
   * - ``u_enq``
     - 0.637
     - 0.7
     - 0.655
     - 0.7
     - 0.879
     - 0.9
   * - ``u_freeq``
     - 0.170
     - 0.2
     - 0.362
     - 0.4
     - 0.998
     - 1.0
   * - ``u_nptr``
     - 0.044
     - 0.0
     - 0.195
     - 0.2
     - 0.542
     - 0.6
   * - ``u_qtab``
     - 0.095
     - 0.1
     - 0.183
     - 0.2
     - 0.188
     - 0.2
   * - ``u_axi``
     - 0.206
     - 0.2
     - 0.206
     - 0.2
     - 0.206
     - 0.2
   * - ``u_regs``
     - 1.158
     - 1.2
     - 1.162
     - 1.2
     - 1.164
     - 1.2
   * - ``u_mbist``
     - 0.189
     - 0.2
     - 0.184
     - 0.2
     - 0.173
     - 0.2
   * - Top glue
     - 0.465
     - 0.5
     - 1.066
     - 1.1
     - 2.999
     - 3.1
   * - Top clock tree (buffers and gates)
     - 9.730
     - 10.1
     - 9.896
     - 10.2
     - 10.332
     - 10.7
   * - Top, all
     - 16.142
     - 16.7
     - 18.137
     - 18.7
     - 24.834
     - 25.7
   * - ``u_bank0``
     - 1.789
     - 1.8
     - 6.285
     - 6.5
     - 18.025
     - 18.6
   * - ``u_bank1``
     - 1.789
     - 1.8
     - 6.337
     - 6.5
     - 17.986
     - 18.6
   * - ``u_bank2``
     - 1.789
     - 1.8
     - 6.320
     - 6.5
     - 17.972
     - 18.6
   * - ``u_bank3``
     - 1.789
     - 1.8
     - 6.337
     - 6.5
     - 17.952
     - 18.6
   * - Standard cells
     - 23.300
     - 24.1
     - 43.416
     - 44.9
     - 96.769
     - 100.0

Inside ``u_bank0``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle (mW)
     - %
     - 25% load (mW)
     - %
     - Full load (mW)
     - %
   * - Ingress register
     - 0.555
     - 0.6
     - 0.640
     - 0.7
     - 0.921
     - 1.0
   * - Write buffer (``u_wb``)
     - 0.097
     - 0.1
     - 1.805
     - 1.9
     - 6.636
     - 6.9
   * - ECC encoders (``u_enc_a``, ``u_enc_b``)
     - 0.000
     - 0.0
     - 0.132
     - 0.1
     - 0.497
     - 0.5
   * - ECC decoders (``u_dec_a``, ``u_dec_b``)
     - 0.000
     - 0.0
     - 0.526
     - 0.5
     - 1.627
     - 1.7
   * - Control (``u_ctrl``)
     - 0.000
     - 0.0
     - 0.013
     - 0.0
     - 0.037
     - 0.0
   * - BIST (``u_bist``)
     - 0.000
     - 0.0
     - 0.030
     - 0.0
     - 0.030
     - 0.0
   * - SRAM wrappers (``u_mem0`` to ``u_mem2``)
     - 0.014
     - 0.0
     - 0.109
     - 0.1
     - 0.351
     - 0.4
   * - Pipeline and output registers, other logic
     - 0.032
     - 0.0
     - 0.849
     - 0.9
     - 3.288
     - 3.4
   * - Clock tree (buffers and gates)
     - 1.091
     - 1.1
     - 2.180
     - 2.3
     - 4.637
     - 4.8
   * - ``u_bank0``, all
     - 1.789
     - 1.8
     - 6.285
     - 6.5
     - 18.025
     - 18.6

By clock-network section
------------------------

The banks' rows are the sum of the four banks. Leaf buffers drive flop or SRAM clock pins, and upper tree buffers drive other buffers or gates. Every tree, leaf and trunk buffer is ``sg13g2_buf_16``, and the root delay buffers are ``sg13g2_buf_4``. The last column counts the cells whose clock toggles at idle.

.. list-table::
   :header-rows: 1

   * - Section
     - Idle (mW)
     - %
     - 25% load (mW)
     - %
     - Full load (mW)
     - %
     - Cells
     - Clocked at idle
   * - ``clk`` bank trunk
     - 0.886
     - 0.9
     - 0.886
     - 0.9
     - 0.886
     - 0.9
     - 26
     - 26
   * - ``clk`` root delay buffers
     - 0.170
     - 0.2
     - 0.170
     - 0.2
     - 0.170
     - 0.2
     - 32
     - 32
   * - ``clk`` top upper tree, ungated
     - 4.058
     - 4.2
     - 4.058
     - 4.2
     - 4.058
     - 4.2
     - 154
     - 154
   * - ``clk`` top leaf buffers, ungated
     - 3.959
     - 4.1
     - 3.959
     - 4.1
     - 3.959
     - 4.1
     - 187
     - 187
   * - ``clk`` top flop clock pins, ungated
     - 5.713
     - 5.9
     - 5.713
     - 5.9
     - 5.713
     - 5.9
     - 1,331
     - 1,331
   * - ``clk`` top clock gates
     - 0.261
     - 0.3
     - 0.269
     - 0.3
     - 0.297
     - 0.3
     - 169
     - 169 (1 open)
   * - ``clk`` top upper tree, gated
     - 0.024
     - 0.0
     - 0.078
     - 0.1
     - 0.214
     - 0.2
     - 189
     - 3
   * - ``clk`` top leaf buffers, gated
     - 0.046
     - 0.0
     - 0.149
     - 0.2
     - 0.422
     - 0.4
     - 400
     - 8
   * - ``clk`` top flop clock pins, gated
     - 0.044
     - 0.0
     - 0.148
     - 0.2
     - 0.429
     - 0.4
     - 1,907
     - 33
   * - ``clk`` bank root gates
     - 0.006
     - 0.0
     - 0.032
     - 0.0
     - 0.047
     - 0.0
     - 4
     - 4 (0 open)
   * - ``clk`` bank ungated branch, upper tree
     - 2.116
     - 2.2
     - 2.116
     - 2.2
     - 2.116
     - 2.2
     - 92
     - 92
   * - ``clk`` bank ungated branch, leaf buffers
     - 2.234
     - 2.3
     - 2.234
     - 2.3
     - 2.234
     - 2.3
     - 128
     - 128
   * - ``clk`` bank ungated branch, flop clock pins
     - 2.216
     - 2.3
     - 2.216
     - 2.3
     - 2.216
     - 2.3
     - 516
     - 516
   * - ``clk`` bank behind the root gate alone, buffers
     - 0.000
     - 0.0
     - 2.219
     - 2.3
     - 5.213
     - 5.4
     - 260
     - 0
   * - ``clk`` bank behind the root gate alone, flop clock pins
     - 0.000
     - 0.0
     - 0.057
     - 0.1
     - 0.133
     - 0.1
     - 32
     - 0
   * - ``clk`` bank group gates
     - 0.000
     - 0.0
     - 0.088
     - 0.1
     - 0.237
     - 0.2
     - 92
     - 0 (0 open)
   * - ``clk`` bank behind group gates, buffers
     - 0.005
     - 0.0
     - 2.030
     - 2.1
     - 8.702
     - 9.0
     - 3,308
     - 0
   * - ``clk`` bank behind group gates, flop clock pins
     - 0.000
     - 0.0
     - 1.323
     - 1.4
     - 5.713
     - 5.9
     - 11,904
     - 0
   * - ``axi_clk`` root delay buffers
     - 0.093
     - 0.1
     - 0.093
     - 0.1
     - 0.093
     - 0.1
     - 41
     - 41
   * - ``axi_clk`` tree buffers
     - 0.233
     - 0.2
     - 0.233
     - 0.2
     - 0.233
     - 0.2
     - 21
     - 21
   * - ``axi_clk`` flop clock pins
     - 0.208
     - 0.2
     - 0.208
     - 0.2
     - 0.208
     - 0.2
     - 97
     - 97
   * - Clock network, all
     - 22.273
     - 23.0
     - 28.282
     - 29.2
     - 43.294
     - 44.7
     -
     -
   * - Flops' data toggling, switching and leakage
     - 0.105
     - 0.1
     - 5.339
     - 5.5
     - 22.700
     - 23.5
     -
     -
   * - Logic and other cells
     - 0.921
     - 1.0
     - 9.795
     - 10.1
     - 30.775
     - 31.8
     -
     -
   * - Standard cells
     - 23.300
     - 24.1
     - 43.416
     - 44.9
     - 96.769
     - 100.0
     -
     -

Inside one bank, ``u_bank0`` draws 0.002 mW in its root gate, 1.088 mW in the 55 buffers of its ungated branch (23 upper, among them 15 of the tree builder's delay buffers, and 32 leaves) and 0.554 mW at the 129 clock pins on that branch (the 128 ingress flops and a scan lockup latch). Behind the root gate it has 65 buffers and 8 flops, and behind its 23 group gates 827 buffers and 2,976 flops, none of them clocked at idle.

The flops that are clocked at idle, by unit (the banks' rows for all four):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops and latches
     - Clocked at idle
     - Clock pins at idle (mW)
   * - ``u_audit``
     - 566
     - 566
     - 2.429
   * - ``u_regs``
     - 267
     - 267
     - 1.146
   * - ``u_enq``
     - 146
     - 146
     - 0.627
   * - ``u_deq``
     - 123
     - 123
     - 0.528
   * - Top glue
     - 270
     - 103
     - 0.434
   * - ``u_axi`` (``axi_clk``)
     - 94
     - 94
     - 0.202
   * - ``u_qstate``
     - 1,447
     - 47
     - 0.202
   * - ``u_mbist``
     - 39
     - 39
     - 0.167
   * - ``u_freeq``
     - 184
     - 38
     - 0.163
   * - ``u_qtab``
     - 66
     - 34
     - 0.051
   * - ``u_nptr``
     - 133
     - 4
     - 0.017
   * - Banks, ingress register
     - 512
     - 512
     - 2.197
   * - Banks, other
     - 11,940
     - 4
     - 0.019

Findings
--------

At idle the clock network takes 22.27 of the 23.30 mW. The limit is 14.52 mW, so 8.78 mW must go. The 73 root delay buffers draw only 0.26 mW and the bank trunk 0.89 mW, so neither decides the target. The power sits in the ungated top tree and its flops (8.02 mW in 341 buffers and 5.71 mW at 1,331 clock pins) and in the banks' ungated branches (4.35 mW in 220 buffers and 2.22 mW at 516 clock pins). The ungated top flops are mainly the auditor, the registers and the enqueue and dequeue engines. The tree's buffers are all ``sg13g2_buf_16``, and most of their power is internal. The leaves of the top's ungated tree draw 2.74 mW internal against 1.22 mW switching, and those of the banks' ungated branches 1.86 against 0.37 mW, each bank leaf driving about four flops. The one top gate open at idle is ``u_qtab/u_b_gate``, in 30.6% of its edges.

So the candidates are smaller leaf and upper buffers in the tree stage, a shorter ungated branch in the bank, and clock gating of the auditor and the register file, which would be an ECO on the frozen RTL. At 25% load the block is 0.13 mW under its limit, so no fix may add power under load.

Not checked
-----------

The clock-pin share rests on one energy per cell type, and a cell's own figure varies from 16.4 to 25.5 fJ with its slew and state. The totals match ``report_power`` exactly, but the split between clock pins and data is an estimate. The bench's SAIF gives one toggle to an output that holds its value for the whole window, so a held flop is taken as static when it shows at most one toggle. Repair and port buffers without a unit in their names stay in the top's glue. The bad input was a copy of the idle SAIF with its top instance renamed to ``dut``, run with ``GATESIM_BREAKDOWN_SAIF``, ``GATESIM_BREAKDOWN_OUT`` and ``GATESIM_BREAKDOWN_REPORT`` pointed at it. It failed as it should::

    FAIL can't run: read_saif annotated 0 of the 33963 pins and ports in .../greta_pb_idle_wrong_scope.saif (scope greta_pb)

No layout or RTL was changed, and the runs table has no row for this record because it built nothing.
