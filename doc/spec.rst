Greta-PB design specification
=============================

Greta-PB is the shared cell buffer of a ten-port industrial Ethernet switch with eight 1 GbE ports and two 2.5 GbE uplinks. It holds 1,024 cells of 64 bytes in 40 queues (ten ports, four classes) and is built in IHP SG13G2 at 100 MHz. A cell is striped as four 128-bit words, one per bank, so every access touches all four banks at the same address. The bank is a partition, ``greta_bank``, hardened once and placed four times as ``u_bank0`` to ``u_bank3``, with bank 0 nearest the top logic. The top, ``greta_pb``, holds the list management, the AXI4-Lite registers and two SRAMs.

The pins, the registers and the outcome of requests that meet are specified in *Greta-PB interface*. Here we describe how the block is built and derive its budgets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 7 27 54 12

   * - Level
     - Module
     - Function
     - Est. cells
   * - bank
     - ``greta_bank``
     - Partition top. Ingress register, read command register, clock gates, forwarding merge and output register.
     - 2,200
   * - bank
     - ``greta_bank_wb``
     - Write buffer of ``WB_DEPTH`` entries, each an address and a 144-bit codeword pair. Every entry is matched against the read address and the newest match is forwarded.
     - 7,500 at 12
   * - bank
     - ``greta_ecc_enc``, ``greta_ecc_dec``
     - (72,64) SEC-DED, two of each. The decoder flags corrected and uncorrectable words.
     - 3,000
   * - bank
     - ``greta_bank_ctrl``
     - One macro access per cycle: a read if one is due, else the oldest buffered write. ``A_MEN`` is high only in access cycles.
     - 600
   * - bank
     - ``greta_bank_bist``
     - March test of the bank's three macros through their BIST ports.
     - 1,200
   * - bank
     - ``greta_sram_1024x64``, ``greta_sram_1024x16``
     - Wrappers of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (two) and ``RM_IHPSG13_1P_1024x16_c2_bm_bist`` (one).
     -
   * - top
     - ``greta_enq``
     - Ingress accept, free pointer from the prefetch queue, link into the queue, frame drop after a cut.
     - 1,500
   * - top
     - ``greta_freeq``
     - Prefetched free-pointer queue, filled from freed cells, from the counter of never-used cells and from two free lists popped in turn. Return register for a freed cell that finds the prefetch queue full.
     - 700
   * - top
     - ``greta_deq``
     - Request accept, head select, pointer chase, free return, egress control.
     - 2,500
   * - top
     - ``greta_qstate``
     - Head, tail, count and frame state of the 40 queues in flops, with the update point and its bypasses. Dirty flag per queue and the write of one dirty record per cycle into the queue table.
     - 3,500
   * - top
     - ``greta_nptr``
     - Next-pointer memory, wrapper of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` with parity and the same-address bypass.
     - 400
   * - top
     - ``greta_qtab``
     - Queue table, wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` with parity.
     - 300
   * - top
     - ``greta_audit``
     - Background walk and sweep of every list. Cuts broken queues and returns leaked cells. Holds the 1,024 traffic-mark flops.
     - 6,000
   * - top
     - ``greta_axi``, ``greta_regs``
     - AXI4-Lite slave on ``axi_clk``, including the last register of every AXI output and ``irq``. Registers, counters, interrupt and error injection in the core domain.
     - 3,500
   * - top
     - ``greta_mbist_seq``
     - BIST of the two top SRAMs and sequencing of the four banks' BIST.
     - 1,000
   * - top
     - ``greta_pb``
     - Top level. Reset retiming flops at the banks, command registers toward the banks, egress control registers.
     - 600
   * - both
     - ``greta_clock_gate``, ``greta_sync``, ``greta_reset_sync``
     - Wrappers of ``sg13g2_slgcp_1`` and of two-flop synchronizers.
     -

The plan's estimates add up to 14,500 cells per bank and 20,000 in the top, so 34,500 unique cells and 78,000 placed. The first figure for the top was 16,000. Synthesis gives about 30,000, most of it the queue state's 40 records with their bypasses and read selects (run 011).

``WB_DEPTH`` moves the size most. It was planned at 12 and accepted between 8 and 14, and trial synthesis set it to 14 as the depth nearest the bank's 14,500. The first synthesis of the bank with scan flops has 15,349 cells: ``greta_bank_wb`` 11,221, the encoders and decoders 1,498, the partition's own logic 2,237, ``greta_bank_bist`` 340 and ``greta_bank_ctrl`` 35. Everything else is at full size from the first synthesis.

Pipelines
---------

Each bank makes one memory access per cycle, so the block sustains 100 M accesses/s. Full load is 65-byte frames at line rate on all ten ports. Such a frame takes 85 byte times on the wire with preamble and gap, so 13 Gb/s carries 19.1 M frames/s of two cells each, and every cell is written once and read once: 76.5 M accesses/s. A dequeue and an ingress cell can be accepted in the same cycle, because the write buffer absorbs the write and drains it in a later cycle without a read.

Dequeue
~~~~~~~

A request is accepted at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Registered at this edge
   * - 0
     - Request, at the east end of the top band.
   * - 1
     - Eligibility and head select are done from the head flops. The head address is sampled by NP port B, and the bank read command is registered in the top.
   * - 2
     - Command registered at each bank's east edge. NP data (the next head, its EOP and parity) registered at the NP pins.
   * - 3
     - Address sampled by all 12 data macros. Write-buffer match registered together with the forwarded 144 bits. From here the cell may be freed. In the top, the parity-checked next head is at NP port B.
   * - 4
     - Macro data registered at the macro pins.
   * - 5
     - Forwarding merge, decode and correction registered. ``out_corrected`` and ``out_uncorrectable`` leave the banks.
   * - 6
     - Bank output registers drive ``out_data``. The top's registers drive ``out_valid``, ``out_queue``, ``out_eop`` and ``out_error``.
   * - 7
     - The receiver samples the beat.

Latency is therefore 7 cycles against the limit of 9, and two stages are spare. They are kept for a repeater stage on the command fanout to the twelve macros and for a split decode, in case placement asks for either. The queue-table read is not on this path, because head, tail and count are in flops.

The pointer chase is one cycle. NP data is registered at edge 2, its parity is checked and the next head selected in cycle 2, and the new head is at NP port B by edge 3. A queue can therefore be dequeued at most every other cycle. When two requests for one queue are accepted at edges n and n+1, the second one's head is known only in cycle n+2, so its command is registered one cycle late and its latency is 8. ``deq_ready`` is low in the cycle after edge n+1, which keeps the late command from meeting the command of a request accepted at n+2.

Enqueue
~~~~~~~

A cell is accepted at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Registered at this edge
   * - 0
     - ``in_data`` slices in the banks' ingress registers. Queue, EOP and the free pointer p in the top.
   * - 1
     - The banks encode the slice and push {p, codeword pair} into the write buffer (``wr_push``, ``wr_addr`` = p). The queue's record is read from the flops through the bypass and updated at the update point.
   * - 2
     - NP[tail] written with {p, EOP of p} on port A, unless the queue was empty. An empty queue loads its head and head-EOP flops instead.

The pushed entry can be written to the macros at edge 2 at the earliest, in a cycle without a read.

Queue state
-----------

Each queue keeps its head, tail, count and head EOP in flops, together with its frame state (the cut cell pointer and the drop flag, see `Cuts and frames`_). The two free lists keep a head, tail and count of their own. The EOP of a cell is stored with the link that points to it, so every enqueue makes at most one NP write and every dequeue one NP read.

The rules of the update point were decided with the protocol models, and every rule in this document keeps the number it has there:

1. Each queue and each free list has one update point per cycle. It applies, in this order, the chase result (new head and head EOP, or a cut), a cut by the walk, a dequeue select or pop, and an enqueue link or free-list append, and every later step reads the result of the earlier ones.
2. A dequeue select or pop takes the head only when no chase of that list is out, after the chase result of the same cycle is applied. A queue is therefore selected at most every other cycle.
3. An enqueue or append that finds the count zero, after any dequeue or pop in the same cycle, makes no NP write. It loads the head (and, for a queue, the head EOP) from the new cell.
4. An NP read of the address that port A writes in the same cycle takes port A's word instead of the macro's output.

Rule 3 is why an emptied queue never writes through its old tail, which may already belong to another list. Rules 1, 3 and 4 also cover a dequeue of a queue's only cell while a cell for that queue is in flight. The new cell becomes the head with its own EOP, and a chase that reads the link being written gets the written word, because the macro has no conflict handling between its ports.

NP port A writes the links and the free-list appends and serves the auditor's reads in cycles without a write. Port B serves the chase and the free-list pops. ``deq_nonempty`` is registered from the counts and lags by the two edges given in *Greta-PB interface*.

Queue table
-----------

The queue table holds a parity-protected copy of every queue record and the auditor's map. Traffic never reads it. At full load a cycle can change two records (an enqueue to one queue and a dequeue from another) and mark two cells, so the copies and the marks cannot all go through its two ports. The rules:

17. Traffic marks sit in QT beside the walk marks. Allocation and free put the cell into a 32-entry mark queue, which writes one mark per cycle through port A as a masked write. The sweep clears them. A port B access of the auditor to a word waits while a mark is written to it, and after two such cycles in a row the mark queue skips one write, unless it holds 30 marks or more. Allocations, frees and the auditor's returns of leaked cells can together bring more than one mark a cycle for a long time, for example while returned cells are allocated at once, so the queue holds the ingress (``in_ready`` low) from 28 marks, and the auditor issues a return only below 28.
18. A queue whose flop record changes sets its dirty flag. QT port A writes one dirty record per cycle without a mark, with the record as the update point leaves it in that cycle, and clears its flag.
19. QT port B belongs to the auditor: record reads for the compare, and the walk marks and the not-reached-last-pass bits of its map, both written by the auditor alone. The auditor compares a record only if its dirty flag is clear from the read until the compare.

The dirty flags let port A fall behind by at most one record per queue and catch up in cycles with fewer changes.

Free pointers
-------------

A cell is handed out from a short prefetch queue in ``greta_freeq``. The prefetch queue is filled from three sources:

- A freed cell, from a dequeue or a dropped ingress cell.
- A counter that hands out the cells never used since reset or BIST, from 0 upward. The free lists start empty, so no initialization walk through NP is needed, and the contents that BIST leaves in NP are harmless.
- The two free lists, popped in turn.

Popping a list is the same one-cycle chase as a dequeue, so one list would give a pointer only every other cycle and ingress into an empty buffer would fall to 50 M/s. While both lists hold cells, the refill keeps up with one cell per cycle. A pop uses NP port B when the prefetch queue runs low and no dequeue follows a link in that cycle. A request for an empty queue, for an invalid code or for a queue's last cell reads no link, so it leaves the port to the pop. While dequeues that follow links hold the port in consecutive cycles, the prefetch queue is refilled from their freed cells, which reach it four cycles after the first such select, so ``in_ready`` can drop for at most four cycles (five while one list is empty). An assertion in ``greta_freeq`` checks that bound in every bench run. The lists follow these rules:

5. A pop is taken from the free list whose turn it is. If that list is empty or its chase is out, the pop is taken from the other list, and the turn then passes to the list that was not popped. An append goes to the shorter list, by the counts of the cycle before (list 0 when they are equal). A cut or a broken chase that shortens one list is then made up by the cells appended after it.
6. A freed, dropped or reclaimed cell enters a return queue of four entries. In each cycle the oldest entry goes to the prefetch queue if that has room, and the next one (the oldest, if the prefetch queue is full) is appended to a free list if no link is written on NP port A in that cycle. A reclaimed cell enters only in a cycle in which no cell is freed or dropped. No pop is started in a cycle in which the return queue feeds the prefetch queue, and the last cell of a free list is not popped while an append to that list waits. The return queue never holds more than three cells.

Without the return queue a freed cell that finds the prefetch queue full would be appended at once, and that append can fall in the cycle in which an enqueue writes its link, which needs a second write on port A.

A dequeued cell is freed only after its bank read has passed the write-buffer match at edge 3. A reallocated cell can then never forward new data into an old read.

``STATUS.FREE_COUNT`` counts the cells that no queue and no pipeline holds: the never-used cells, both free lists, the return queue and the prefetch queue.

Soft errors
-----------

Cell data
~~~~~~~~~

Each bank stores its 128-bit slice as two (72,64) SEC-DED codewords interleaved bit by bit across its three macros, stored bit 2i from codeword A and 2i+1 from codeword B. Adjacent bit cells hold different codewords, so a double upset of neighbours is two single errors and both are corrected. ``u_mem0`` holds stored bits 63 to 0, ``u_mem1`` bits 127 to 64 and ``u_mem2`` the check bits 143 to 128. The decoder reports corrected and uncorrectable words to the top, which counts each cell once and sets ``out_error`` for an uncorrectable one.

The flags come from the bank's decode register at edge 5, one cycle ahead of ``out_data``. ``out_error`` must leave a top register, because combining the four banks' flags in the cycle of ``out_data`` would leave 10 - 5.0 - 0.3 = 4.7 ns for the bank's clock-to-output, up to 3.7 mm of wire from bank 3 to the top band, the merge and the port. Registered one cycle earlier, the flags get a whole cycle to reach the ``out_error`` register.

Links and records
~~~~~~~~~~~~~~~~~

NP words and queue-table records carry parity. A parity error met by the pointer chase empties that queue in the same cycle and counts in ``CNT_NP_PARITY``. The cell in hand is delivered and the damaged link is not followed, so the cells beyond it leak until the auditor returns them. A damaged queue-table record counts in ``CNT_QT_PARITY`` and is rewritten from the flops.

Cuts and frames
~~~~~~~~~~~~~~~

A cut must never join a fragment of a frame to the next frame. The rules:

14. A chase cut delivers the cell in hand with ``out_eop`` and ``out_error`` when its own EOP is clear.
15. A cut by the walk keeps the walk's cell as the new tail. If that cell's EOP is clear (the EOP that the walk read with the link to it, or the head-EOP flop), the queue's record keeps the cell's pointer as its cut cell. The dequeue that selects the cut cell delivers it with ``out_eop`` and ``out_error`` and clears the pointer. A chase cut of the queue clears it too.
16. At every cut, if the last cell linked into the queue did not carry EOP, the queue's drop flag is set. While it is set, the update point frees every cell for that queue instead of linking it, and the dropped cell that carries ``in_eop`` clears the flag.

Rule 16 looks at the last cell linked, not the last cell accepted on ingress, and it is applied at the update point. A cell accepted in the cut cycle is then dropped with the rest of its frame, and the first cell of a new frame that is already in the enqueue pipeline is linked and its frame delivered whole. Each dropped cell counts in ``CNT_DROP_CUT``.

Example: queue 4 holds A1, A2 and A3 (EOP) and the link from A1 to A2 is damaged. The chase delivers A1 with ``out_eop`` and ``out_error``, A2 and A3 leak, and a following frame B1, B2 is delivered as its own frame. Had A3 still been arriving, it would have been dropped.

Auditor
~~~~~~~

While ``CTRL.AUDIT_EN`` is set, the auditor walks the 40 queues and then both free lists through NP port A, compares each queue-table record with the flops, and then sweeps every cell. A walk breaks on a parity error, on a link past the list's count, or on a cell that it has already reached in this pass, and the list is cut at its last good cell by its update point. A cell that two passes in a row did not reach is returned to a free list and counts in ``CNT_AUDIT_RECLAIM``. The sweep also counts a cell that the counter has not yet handed out as reached.

Normal traffic moves cells under the walk, and the marks tell a moved cell from a loop. The rules:

7. Each cell has a traffic mark and a walk mark. Allocation (a pointer taken from the prefetch queue) and free (a dequeued or dropped cell returned) set the traffic mark. Only the walk sets the walk mark. Traffic never clears the walk mark.
8. The walk breaks at a cell that it reaches with its walk mark set and its traffic mark clear. A cell with both marks set has moved during the pass and is walked normally.
9. Within a pass the walk takes the queues first and the free lists after them.
10. The sweep decides each cell in turn. A cell with either mark set, or held in the prefetch queue, the enqueue pipeline, the dequeue pipeline or the return queue, is reached. A cell that is not reached and was not reached in the pass before is returned to a free list. The sweep clears both marks of each cell as it decides it, not in bulk at the start of a pass.
11. The walk keeps its position as a count from the list's head. Every dequeue select or pop of the walked list lowers it by one.
12. If the select or pop removes the walk's own cell, the walk drops its read in flight and starts again at the list's head once no chase of that list is out.
13. A cut by the walk is applied only if the walk's cell is still in the list in the cycle that applies it, and keeps the walk's position plus one cells, counted from the current head. A chase cut of the list ends the walk of that list.

Rule 7 is the smallest set of marks that passed. With the free mark alone a cell can move from a free list into a queue that the walk has passed, and with the allocation mark alone a freed cell is met twice by one pass. Setting the mark at link instead of allocation also passed, so the RTL may use either.

Error injection through ``INJ_DATA``, ``INJ_NP`` and ``INJ_QT`` flips chosen stored bits of the next written word, link or record, so every path above can be tested.

Memories and BIST
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Instance
     - Macro
     - Contents
   * - ``u_mem0``, ``u_mem1``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - Stored bits 63 to 0 and 127 to 64 of the bank's codeword pair.
   * - ``u_mem2``
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - Stored bits 143 to 128, the check bits.
   * - ``u_nptr``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - Next pointer (10 bits), the EOP of the cell it points to, and parity. Port A writes links and appends and serves the walk, port B serves the chase and the free-list pops.
   * - ``u_qtab``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 40 queue records, and the auditor's map with a walk mark and a not-reached-last-pass bit for each of the 1,024 cells. Port A writes dirty records, port B belongs to the auditor.

There are fourteen macros, three per bank and two in the top. Their read clock-to-output is 7.3 to 7.7 ns at the slow corner (5.3 to 5.6 ns for the queue table), so every read port is registered by flops placed at the macro pins, and nothing else is in that cycle. ``A_DLY`` and ``B_DLY`` are tied high. The data macros' bit masks are tied high, because every data write is a whole word. Hold at the slow corner is about 1.0 ns on address pins and 1.1 ns on data and mask pins within the 150 ps clock slew limit, so we plan hold repair at the macro inputs. The SRAMs' fast Liberty is characterized at -55 C and the cells' at -40 C, and the fast corner pairs the two.

BIST runs March C- through the ``*_BIST_*`` ports at 10 ns and is started and read through AXI4-Lite. ``greta_mbist_seq`` first drops ``in_ready`` and ``deq_ready``, lets the pipelines and write buffers empty, stops the auditor and the free-pointer refill, and forces every bank's clock enable on. It then leaves one idle cycle, runs the test, leaves another idle cycle, and sets the list state as after reset. The datasheet forbids an access in the cycle next to a change of ``A_BIST_EN``, and the idle cycles keep the refill, the auditor and the write-buffer drains out of it. BIST discards the buffer's contents.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Clock (SDC)
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 10 ns
     - Core. One tree from the port for the top, and a gated trunk to the banks, each with a root gate of its own.
   * - ``axi_clk``
     - ``axi_clk``
     - 20 ns
     - Made outside by dividing ``clk`` by two. Every rising edge coincides with a rising edge of ``clk``. Declared as related to ``clk``.
   * - shift
     - ``clk``, ``axi_clk``
     - 40 ns
     - In ``shift`` both ports carry the 25 MHz test clock in phase, under the same SDC names.

The ``axi_clk`` tree is built to the same insertion delay as the ``clk`` tree, so transfers between the two need no hold padding and each one has the 10 ns between adjacent edges.

At the top, the banks' ``clk`` pins come off the tree builder's net and get a trunk of their own: from the trunk gate ``u_trunk_gate`` beside the ``clk`` port down the west gutter to the middle of the bank stack, split in two halves, each half again at the middle of its two banks, and into each bank's channel to its pin, with a buffer every 600 um. Every bank sees the same wire and buffers. A bank's flops see the clock about 2 ns (slow corner) after its pin, which its timing views give as the clock tree path. The register tree is delayed at its root until the registers' mean arrival equals the banks' flops' mean arrival, and ``axi_clk`` is then delayed at its port to the same mean. Without the trunk the tree builder clocked the farthest bank 3.3 ns after the nearest.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Set by
     - Timed
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - Both clocks at speed, every port budget.
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - 40 ns on both clocks, 10 ns in and out at every port.
   * - ``bist``
     - Macro BIST ports selected
     - Core clock at 10 ns, the BIST paths to and from the macros.

Uncertainty is 300 ps for setup and 50 ps for hold in every mode, with 5% OCV. Setup and hold are checked at slow_1p08V_125C, hold also at fast_1p32V_m40C, and power and IR drop are taken at typ_1p20V_25C.

Resets
~~~~~~

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. The top's synchronized core reset drives each bank's ``rst_n`` through a retiming flop beside the bank, clocked by the trunk's leg to that bank. The retiming flop clears at once and releases on a ``clk`` edge, so the bank's recovery and removal are timed against that edge.

The configuration registers and counters are in the core domain. The AXI domain holds the slave's handshake state and the output registers of the read data, the responses and ``irq``, so every AXI output leaves from an ``axi_clk`` flop. A register access passes to the core as a held word with a request flag. The core acts on it only once it has seen the flag high at three ``clk`` edges in a row, which always spans two ``axi_clk`` periods, so an AXI reset near the edge that loaded the word has cleared the flag before a partly loaded word could be used.

Every flop that feeds the other domain is cleared synchronously through its D input from its own domain's synchronized reset, and the held address and data have no reset at all. The core's read data and error flag are cleared one ``clk`` edge later than the rest, from ``reg_ready``, for the reason given below. An asynchronous assertion in one domain can then change a signal that the other domain samples only at a clock edge of its own domain, which the timing of the crossing covers.

A reset of one domain alone does the following:

- ``rst_n`` alone empties the buffer (every queue empty, the counter of never-used cells at 0, the free lists empty), restores register defaults and clears counters. NP and data contents are not touched. ``in_ready``, ``deq_ready`` and ``out_valid`` are low from the assertion. The AXI slave learns of the core reset from a flop of the core domain, so it refuses handshakes from the first or second ``axi_clk`` edge after the assertion until the core is out of reset. Every access that the core has not carried out by then is answered with SLVERR.
- ``axi_rst_n`` alone aborts the AXI transaction in progress and clears the slave. Configuration, counters and traffic are not affected, and a register write is applied in full or not at all.

The slave can't refuse a transfer at the first edges after ``rst_n`` falls, because it sees the core reset only through ``reg_ready``, and clearing the slave from the core's reset would bring back the metastability that review row S4 removes. It answers instead by what the core did. The core raises ``reg_ack`` one ``clk`` cycle after the edge at which it carries out the access, that is, writes the register or loads ``reg_rdata`` and ``reg_error``. ``reg_ack`` and the flag that marks the access as taken are cleared through D from ``rst_n``, while ``reg_rdata`` and ``reg_error`` are cleared from ``reg_ready``, so they never change at an edge that samples the assertion. An acknowledge that the slave sees high was thus made with ``rst_n`` still high a cycle after the access, which was therefore carried out cleanly, and the read data and error flag sampled with it belong to that access. The slave answers with the core's response (OKAY, or SLVERR for an address not listed) when it sees ``reg_ack``, and with SLVERR and read data 0 when it sees ``reg_ready`` low first.

A write applied in the last ``clk`` cycle before the assertion therefore gets SLVERR, and the reset clears it at once, so it leaves no trace. A write acknowledged earlier gets OKAY, and the reset then restores the default, as it does for every earlier write. The acknowledge's extra cycle adds no latency, because the slave samples it at the same ``axi_clk`` edge as before.

The minimum lengths come from the flops that are cleared through D, which need edges of their own clock while the reset is low, and from the other domain, which must see the result at one of its own edges. Both clocks must therefore run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Reset
     - Needs while asserted
     - Least
     - Minimum
   * - ``rst_n``
     - One ``clk`` edge for the flops cleared through D (a second for the read data and error flag), then the next ``axi_clk`` edge at which the slave sees the core in reset.
     - 3 ``clk``
     - 16 ``clk`` cycles
   * - ``axi_rst_n``
     - One ``axi_clk`` edge for the request flag, then the next ``clk`` edge at which the core sees it low.
     - 2 ``axi_clk``
     - 4 ``axi_clk`` cycles

The minimum is more than five times the least for the core and twice the least for the AXI side. Any overlap and phase of the two are allowed.

In ``test_mode`` the reset pins control the flops directly. The bypass mux sits after the last scanned flop of every reset path (after each synchronizer and after each bank's retiming flop), so chain data shifting through those flops never resets anything.

Test
----

The design is fully scanned with ``sg13g2_sdfrbp`` flops, inserted after synthesis. The scan ports are declared in the RTL at both levels. Each bank has four chains of its own, brought to top pins as ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for bank k, and the top's four chains use bits 19 to 16. A chain stays within one clock tree branch or gets a lockup latch where it crosses to another, which includes every crossing between the ``clk`` and ``axi_clk`` trees in the top. Every clock gate is ``sg13g2_slgcp_1`` with ``GATE`` from the function and ``SCE`` from ``scan_en``, so every branch runs during shift. ``test_mode`` holds the SRAM enables low. The project's scan shift simulation flushes every chain of the final netlists.

Power
-----

The data macros are enabled only in cycles that access them. Each bank has a root clock gate at its ``clk`` pin, enabled by ``clk_en`` from the top's scheduler, which stops the bank when idle. Only the bank's ingress register runs on the bank's ungated branch, because ``in_data`` is captured at every edge that can accept a cell. Inside, each pipeline register group has its own gate opened by the valid bit that travels with its command, and each write-buffer entry has its own gate opened only by its push. The bank keeps its root gate open while its write buffer holds an entry, so buffered writes always drain. The top's queue-state flops are gated per queue.

The root gate alone would not meet the 25% target. At 25% offered load the block makes 0.25 x 76.5 = 19.1 M accesses/s, 0.19 per cycle, half of them reads and half writes. A root gate held for the whole pipeline stays open five cycles for a read and two for a write:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Reads, 0.096 per cycle x 5 cycles
     - 48% of cycles
   * - Writes, 0.096 per cycle x 2 cycles
     - 19% of cycles
   * - Root gate open (writes all inside read windows, or none)
     - 48 to 67% of cycles
   * - Share of full-load cell power behind the four root gates (about 11,000 flops)
     - over 50%
   * - Their cost at 25% load, 0.5 x (0.48 to 0.67)
     - 24 to 34% of full load
   * - The rest, falling at best with the load, 0.5 x 0.25
     - 12.5% of full load
   * - Sum, before the ungated clock trunk and ingress registers
     - 37 to 47% of full load

The result lands near 50% against the target of 45%. With a gate per register group and per write-buffer entry, the clock behind the root gate runs only where a command or a push is, so its power falls about in step with the load.

Trunk gate and ingress sleep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first routed netlists (run 017) idle still took 24.1% of full load. Nothing behind the banks' root gates or the top's own gates ran at idle. The power went to the top's ungated tree with its 1,331 flops (13.7 mW of 96.8), the banks' ungated branches with the four ingress registers (6.6 mW), the bank trunk (0.9 mW) and the root delay buffers (0.3 mW). Two changes take out most of it.

The whole bank trunk sits behind one gate, ``u_trunk_gate``, beside the ``clk`` port. Its enable is the top register ``trunk_enable``, loaded at every edge with the OR of the terms below, at the same edge that loads the banks' ``clk_en``. Every term of a bank's own root enable is covered one cycle ahead.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Term
     - Bank edges it covers
   * - ``ingress_open``
     - The edge that can accept a cell, whose ``in_data`` the ingress registers capture.
   * - ``push_next``, ``read_next``
     - The push of an accepted cell and the command register of a read, one edge later.
   * - A read in the pipeline
     - Four more edges after a read's command, for its four stages (a count loaded with 4).
   * - ``wb_pending``
     - Every edge until the write buffers have drained, from the enqueue's mirror of their occupancy, which follows the banks' drain rule exactly.
   * - ``inj_busy``
     - The arm and disarm pulses of data error injection, from ``INJ_DATA.ARM`` onwards, so that the pulse's edge is covered by the register that launches it.
   * - ``bank_clock_force``
     - A memory test, including the banks' ``bist_start`` two cycles after the force.
   * - ``trunk_rst_q``
     - The banks' reset. It is a copy on ``clk`` of the four ``bank_rst_q`` flops, set by the core reset and cleared at the same edge as they are, which an assertion checks. The bank flops run on the trunk and each sits beside its bank at the end of the trunk's leg to it, because a bank times ``rst_n`` against its root gate, the first thing its clock reaches. In run 021 they sat in the band beside the trunk enable, and flat timing missed setup by 0.703 ns from ``bank_rst_q[3]`` into ``u_bank3``'s root gate.

The ingress sleeps after eight edges without ``in_valid``: ``ingress_open`` is ``in_valid`` or a count of the last eight edges, and ``in_ready`` is loaded with it, so every edge that can accept a cell passes the trunk gate. A cell offered to a sleeping buffer is accepted at the second edge that sees it (see *Greta-PB interface*, Ingress). The count starts full after a core reset and after a memory test. Dequeue requests need no wake-up, because the read command is known a cycle ahead, as for the banks' own root gates. An assertion in the top checks at every edge of every bench run that the trunk gate is open whenever ``in_ready`` is high, a bank's ``clk_en``, ``wr_push``, ``rd_valid``, ``bist_start``, ``inj_arm`` or reset is asserted, or a read is in the banks' pipeline.

The top's registers with a load enable get clock gates in synthesis. Yosys's ``clockgate`` pass puts one ``sg13g2_slgcp_1`` in front of every set of four or more flops that share a clock and an enable, before flop mapping. The floorplan stage connects each such gate's ``SCE``, tied low in synthesis, to ``scan_en``, as the RTL does for its own gates. Registers without an enable stay on the ungated tree: synchronizers, valid bits, the ingress count, ``trunk_enable`` and the auditor's walk, which keeps its rate at idle while ``CTRL.AUDIT_EN`` is set. In a trial synthesis it put in 94 gates, and the top's own logic fell from 31,090 to 27,642 cells.

The root delay buffers stay where they are. They drive the always-on part of the register tree and ``axi_clk``, and took 0.26 mW of idle in run 017, 0.3% of full load. Putting them behind the gates would need a chain of their own on every gated branch.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target (standard cells, typical corner)
     - Limit
   * - Idle
     - at most 15% of full load
   * - 25% offered load
     - at most 45% of full load

The project's power script measures idle, 25% and full load on the final netlist, with the activity of the testbench's workload run, and reports the macro enable counts with them.

Floorplan
---------

The dimensions below are first estimates and are set from the first synthesis.

Bank
~~~~

The bank is 2,130 x 919 um. Its three macros sit in one row along the south edge, flipped (MX) so that their pins face north into the logic: ``u_mem0`` (784.48 x 336.46 um) west, ``u_mem2`` (236.8 x 336.46 um, the check bits) in the middle and ``u_mem1`` (784.48 x 336.46 um) east. The row is 1,805.76 um long, which leaves about 324 um of the width for halos and the gaps between macros. The logic sits above the macros, with the ingress register and write buffer toward the west and the decode and output register toward the east.

Utilization, cells and macros over the core, is 52%. The core height follows from the synthesized cell area A with 15% added for the clock tree and repair:

   height = (607,600 um² + 1.15 A) / (0.52 x core width)

Here 607,600 um² is the three macros and the core lies inside a 6 um margin. The plan's 1,950 um width and 14,500 cells at about 19 um² each (A = 0.27 mm²) give about 910 um, and every further 0.01 mm² of cells adds about 11 um.

The first synthesis has A = 0.338 mm² with scan flops, which at 1,950 um gives a bank of 1,950 x 1,002 um and a top 2.34 times as tall as wide. We therefore chose the width that keeps the top at twice its width with the bank's area unchanged: with W the bank width and A_b its die area, 832 + 4 A_b / W = 2 (W + 120), which gives W = 2,130 um and a bank of 2,130 x 919 um (run 008 in ``runs/``, 50.9% placed utilization).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Edge
     - Pins
     - Placement
   * - west
     - ``in_data``, ``wr_addr``, ``wr_push``
     - Over the logic above the macros, in bit order from south to north, command pins at the north end
   * - east
     - ``out_data``, ``out_corrected``, ``out_uncorrectable``, ``rd_addr``, ``rd_valid``
     - As on the west edge
   * - north
     - ``clk``, ``rst_n``, ``clk_en``, test, BIST and injection pins
     - ``clk`` in the middle. ``rst_n``, ``clk_en`` and the injection pins at the west end, the test and BIST pins at the east end, so that at the top their nets leave the gutters after a few hundred um of the channel.

Top
~~~

The top is 2,250 x 4,508.8 um. The width is the bank's 2,130 um plus gutters of 60 um on the west and east. The height is a top-logic band of 700 um along the north edge, then the four banks with a 30 um channel above each, and the core margins: 700 + 4 x 919.2 + 4 x 30 plus 12 um = 4,508.8 um, twice the width (run 008; the outline of every final DEF since, 10,144,800 um2). The banks are stacked unmirrored, bank 0 first.

``u_qtab`` (702.83 x 136.97 um) sits at the band's north-west corner near the enqueue logic, and ``u_nptr`` (685.49 x 385.37 um) at its north-east corner near the dequeue logic and its pointer chase. Both are unflipped, so their pins face south into the band. The AXI and test pins lie on the north edge between them.

The bank uses every layer up to TopMetal1, so the top can cross a bank only on TopMetal2, which carries the supply. Every top signal to a bank therefore runs in the gutters and channels. The west gutter carries the write commands and the east gutter the read commands to each bank, and the ingress and egress bits cross the gutters straight to their bank. A 60 um gutter has about 125 tracks on each vertical layer at the 0.48 um pitch, against about 50 signals. A 30 um channel has about 70 tracks on each horizontal layer, against the 35 north pins of the bank below it. The first global route of the top showed that a net to a pin in the middle of a bank's north edge is routed straight across the bank above rather than 1 mm along the channel, so the bank's north pins, but ``clk``, sit at the ends of its edge.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Pins
     - Placement
   * - west
     - Ingress
     - ``in_data[128k+127:128k]`` beside bank k, control at the north end
   * - east
     - Dequeue and egress
     - ``out_data[128k+127:128k]`` beside bank k, dequeue and egress control at the north end
   * - north
     - Clocks, resets, AXI4-Lite, ``irq``, test
     - Between the two macros
   * - south
     - None
     - Supply taps only

Power grid and IR drop
----------------------

In the bank, Metal1 rails follow the rows, horizontal Metal5 straps cross the SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps tie the two together and are the bank's supply pins.

The top's supply enters through three taps per rail on TopMetal2 on the north edge and three on the south edge. TopMetal2 is horizontal in the kit, but the top draws a vertical TopMetal2 trunk from each tap to its partner on the other edge. Horizontal TopMetal2 fingers, interleaved by rail, leave the trunks and drop onto the banks' TopMetal1 pins and the band's grid. Trunks and fingers share the layer, so a finger stops short of the next trunk of the other rail. No TopMetal2 line is wider than 30 um, because wider lines need slits, so a trunk is two or more lines. The lines of a trunk stand 5 um apart, because the kit recommends that space beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (TM2.bR).

The limit is 2% static drop per rail at 1.25 times full-load power. Static drop scales with current, so that is 1.6% at the measured power, split as 1.0% in the top and 0.6% in the bank because the two add.

Our first estimate is for the trunks. Each rail has three trunks of 4,460 um, each carrying a third of the rail's current and fed from both ends, with the load spread along it. Its middle then sits I R / 8 below the taps, where R = 0.0145 Ω/sq x 4,460 um / W, at 1.2 V:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Current per rail
     - Trunk width
     - Drop at mid-trunk
   * - 0.10 A
     - 36 um
     - 0.62%
   * - 0.12 A
     - 36 um
     - 0.75%
   * - 0.12 A
     - 50 um (two lines of 25 um)
     - 0.54%

The SRAMs alone draw about 65 mA at full load, so 0.12 A is the likelier current, and the trunks are sized for it. Two lines of 25 um leave about 0.46% of the top's share for the fingers, vias and the band's grid. The IR map at 1.25 times full load decides.

Routing layers
--------------

The bank routes on Metal1 to TopMetal1 and the top up to TopMetal2.

Bank port budgets
-----------------

The bank's budgets are derived from the top's. A path that leaves the top at a pin beside the bank gets the top's budget plus 1.0 ns for the top's wire and buffer across the gutter. A path between the bank and a top register gets what is left of the cycle after the top's side of it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Ports
     - Dir
     - Budget
     - Derivation
   * - ``in_data``
     - in
     - 5.5 ns
     - Top pin 4.5 ns plus 1.0 ns of top wire across the west gutter. The ingress register is at the bank's west edge.
   * - ``wr_push``, ``wr_addr``
     - in
     - 5.0 ns
     - From the top's enqueue registers down the west gutter. The bank needs the rest for the entry gates of the write buffer.
   * - ``rd_valid``, ``rd_addr``
     - in
     - 6.0 ns
     - From the top's command register down the east gutter, registered at the bank's east edge.
   * - ``clk_en``
     - in
     - 5.0 ns
     - From the top's scheduler to the root gate at the bank's clock pin.
   * - ``rst_n``
     - in
     - 1.5 ns
     - From the retiming flop near the bank, timed by recovery and removal.
   * - ``bist_start``, ``inj_*``
     - in
     - 5.0 ns
     - From the top's registers across the channel above the bank.
   * - ``out_data``
     - out
     - 6.0 ns
     - Top pin 5.0 ns plus 1.0 ns of top wire across the east gutter.
   * - ``out_corrected``, ``out_uncorrectable``
     - out
     - 6.0 ns
     - Registered in the top, which has a whole cycle to carry them to its ``out_error`` register.
   * - ``bist_done``, ``bist_fail``
     - out
     - 5.0 ns
     - To the top's status registers.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 2.5 ns
     - 25% of the period, as at the top.

Timing exceptions
-----------------

Every timing exception has a written reason beside it in the constraints. A multicycle or false path within one clock needs a proof or a testbench assertion that shows the path is never used in a cycle that would violate it. The reset inputs at the top are bounded by ``set_max_delay`` to their synchronizers. Crossings between ``clk`` and ``axi_clk`` are timed as synchronous and carry no exception.

Estimates
---------

The SRAMs are placed and routed from their LEF abstracts and timed from their Liberty tables, and their power is taken from the typical Liberty. Every figure that rests on these models is an estimate. That covers timing and hold at the macro pins, the macros' share of the power, and the IR drop that follows from it.

Protocol models
---------------

The list protocol and the pipeline that reads and writes it are model-checked in Murphi, and ``make model`` runs the models. The rules numbered 1 to 19 above were decided with them and are quoted here as *Greta-PB protocol models* states them, which also describes the models, their runs and what they leave out. Two limits of the models matter for the RTL. They use two queues and three to five cells, with at most one link upset per run. The pipeline model never requests one queue at two consecutive edges, so the stall of the second request in that case (see `Dequeue`_) is checked only by the testbench. The counter of never-used cells is not modelled either, because the models start with every cell on a free list.

Status
------

The RTL is frozen at commit ``3bf2152``, after the auditor's access to port B under one-word traffic (review row S12). Since then the auditor's walk reads the queue view through a registered one-hot select (the setup miss of run 016), and the AXI slave answers SLVERR in the core-reset window (review row S13). The trunk gate and the ingress sleep (section Trunk gate and ingress sleep, review rows P1 to P5) are in the RTL since commit ``cca4a1c``, with the top bench brought to the sender rule, and the clock gates of the top's enable registers are in synthesis. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message, and the outline of the top (2,250 x 4,508.8 um) and the bank's pins are fixed. Since then the banks' reset flops run on the bank trunk, beside their banks, and the trunk enable reads a copy of its own on ``clk`` (commits ``2c3098a`` and ``04e81cd``), for the setup miss that flat timing of run 021 found on the banks' reset (section Trunk gate and ingress sleep).
