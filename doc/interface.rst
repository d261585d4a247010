Greta-PB interface
==================

Greta-PB is the cell buffer of a ten-port switch. It holds 1,024 cells of 64 bytes in 40 output queues (ten ports, four classes each), takes cells from the MACs on a valid/ready ingress bus, and hands a queue's head cell to the port schedulers on request. This document gives everything that can be seen at the pins and in the registers of the top level `greta_pb`, which is what the testbench checks. The bank partition `greta_bank` is described at the end, because it has its own testbench.

A queue number is `port * 4 + class`, so queues 0 to 39 exist. Codes 40 to 63 are invalid.

All times are in cycles of `clk` (10 ns) and are counted from the rising edge at which a transfer is accepted, which we call edge 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 100 MHz.
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 50 MHz, made outside by dividing ``clk`` by two. Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous assertion.
   * - ``in_valid``
     - in
     - 1
     - Ingress cell offered.
   * - ``in_ready``
     - out
     - 1
     - Ingress cell accepted at a rising edge where both are high.
   * - ``in_data``
     - in
     - 512
     - Cell data. Byte 0 of the cell is ``in_data[7:0]``.
   * - ``in_queue``
     - in
     - 6
     - Destination queue.
   * - ``in_eop``
     - in
     - 1
     - Last cell of a frame.
   * - ``deq_valid``
     - in
     - 1
     - Dequeue request offered.
   * - ``deq_ready``
     - out
     - 1
     - Request accepted at a rising edge where both are high.
   * - ``deq_queue``
     - in
     - 6
     - Queue to dequeue from.
   * - ``deq_nonempty``
     - out
     - 40
     - One flag per queue, high while the queue holds a cell (with the lag given below).
   * - ``out_valid``
     - out
     - 1
     - Egress beat. High for one cycle per delivered cell. There is no backpressure.
   * - ``out_data``
     - out
     - 512
     - Cell data of the beat.
   * - ``out_queue``
     - out
     - 6
     - Queue the cell came from.
   * - ``out_eop``
     - out
     - 1
     - Last cell of a frame.
   * - ``out_error``
     - out
     - 1
     - The cell is damaged (uncorrectable data) or ends a frame that was cut.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave on ``axi_clk``: ``awaddr`` and ``araddr`` 12 bits, ``wdata`` and ``rdata`` 32 bits, ``wstrb`` 4 bits, ``bresp`` and ``rresp`` 2 bits. There are no ``prot`` signals.
   * - ``irq``
     - out
     - 1
     - Interrupt, active high, level, on ``axi_clk``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan shift enable and test mode. Both must be low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - Scan chains. Bits ``4k+3`` to ``4k`` belong to bank k, bits 19 to 16 to the top.

Every output is 0 while ``rst_n`` is low, except the AXI outputs and ``irq``, which follow ``axi_rst_n``, and ``scan_out``.

Ingress
-------

A cell is accepted at every rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high. A frame is a run of cells to one queue that ends with ``in_eop`` high. Frames for different queues may interleave freely, because each queue keeps its own order.

``in_ready`` is a register output and never depends on the inputs of the same cycle. It is low:

- while the core is in reset, and for at most 8 cycles after ``rst_n`` is released;
- while no free cell is available (all 1,024 cells are held by queues or in flight);
- while the write buffers could overflow (see `Throughput and the write buffer`_);
- while the free-pointer prefetch queue refills, for at most 4 cycles after dequeues have held the next-pointer read port (a dequeue that follows a link to a next cell holds it for one cycle, so dequeues of two or more queues with cells can hold it in consecutive cycles);
- while one free list is empty and the other holds the free cells, which can follow a damaged link on a free list until the cells beyond the break are returned or appended cells refill it. One list gives a cell only every other cycle, so the ingress then takes at most one cell in two cycles, and a refill after dequeues that held the next-pointer read port can last 5 cycles;
- while the auditor's queue of traffic marks is nearly full (28 of 32). The queue takes a mark for every allocation, free and returned cell and writes one a cycle, less one write in three cycles at most while the auditor waits for a marked word, so it can fill while these come at more than two in three cycles, and it stays full while they come at one a cycle;
- while a memory test runs, from the write to ``BIST_CTRL`` until its end;
- while the ingress sleeps, after eight edges at which ``in_valid`` was low. ``in_ready`` rises in the cycle after the first edge at which ``in_valid`` is high again, so a cell offered to a sleeping buffer is accepted at its second edge.

A sender must never wait for ``in_ready`` before it raises ``in_valid``, and keeps ``in_valid`` and the cell until the cell is accepted. A sender that waits for ``in_ready`` first would wait for good on a sleeping buffer.

A cell for an invalid queue (40 to 63) is accepted, dropped and counted in ``CNT_DROP_INVALID``. It uses no buffer cell and does not affect any queue's frames.

A cell for a queue whose frame was cut while it was still arriving is dropped and counted in ``CNT_DROP_CUT``, up to and including the next cell for that queue with ``in_eop`` high (see `Soft errors`_).

Dequeue and egress
------------------

A request is accepted at every rising edge at which ``deq_valid`` and ``deq_ready`` are both high. If the queue holds a cell, the head cell is delivered as one egress beat: ``out_valid`` is high for exactly one cycle, and ``out_data``, ``out_queue``, ``out_eop`` and ``out_error`` carry the cell. Beats leave in the order in which their requests were accepted.

A request for an empty queue is accepted, counted in ``CNT_DEQ_EMPTY`` and gives no beat. A request for an invalid queue is accepted, counted in ``CNT_DEQ_INVALID`` and gives no beat.

Latency is counted from the edge that accepts the request to the edge at which the receiver samples ``out_valid`` high. It is 7 cycles for every request, except the stalled one below, whose latency is 8. The limit is 9.

A queue can be dequeued at most every other cycle, because finding the next head takes one read of the next-pointer memory. Each accepted request has its head selected in one cycle, normally the cycle that follows its acceptance edge. A request accepted at edge m whose queue code equals that of the request selected in the cycle before edge m is delayed: its head is selected one cycle later, its beat comes one cycle later than usual (latency 8), and ``deq_ready`` is low in the cycle after edge m, so no request is accepted at edge m+1. The request selected in the cycle before edge m is the one accepted at edge m-1, or a delayed one accepted at edge m-2. For example, requests for queue 5 at edges 10, 11 and 13 are selected in the cycles after edges 10, 12 and 14, with ``deq_ready`` low in the cycles after edges 11 and 13. Requests for different queues are accepted back to back. ``deq_ready`` is also low while the core is in reset, for at most 8 cycles after ``rst_n`` is released, and while a memory test runs.

``out_data``, ``out_queue``, ``out_eop`` and ``out_error`` are registers that load only with a beat. They hold their values between beats and are 0 after reset.

``deq_nonempty[q]`` is a register. The value sampled at edge m reflects every enqueue, dequeue and cut that was accepted or applied at edge m-2 or earlier. A scheduler that uses it can therefore ask for a queue that has just become empty, which is harmless.

Throughput and the write buffer
-------------------------------

Every accepted cell is written into all four banks, and every dequeue reads all four. A bank makes one memory access per cycle, so the block sustains one enqueue or one dequeue per cycle on average (100 M accesses/s). Reads take priority. Writes wait in each bank's write buffer, which holds 14 cells (``WB_DEPTH``) and forwards its newest matching entry to a read, and a buffered write goes to the memory in any cycle without a read. When the buffers could overflow, ``in_ready`` goes low, so with a dequeue in every cycle the ingress stops once the buffers are full and resumes as soon as a cycle without a read drains an entry. No cell is lost or changed by this.

Full load (65-byte frames at line rate on all ten ports) is 19.1 M frames/s of two cells each, 76.5 M accesses/s, which leaves 23% of the cycles free.

Where requests meet
-------------------

Every transfer takes effect at the edge that accepts it. A request sees each cell accepted at an earlier edge and none accepted later, also when it is delayed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An enqueue and a dequeue for one queue accepted at the same edge
     - The dequeue is applied first. If the queue was empty, the request counts as empty and the new cell becomes the head.
   * - A dequeue of a queue's only cell while a cell for that queue is in flight on ingress
     - The old cell is delivered, the new cell becomes the head with its own end-of-packet flag, and order is kept.
   * - Consecutive cells of one frame to one queue at consecutive edges
     - All are linked in order. None is lost.
   * - A queue emptied, its last cell reused by another queue, then the first queue refilled
     - The queues stay separate.
   * - A dequeue of a cell whose write is still in the write buffers
     - The cell is delivered with its data, forwarded from the buffers.
   * - A cell freed and immediately reused
     - The old read returns the old data, because a cell is freed only after its read has passed the write buffers.
   * - Requests for the same queue at consecutive edges
     - The second waits one cycle, as described above.
   * - Ingress and dequeue during a memory test
     - Neither is accepted. Transfers accepted before the test are completed first. The buffer is emptied by the test.
   * - A register write and a counter event in the same cycle
     - The write clears the counter and the event is lost.
   * - A write of 1 to an ``IRQ_STATUS`` bit and a new event of that kind in the same cycle
     - The bit stays set.
   * - An AXI read and write pending together
     - The slave handles one transaction at a time and takes the write first.
   * - The auditor and traffic
     - The auditor never changes the content or order of a healthy queue. It cuts a queue only where a link is damaged.

Soft errors
-----------

Cell data is protected by SEC-DED in every bank. Each bank stores its 128-bit slice as two (72,64) codewords interleaved bit by bit, so a single upset, or two adjacent bit cells upset together, are corrected. A cell with at least one corrected bank word counts once in ``CNT_ECC_CORR``. A double error within one codeword cannot be corrected: the beat carries ``out_error`` high, the uncorrected data, and counts once in ``CNT_ECC_UNCORR``.

Links between cells are protected by parity. When a dequeue reads a damaged link, the cell in hand is delivered, the queue is emptied in the same cycle (the cells beyond the break are left for the auditor to reclaim) and ``CNT_NP_PARITY`` counts one.

A cut never joins a fragment of a frame to the next frame. If the last cell delivered before a cut does not end its frame, it is delivered with ``out_eop`` and ``out_error`` both high. If the last cell linked into the queue before the cut did not end its frame, the following cells for that queue are dropped up to and including the next cell with ``in_eop`` high (``CNT_DROP_CUT``). A cell still in the enqueue pipeline at the cut counts as following. The next frame for the queue is then delivered whole.

The auditor runs in the background while ``CTRL.AUDIT_EN`` is set. A pass walks the 40 queues and both free lists and compares each queue's copy in the queue table with the working state. Each completed pass counts in ``CNT_AUDIT_PASS``. It cuts a queue whose walk breaks (a damaged link, a link past the queue's count, or a cell reached a second time by the walk without having been allocated or freed since the pass began) at its last good cell, and counts the cut in ``CNT_AUDIT_CUT``. A cell that no pass reaches, and that is held by nothing else, is returned to a free list once it has been missed by two passes in a row, and counts in ``CNT_AUDIT_RECLAIM``. Cells in the free-pointer prefetch queue, in the enqueue and dequeue pipelines and waiting to be appended to a free list count as reached, and so do cells never handed out since reset. A queue-table record that differs from the working state, by a parity error or otherwise, counts in ``CNT_QT_PARITY`` and is rewritten from the working state, which traffic alone uses.

After any soft error and at most three passes of an idle buffer, ``STATUS.FREE_COUNT`` is back to the number of cells that the queues do not hold (1,024 with every queue empty). A pass of an idle buffer takes at most 550 cycles plus 6 for every cell on a queue or a free list: about 550 cycles right after reset with every queue empty, and at most 6,700 cycles (67 us) once every cell has been handed out, because the free lists are walked too. Three passes therefore take at most about 20,100 cycles. These lengths were measured in a simulation of the RTL at ``bb6b67f``.

Errors can be injected through ``INJ_DATA``, ``INJ_NP`` and ``INJ_QT``.

Memory test
-----------

Writing 1 to ``BIST_CTRL.START`` runs a march test of all 14 SRAMs. The block stops accepting ingress cells and requests, completes what it has accepted, lets the write buffers drain, stops the auditor, and then tests the memories. When the test ends, the list state is set as after reset (every queue empty, ``FREE_COUNT`` 1,024), ``STATUS.BIST_DONE`` is set with ``STATUS.BIST_FAIL`` and ``BIST_RESULT``, ``IRQ_STATUS.BIST`` is set, and traffic resumes. The buffer's contents are discarded, so a cell that was queued before the test is never delivered. Configuration and counters keep their values. A start while a test runs is ignored. The test takes about 10,300 cycles.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Empties the buffer (every queue empty, 1,024 cells free), restores register defaults and clears counters. ``in_ready``, ``deq_ready`` and ``out_valid`` are low from the assertion until at most 8 cycles after the release. The AXI slave learns of the core reset at a ``clk`` edge, because its own flops must never be cleared asynchronously by the other domain's reset, so a handshake can still complete at the first or second ``axi_clk`` edge after ``rst_n`` is asserted. ``awready`` and ``arready`` then stay low until the core is out of reset. Every register access that the core has not carried out is answered with SLVERR, as given below.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Aborts the AXI transaction in progress without a response, and holds ``irq`` low until the third ``axi_clk`` edge after the release. Configuration, counters and traffic are not affected. A register write whose response had not been given by the slave is either applied in full or not at all.
   * - both
     - the longer of the two
     - Everything is reset.

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock, so a release takes effect two or three edges later. Any lengths at or above the minimum, with any overlap and any phase, are allowed.

A register access that meets a core reset is answered by what the core did with it. The outcome depends only on when ``rst_n`` is asserted, counted in ``clk`` cycles from the ``axi_clk`` edge H that completes the access's handshakes (``awvalid``/``awready`` and ``wvalid``/``wready`` for a write, ``arvalid``/``arready`` for a read). H + n is the ``clk`` edge n cycles after H, and cycle n is the time between H + n - 1 and H + n. In normal operation the core carries out the access at H + 4 and the slave raises ``bvalid`` or ``rvalid`` at H + 6, the third ``axi_clk`` edge after H.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 16 18

   * - ``rst_n`` asserted
     - Write
     - Read
     - Response
     - ``bvalid`` or ``rvalid`` rises at
   * - Before H, or in cycle 1
     - Not applied
     - ``rdata`` 0
     - SLVERR
     - H + 2
   * - In cycle 2 or 3
     - Not applied
     - ``rdata`` 0
     - SLVERR
     - H + 4
   * - In cycle 4
     - Not applied
     - ``rdata`` 0
     - SLVERR
     - H + 6
   * - In cycle 5
     - Applied at H + 4, and cleared by the reset within the cycle
     - ``rdata`` 0
     - SLVERR
     - H + 6
   * - After H + 5
     - Applied at H + 4, and later restored to its default by the reset
     - The register's value at H + 4
     - As in the register map
     - H + 6

The first row covers the accept window. The last handshake can complete at the first ``axi_clk`` edge after the assertion, or at the second when ``rst_n`` falls in the ``clk`` cycle just before an ``axi_clk`` edge, and the core is then in reset before the access reaches it. An OKAY therefore always means that the core carried out the access, and a read answered OKAY returns the register's value. A write answered with SLVERR leaves nothing that the reset does not also do. After any core reset every register holds its default, whatever the responses were, so software that gets SLVERR from a listed address should take it that the core has been reset and program the registers again.

An assertion within the setup window of a ``clk`` edge gives the outcome of either neighbouring row, and one at H + 5 can also delay the SLVERR response to H + 8.

Registers
---------

The registers are 32 bits wide at word addresses. Writes honour ``wstrb`` by byte, except that any write to a counter clears it, whatever its strobes. Reserved bits read 0. Every access gets one of these responses:

.. list-table::
   :header-rows: 1
   :widths: 40 12 26 22

   * - Access
     - Response
     - Write
     - Read data
   * - To a listed address, carried out by the core
     - OKAY
     - Applied. A read-only register is not changed
     - The register's value
   * - To an address not listed, including one that is not a multiple of four
     - SLVERR
     - No effect
     - 0
   * - Not carried out, because the core was in reset or went into reset first (see Resets)
     - SLVERR
     - Nothing that the reset does not also do
     - 0


.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x47504201
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``AUDIT_EN`` (1)
   * - 0x008
     - ``STATUS``
     - RO
     - [10:0] ``FREE_COUNT``, cells held by no queue and no pipeline (1,024). [16] ``BIST_BUSY``. [17] ``BIST_DONE`` (0). [18] ``BIST_FAIL`` (0). ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_RESULT`` clear when a test starts
   * - 0x00C
     - ``QSEL``
     - RW
     - [5:0] queue selected for ``QCOUNT`` (0)
   * - 0x010
     - ``QCOUNT``
     - RO
     - [10:0] number of cells in queue ``QSEL`` (0 for an invalid code)
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``ECC_CORR``, [1] ``ECC_UNCORR``, [2] ``NP_PARITY``, [3] ``QT_PARITY``, [4] ``AUDIT_CUT``, [5] ``AUDIT_RECLAIM``, [6] ``DROP`` (an invalid or cut-frame ingress drop), [7] ``BIST``. Set by each event of the matching counter, at the edge at which the counter counts it (0)
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - Same bits (0). ``irq`` is high while any bit is set in both registers
   * - 0x030
     - ``BIST_CTRL``
     - WO
     - [0] ``START`` (a write with ``wstrb[0]`` set). Reads 0
   * - 0x034
     - ``BIST_RESULT``
     - RO
     - [3:0] bank k failed, [4] next-pointer memory failed, [5] queue table failed (0)
   * - 0x040
     - ``INJ_DATA``
     - RW
     - [7:0] ``POS_A``, [15:8] ``POS_B``, [16] ``EN_A``, [17] ``EN_B``, [23:20] ``BANK_MASK``, [31] ``ARM``. While ``ARM`` is set, the next cell for a valid queue accepted at H + 6 or later (H as under Resets, for the write that set ``ARM``) is stored in every bank of ``BANK_MASK`` with stored bit ``POS_A`` (if ``EN_A``) and ``POS_B`` (if ``EN_B``) inverted, and ``ARM`` then clears. A position from 144 to 255 flips nothing. A write while ``ARM`` is set replaces the armed injection: a cell accepted at H + 4 or H + 5 of that write can still take the earlier one, and the new one goes to the next cell accepted at H + 7 or later, or at H + 6 or later when the earlier one was used before H + 4 (0)
   * - 0x044
     - ``INJ_NP``
     - RW
     - [4:0] ``POS``, [31] ``ARM``. The next link written into the next-pointer memory is stored with bit ``POS`` inverted, and ``ARM`` then clears. ``POS`` 0 to 12 damage the link, which its parity check finds. ``POS`` 13 to 31 change nothing, and ``ARM`` still clears (0)
   * - 0x048
     - ``INJ_QT``
     - RW
     - [4:0] ``POS``, [31] ``ARM``. The next queue record written into the queue table is stored with bit ``POS`` inverted, and ``ARM`` then clears. A record that traffic rewrites before the auditor compares it is repaired without a count (0)
   * - 0x080
     - ``CNT_ECC_CORR``
     - RC
     - Counters, 16 bits, saturating at 0xFFFF. A write of any value clears the counter (0)
   * - 0x084
     - ``CNT_ECC_UNCORR``
     - RC
     - 
   * - 0x088
     - ``CNT_NP_PARITY``
     - RC
     - 
   * - 0x08C
     - ``CNT_QT_PARITY``
     - RC
     - 
   * - 0x090
     - ``CNT_AUDIT_CUT``
     - RC
     - 
   * - 0x094
     - ``CNT_AUDIT_RECLAIM``
     - RC
     - Cells returned
   * - 0x098
     - ``CNT_DROP_INVALID``
     - RC
     - 
   * - 0x09C
     - ``CNT_DROP_CUT``
     - RC
     - 
   * - 0x0A0
     - ``CNT_DEQ_EMPTY``
     - RC
     - 
   * - 0x0A4
     - ``CNT_DEQ_INVALID``
     - RC
     - 
   * - 0x0A8
     - ``CNT_AUDIT_PASS``
     - RC
     - 

A register write takes effect in the core domain four ``clk`` cycles after the ``axi_clk`` edge that completes its address and data handshakes, and its write response is given after that. A read returns a value sampled after its ``arvalid``/``arready`` handshake.

The stored bit numbering used by ``INJ_DATA`` is the bank's: stored bit 2i is bit i of codeword A and stored bit 2i+1 is bit i of codeword B (i from 0 to 71). Codeword bits 0 to 63 are data, codeword A carrying the bank's data bits 63 to 0 and codeword B bits 127 to 64. Bits 64 to 71 are check bits. So ``POS_A`` = 10 and ``POS_B`` = 11 flip one bit in each codeword (both corrected), while ``POS_A`` = 10 and ``POS_B`` = 12 flip two bits of codeword A (uncorrectable).

Bank partition
--------------

``greta_bank`` holds one 128-bit quarter of every cell: bank k stores ``in_data[128k+127:128k]``. It is driven by the top and is described here for its own testbench. Its write buffer holds ``WB_DEPTH`` = 14 entries.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock and reset. ``rst_n`` is released on a clock edge by the top.
   * - ``clk_en``
     - in
     - 1
     - Enables the bank's root clock gate. The bank also keeps its clock on while its write buffer holds an entry, a read is in its pipeline, an injection is armed or its memory test runs. ``clk_en`` must be high in every cycle in which ``wr_push`` or ``rd_valid`` is high.
   * - ``in_data``
     - in
     - 128
     - Captured at every rising edge.
   * - ``wr_push``, ``wr_addr``
     - in
     - 1, 10
     - High in the cycle after ``in_data`` was captured: that word is encoded and pushed into the write buffer with address ``wr_addr`` at the edge that ends the cycle.
   * - ``rd_valid``, ``rd_addr``
     - in
     - 1, 10
     - Read command, captured at edge t.
   * - ``out_data``
     - out
     - 128
     - The corrected word of the read captured at t, from edge t+4. It holds until the next read's word replaces it, and is 0 after reset.
   * - ``out_corrected``, ``out_uncorrectable``
     - out
     - 1 each
     - One-cycle pulses from edge t+3 to t+4, one cycle ahead of ``out_data``, for a read that had a corrected or an uncorrectable error.
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1 each
     - A pulse on ``bist_start`` runs the march test of the bank's three SRAMs. ``bist_done`` is high from the end of the test until the next start. ``bist_fail`` is valid while ``bist_done`` is high.
   * - ``inj_arm``, ``inj_en_a``, ``inj_en_b``, ``inj_pos_a``, ``inj_pos_b``
     - in
     - 1, 1, 1, 8, 8
     - A pulse on ``inj_arm`` captures the enables and positions, and the first push in a later cycle is stored with the selected stored bits inverted. A push in the same cycle as the pulse is stored unchanged.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan. ``test_mode`` holds the SRAM enables low.

A read returns the newest write-buffer entry for its address present after edge t, else the memory's content. In every cycle in which no read address is sampled by the memories and no test runs, the oldest buffered entry is written to the memories at the cycle's closing edge and leaves the buffer. An entry pushed at edge u can be written at edge u+1 at the earliest. The top mirrors this rule and never pushes into a full buffer, except at an edge at which an entry leaves it, which is allowed.

An injection applies to exactly one push. If both positions are enabled and equal, that one bit is inverted. A pulse with an enable set that met the push of an armed injection would leave the bank armed for a second push, so the top pulses ``inj_arm`` with an enable set only while no injection is armed, and disarms a bank by a pulse with both enables low.

A memory test runs for 10,246 cycles. ``bist_done`` is low from the edge that captures ``bist_start`` until the end of the test. The top holds ``clk_en`` high from the cycle of ``bist_start`` until ``bist_done`` rises and sends no commands during the test.

``rst_n`` is held low for at least 16 cycles. It empties the write buffer (words not yet written to the memories are lost), disarms an injection, stops a memory test with ``bist_done`` low, and clears the outputs.
