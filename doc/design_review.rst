Greta-PB design review
======================

The plan was reviewed before design work by reading concrete cases through it: cells, pointers and resets step by step, and the area, timing, power and IR budgets recomputed. Every row below is a case that failed on the plan as first written, or on the RTL as first built. Rows R and M are the first review (serious and minor). Rows S1 to S5 were found by a second reading of the corrected plan, S6 by its protocol models, and S7 to S11 by the same models brought in line with the list management as built, which was then fixed. Rows P1 to P5 were found by reading the trunk gate, the ingress sleep and the synthesized clock gates against the specification before they were built. Rule numbers refer to the rules in *Greta-PB protocol models*, which the specification quotes. Each fix is now part of the specification. The last column names the protocol model, the bench run (``+test=`` of the top testbench, or the bank bench ``tb/greta_bank_tb.sv``), the sign-off check or the project's own script that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Cells p1 and p2 of one frame for queue Q with tail t are accepted at edges 0 and 1. Both read tail t from the flops before p1's update lands and both write NP[t], so the list runs t, p2 and p1 is lost without an error.
     - serious
     - One update point per queue per cycle. A later operation on the queue reads its result through a bypass.
     - Pipeline model. Bench run collide.
   * - R2
     - Queue Q holds only c. A cell p for Q is accepted at edge 0 and a dequeue of Q at edge 1. At edge 2 port A writes NP[c] while port B reads it, which the macro leaves undefined, so c can be sent twice or a stale pointer followed.
     - serious
     - A dequeue of the tail takes the new head and its EOP from the enqueue in flight. NP is never read and written at one address in one cycle, and port A's word is bypassed to port B instead. The count changes only at the update point.
     - Pipeline model. Bench run collide, a one-cell queue dequeued at every cycle relative to an enqueue.
   * - R3
     - Queue 5 empties and its old tail a is reused by queue 9. The next enqueue to queue 5 writes NP[a] through the stale tail and splices queue 9 into queue 5.
     - serious
     - An enqueue at count zero, after any dequeue in the same cycle, makes no NP write and loads the head and head-EOP flops.
     - Pipeline model. Bench run collide.
   * - R4
     - Popping the single free list is a one-cycle chase like a dequeue. With egress idle and a cell offered every cycle, the prefetch queue empties after about twice its depth and ingress falls to 50 M/s.
     - serious
     - Two free lists, appended and popped alternately. Pops take NP port B when the prefetch queue runs low, and recycled pointers skip the lists.
     - Bench run saturate (``bench_capacity_mps`` at least 99).
   * - R5
     - With ingress idle, the prefetch queue holds cells 7 to 10. A pass finds them in no list and returns them, so each is later handed out twice. Cells in either pipeline fail the same way.
     - serious
     - Cells in the prefetch queue, both pipelines and the return register count as reached, and allocation and free set a traffic mark (rules 7 and 10). Only a cell missed by two passes in a row is returned.
     - Cell-protocol model (every cell in exactly one place). Bench run errors, the auditor through loaded and idle phases with no cut and no reclaim.
   * - R6
     - The march leaves one pattern in every NP word, so a free list threaded through NP runs every cell to cell 0. Refill, auditor and drains can touch a macro in the cycle next to a change of ``A_BIST_EN``, which the datasheet forbids. The bank's BIST engine sits behind the root gate, which only the scheduler opens.
     - serious
     - BIST stops traffic, empties the pipelines and write buffers, stops the auditor and refill, forces the bank clocks on and leaves an idle cycle on each side. The list state is then set as after reset, and the contents are discarded.
     - Bench run bist, on RTL and the final netlist.
   * - R7
     - The ``test_mode`` bypass sat ahead of the retiming flop that drives each bank's ``rst_n``. In shift that flop carries chain data and every 0 clears the bank, so every bank chain fails its flush.
     - serious
     - The bypass sits after the last scanned flop of each reset path.
     - Scan shift simulation on the final netlists.
   * - R8
     - Queue 3 holds a, b, c and NP[a] is upset. The chase meets the error at a, which is being dequeued and freed. A tail left at a splices the next enqueue into a's next owner, and following the link sends out another list's cell.
     - serious
     - The chase empties the queue in that cycle and counts the error. a is delivered, and b and c leak until the auditor returns them.
     - Bench run errors (egress stream, ``CNT_NP_PARITY``, ``FREE_COUNT`` back to 1,024).
   * - R9
     - An AXI output launched from a ``clk`` edge between two ``axi_clk`` edges has 10 - 9.0 - 0.3 = 0.7 ns for clock-to-output and the port buffer, less any extra ``clk`` tree latency.
     - serious
     - The last register of every AXI output and ``irq`` is on ``axi_clk``, and both trees are built to the same insertion delay.
     - Signoff slack and sdc, ``func``, on ``s_axi_*`` and ``irq``.
   * - R10
     - A root gate held for the whole pipeline runs in 48 to 67% of cycles at 25% load, and the flops behind the four gates take over half of full-load cell power. 25% load lands near 50% of full load against 45%.
     - serious
     - A gate per pipeline register group opened by the travelling valid bit, and one per write-buffer entry opened by its push. The root gate serves idle only.
     - Power script at 25% load on the final netlist.
   * - M1
     - With only an entry index kept, the matched oldest entry can drain and be refilled before the merge at edge 5.
     - minor
     - The forwarded 144 bits are registered at the match.
     - Bank bench basic. Bench run collide, with a full write buffer forwarding its oldest entry.
   * - M2
     - After a read burst the bank's enable window closes while writes are still buffered, and they are never written.
     - minor
     - The bank keeps its clock on while its write buffer holds an entry.
     - Bank bench clock. Bench run collide, a full write buffer, idle, then reads of the buffered cells.
   * - M3
     - Enqueue and dequeue write one queue-table record through both ports in one cycle, which is undefined, and a partial writer undoes the other's field.
     - minor
     - One merged write per queue per cycle from the flop record. The auditor skips a record written while it was read.
     - Pipeline model. Bench runs workload and random, ``CNT_QT_PARITY`` stays 0.
   * - M4
     - The AXI slave's flops clear with skew near a ``clk`` edge that takes a register write, so a wrong register can be written.
     - minor
     - The write passes as a held word with a qualifier made in the core domain.
     - Bench run reset, ``axi_rst_n`` in each cycle of a register write.
   * - M5
     - The outline did not add up: 700 + 4 x 975 + 4 x 30 = 4,720 um, 2.28 times the width, and a 975 um bank is under 52%.
     - minor
     - Bank height set from synthesis at 52% (about 910 um), top height derived from it (about 4,460 um).
     - Floorplan check.
   * - M6
     - The output register loads at edge 6 and the receiver samples at edge 7, so the latency is 7 cycles, not 6.
     - minor
     - Seven cycles counted, two stages spare.
     - Bench run latency (``bench_max_deq_latency_cycles``).
   * - M7
     - A 40 um TopMetal2 trunk breaks Slt.c.TM2.
     - minor
     - Trunks are two or more lines of at most 30 um.
     - Signoff drc on the top. IR map at 1.25 times full load.
   * - M8
     - Hold at the slow corner is about 1.0 ns on SRAM address pins and 1.1 ns on data and mask pins. The SRAMs' fast Liberty is at -55 C and the cells' at -40 C.
     - minor
     - Data masks tied high, hold repair planned at the macro inputs, fast-corner pairing named in the specification.
     - Signoff slack, hold at slow and fast.
   * - S1
     - A pass walks queue 0. Queue 5 holds A, and B is enqueued to queue 5, which marks B. The walk then reaches B through A, finds it marked, takes that as a break and cuts queue 5 at A, so B is lost. The free lists fail the same way.
     - serious
     - Each cell has a traffic mark, set by allocation and free, and a walk mark. The walk breaks only at a cell that it reaches with its walk mark set and its traffic mark clear (rules 7 and 8).
     - Cell-protocol model, run cells (run broken keeps the counterexample). Bench run errors (``CNT_AUDIT_CUT`` stays 0 in clean traffic).
   * - S2
     - The auditor holds B of queue 3 while its NP read waits. A and B are dequeued, B is reused in queue 7 and linked to N. The auditor reads NP[B] = N and cuts queue 3 at B, so queue 3's tail is a cell of queue 7 and the next enqueue to queue 3 splices queue 7 into it.
     - serious
     - The walk keeps its position as a count from the head. When a select removes the walk's own cell, the walk drops its read and starts again at the head. A cut is applied only if the walk's cell is still in the list in that cycle (rules 11 to 13).
     - Cell-protocol and pipeline models. Bench runs errors and random.
   * - S3
     - Queue 4 holds A1, A2, A3 (EOP) and the link from A1 to A2 is damaged. A1 leaves without EOP, then frame B arrives and is delivered, so the port sees A1 B1 B2 as one frame.
     - serious
     - The last cell before a cut is delivered with ``out_eop`` and ``out_error``. The rest of a frame still arriving is dropped through its ``in_eop`` (``CNT_DROP_CUT``).
     - Bench run errors.
   * - S4
     - Transfers between ``clk`` and ``axi_clk`` are timed as synchronous, but each reset asserts asynchronously. ``axi_rst_n`` falling just before the ``clk`` edge that samples the write qualifier can make it metastable and load only some bits of a register.
     - serious
     - Every flop that feeds the other domain is cleared synchronously through D from its own domain's synchronized reset. The held write address and data have no reset.
     - Bench run reset, ``axi_rst_n`` in each cycle of a register write. Signoff crossings.
   * - S5
     - The queue table lacks the port bandwidth for record copies and the visited map. At 100 M accesses/s every operation changes a record (one write per cycle) and marks a cell (a read and a write, masks tied high), so three accesses per cycle on two ports before the auditor's own.
     - serious
     - Traffic marks stay in the queue table but are written one per cycle through port A from a 32-entry mark queue, ahead of the record copies, as one masked write each. Each queue gets a dirty flag, and port A writes one dirty record per cycle without a mark. Port B belongs to the auditor, which compares a record only while its dirty flag stays clear (rules 17 to 20 of *Greta-PB protocol models*).
     - Pipeline model (every dirty record written back), cell-protocol model runs cells-built and cells-built-upset, cycle model run audit. Bench runs saturate and errors.
   * - S6
     - The prefetch queue is full when a dequeued cell is freed at edge 3, and the free list is not empty. Appending the cell writes NP[list tail] in the cycle in which an enqueue writes NP[queue tail], so port A needs two writes.
     - serious
     - A freed cell enters a return queue of four entries, which feeds the prefetch queue and appends to a free list only in a cycle without a link write (rule 6). At most three entries are ever used.
     - Pipeline model, run pipeline-return (run broken-return keeps the counterexample), return-queue model run return (run return-one-output keeps the counterexample). Bench run collide.
   * - S7
     - The auditor as built decides to flush the mark queue when no mark is queued, and a mark queued in that cycle makes its flush counter wrap to 63. If traffic then stops, the walk waits for good and leaked cells are never returned.
     - serious
     - The flush also ends when no mark is left to wait for.
     - Cell-protocol model run cells-flush keeps the counterexample of the RTL before the fix. Bench test audit_idle_flush (run audit) passes on the RTL before the fix too, because no offset tried brings the ports into the model's trace (*Greta-PB verification status*).
   * - S8
     - A reclaimed cell as built set no traffic mark. Held in the reclaim register through a pass, it can be missed once, then allocated just after its group is read and missed again, so it is reclaimed while queued and sits in two places.
     - serious
     - A reclaimed cell sets a traffic mark when it enters the return queue.
     - Cell-protocol model run cells-reclaim keeps the counterexample. Bench test audit_reclaim_late (run audit) passes before the fix too, because free-list pops start only once every cell has been used since reset.
   * - S9
     - The walk as built took its limit only in a cycle with no select and no chase out, so a queue requested at every other edge and fed by ingress held the walk at its head for good.
     - serious
     - The limit is taken in the first cycle at the head, and a walk whose limit is used up ends.
     - Cycle model run audit-head keeps the counterexample. Bench test audit_head_rate (run audit) fails before the fix.
   * - S10
     - A chase cut was seen by the walk only in the cycle it happened. A cut while the walk waited for its link read let the walk cut the already emptied queue again, which left the head on a freed cell that was then delivered twice (two upsets).
     - serious
     - A chase cut of the walked queue restarts the walk whatever its state.
     - Cycle model run audit-chase-cut keeps the counterexample. Bench test cut_chase_walk (run errors) passes before the fix too, because the trace needs a link damaged after the walk read it, and injection damages a link only as it is written.
   * - S11
     - A second cut during a drop set the drop flag from the frame state alone and could clear it, so the rest of the first cut frame was delivered as a fragment (two upsets in one frame).
     - serious
     - A cut never clears the drop flag (rule 16).
     - Cycle model run audit-drop keeps the counterexample. Bench test cut_twice (run errors) passes before the fix too, for the same reason as cut_chase_walk.
   * - S12
     - Traffic marks are written ahead of the auditor's port B access to the same word. A queue whose cells all share one mark word, fed by ingress and dequeued at every other edge, marks that word in every cycle, so the sweep waited at group 0 for good and no pass ended.
     - serious
     - After two cycles in a row refused by a mark write, the mark queue skips one write, unless it holds 30 or more marks.
     - Bench test audit_head_rate (run audit), which found it. The protocol models leave the auditor's port B accesses out.
   * - S13
     - A register write is accepted at the first ``axi_clk`` edge after ``rst_n`` falls, before the slave can know of the reset. The core never carries it out and the slave answers OKAY, so the write is lost without a sign. A read in the same window returns OKAY with 0.
     - serious
     - The core raises its acknowledge one ``clk`` cycle after it carries out an access, and clears its read data and error flag from ``reg_ready``, so an acknowledge seen high proves a clean access. The slave answers SLVERR with read data 0 when it sees the core in reset before the acknowledge. The accept window stays, because clearing the slave from the core's reset would undo S4.
     - Bench test axi_reset_window, ``rst_n`` asserted in each ``clk`` cycle around a register write and a read.
   * - P1
     - The ingress sleeps after eight edges without ``in_valid`` and ``in_ready`` falls, which none of the interface's conditions for a low ``in_ready`` allowed. A sender that raises ``in_valid`` only once it sees ``in_ready`` waits for good.
     - serious
     - The sleep and its wake rule are in the interface's list, which now also requires a sender never to wait for ``in_ready`` before raising ``in_valid``.
     - Bench test ingress_sleep (run latency). Every bench run checks that ``in_ready`` is low after eight edges without ``in_valid``, and its senders never wait for ``in_ready`` and hold ``in_valid`` until accepted.
   * - P2
     - A core reset clears the wake count, so ``in_ready`` stays low after ``rst_n`` is released, and again after a memory test, against the interface's "at most 8 cycles".
     - minor
     - The count starts full after a core reset and after a memory test.
     - Bench runs reset and bist, a core reset and a memory test with no cell offered. Every bench run checks that ``in_ready`` rises within 8 cycles of each.
   * - P3
     - An ``INJ_DATA`` write with ARM after nine idle edges: if the trunk enable took the arm pulse from its register's output, the edge at which the banks sample the pulse would be stopped, and the injection lost without a sign.
     - serious
     - The trunk enable takes ``INJ_DATA.ARM`` and the armed state, which are set a cycle ahead of the pulse.
     - Bench test inject_asleep (run errors), ``INJ_DATA`` and ``INJ_NP`` armed with the ingress asleep. The top's assertion that the trunk gate is open whenever a bank's pins call for an edge, in every bench run.
   * - P4
     - ``clockgate -tie_lo SCE`` leaves every synthesized gate's scan enable tied low, so in shift those branches are clocked only when chain data happens to open them and the chains fail the flush.
     - serious
     - The floorplan stage connects the test enable of every clock gate, found by the Liberty's ``clock_gate_test_pin``, to ``scan_en``.
     - The project's scan shift simulation on the final netlists.
   * - P5
     - The proposal's read count of 7 kept the trunk on for eight edges after a read command, against the five that the command register and four stages need, and its idle figures did not add up.
     - minor
     - The count is loaded with 4, and the figures are taken from the breakdown of run 017.
     - The top's assertion as for P3.
