// Queue state: head, head EOP, tail and count of the 40 queues in flops
//
// Every queue has one update point a cycle. It applies, in this order, the
// result of a pointer chase (a new head, or a cut at a damaged link), a cut
// by the auditor, a dequeue and an enqueue, so each step sees the one
// before. While a chase is out the head flop is stale and marked pending. A
// parity-protected copy of each record in the queue table is rewritten from
// the flops whenever it differs and port A is free.

module greta_qstate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reinit,

  // Enqueue, link cycle
  input  logic        enq_valid,
  input  logic [5:0]  enq_queue,
  input  logic [9:0]  enq_cell,
  input  logic        enq_eop,
  output logic        enq_link,
  output logic [9:0]  enq_tail,
  output logic        enq_tail_cut,

  // Dequeue, count cycle
  input  logic        deq_valid,
  input  logic [5:0]  deq_queue,
  output logic        deq_nonzero,
  output logic        deq_more,
  output logic        deq_tail_cut,

  output logic [9:0]  deq_head,
  output logic        deq_head_eop,

  // Dequeue, head select
  input  logic [5:0]  slot_queue,
  input  logic        slot_chase,

  // Pointer chase result
  input  logic        chase_valid,
  input  logic [5:0]  chase_queue,
  input  logic [9:0]  chase_next,
  input  logic        chase_eop,
  input  logic        chase_error,

  // Auditor
  input  logic        audit_cut_valid,
  input  logic [5:0]  audit_cut_queue,
  input  logic [10:0] audit_cut_keep,
  input  logic [9:0]  audit_cut_tail,
  input  logic        audit_cut_flag,
  input  logic        audit_rewrite,
  input  logic [39:0] audit_view,
  output logic [9:0]  audit_head,
  output logic        audit_head_eop,
  output logic [10:0] audit_count,
  output logic        audit_pending,
  output logic        audit_dirty,
  output logic [30:0] audit_record,
  output logic [39:0] cut,

  // Queue-table copy, port A
  output logic        qt_write,
  output logic [7:0]  qt_addr,
  output logic [31:0] qt_data,
  input  logic        qt_grant,
  input  logic        inj_qt_arm,
  input  logic [4:0]  inj_qt_pos,
  output logic        inj_qt_done,

  // Status
  output logic [39:0] nonempty,
  input  logic [5:0]  qsel,
  output logic [10:0] qcount,
  output logic        busy
);

  logic [9:0]  head [40];
  logic        head_eop [40];
  logic [9:0]  tail [40];
  logic [10:0] count [40];
  logic [39:0] pending;
  logic [39:0] tail_cut;
  logic [39:0] dirty;
  logic [39:0] nonzero;
  logic [39:0] more;
  logic [39:0] broken;
  logic [39:0] trimmed;
  logic [39:0] changed;
  logic [39:0] written;

  logic        keep_zero;
  logic        keep_more;
  logic [10:0] trim_count;
  logic [10:0] trim_count_up;
  logic        deq_trimmed;
  logic        enq_broken;
  logic        enq_trimmed;
  logic        enq_nonzero;
  logic        enq_more;
  logic        deq_same;
  logic [39:0] candidates;
  logic [4:0]  group_any;
  logic [2:0]  group_low [5];
  logic [5:0]  write_next;
  logic        found;
  logic        write_pick;
  logic [5:0]  write_queue;
  logic        write_any;
  logic [31:0] record;
  logic [31:0] flip;
  logic [9:0]  audit_tail;

  always_comb begin
    for (int q = 0; q < 40; q++) begin
      nonzero[q] = count[q] != '0;
      more[q] = count[q] > 11'd1;
      broken[q] = chase_valid & chase_error & (chase_queue == 6'(q));
      trimmed[q] = audit_cut_valid & (audit_cut_queue == 6'(q)) & ~broken[q];
    end
  end

  // The auditor's cut applies only while its cell is still in the queue. A
  // chase cut in the cycle that applies it wins; one in the cycle before
  // stops the auditor from issuing it, and a dequeue of the cell itself
  // sends its walk back to the head.
  assign keep_zero = audit_cut_keep == '0;
  assign keep_more = audit_cut_keep > 11'd1;
  assign trim_count = audit_cut_keep - 11'(deq_valid && deq_queue == audit_cut_queue);
  assign trim_count_up = trim_count + 11'd1;

  // A dequeue sees its queue after the auditor's cut. A chase cut of the
  // same cycle, which comes late, is left to the dequeue engine.
  assign deq_trimmed = audit_cut_valid & (audit_cut_queue == deq_queue);
  assign deq_nonzero = deq_trimmed ? ~keep_zero : nonzero[deq_queue];
  assign deq_more = deq_trimmed ? keep_more : more[deq_queue];
  assign deq_tail_cut = deq_trimmed ? audit_cut_flag : tail_cut[deq_queue];
  assign deq_head = head[deq_queue];
  assign deq_head_eop = head_eop[deq_queue];

  // An enqueue sees it after the dequeue of the same cycle too
  assign enq_broken = broken[enq_queue];
  assign enq_trimmed = audit_cut_valid & (audit_cut_queue == enq_queue) & ~enq_broken;
  assign enq_nonzero = ~enq_broken & (enq_trimmed ? ~keep_zero : nonzero[enq_queue]);
  assign enq_more = ~enq_broken & (enq_trimmed ? keep_more : more[enq_queue]);
  assign deq_same = deq_valid & (deq_queue == enq_queue);
  assign enq_link = deq_same ? enq_more : enq_nonzero;
  assign enq_tail = enq_trimmed ? audit_cut_tail : tail[enq_queue];
  assign enq_tail_cut = enq_trimmed ? audit_cut_flag : tail_cut[enq_queue];

  // Per-queue update, each field behind its own clock gate
  for (genvar q = 0; q < 40; q++) begin : g_queue
    logic        dequeued;
    logic        enqueued;
    logic        chased;
    logic        chase_start;
    logic        cut_nonzero;
    logic        cut_more;
    logic        emptied;
    logic        into_empty;
    logic        head_load;
    logic        tail_load;
    logic        count_load;
    logic        flag_load;
    logic        head_clk;
    logic        tail_clk;
    logic        count_clk;
    logic        flag_clk;
    logic [9:0]  head_q;
    logic        head_eop_q;
    logic [9:0]  tail_q;
    logic [10:0] count_q;
    logic        nonempty_q;
    logic        pending_q;
    logic        tail_cut_q;

    assign dequeued = deq_valid & (deq_queue == 6'(q));
    assign enqueued = enq_valid & (enq_queue == 6'(q));
    assign chased = chase_valid & (chase_queue == 6'(q));
    assign chase_start = slot_chase & (slot_queue == 6'(q));
    assign cut_nonzero = ~broken[q] & (trimmed[q] ? ~keep_zero : nonzero[q]);
    assign cut_more = ~broken[q] & (trimmed[q] ? keep_more : more[q]);
    assign emptied = dequeued & ~cut_more;
    assign into_empty = enqueued & (dequeued ? ~cut_more : ~cut_nonzero);

    assign changed[q] = dequeued | enqueued | chased | trimmed[q];
    assign cut[q] = broken[q] | trimmed[q];

    // The gates stay open in reset, so the flops clear from any start state
    assign head_load = into_empty | (chased & pending_q & ~chase_error) | ~rst_n;
    assign tail_load = enqueued | trimmed[q] | ~rst_n;
    assign count_load = (dequeued ^ enqueued) | broken[q] | trimmed[q] | reinit | ~rst_n;
    assign flag_load = chase_start | chased | into_empty | trimmed[q] | enqueued | emptied | reinit | ~rst_n;

    greta_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    greta_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    greta_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    greta_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (flag_load),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
        head_eop_q <= 1'b0;
      end else if (into_empty) begin
        head_q <= enq_cell;
        head_eop_q <= enq_eop;
      end else begin
        head_q <= chase_next;
        head_eop_q <= chase_eop;
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_q <= '0;
      end else if (enqueued) begin
        tail_q <= enq_cell;
      end else begin
        tail_q <= audit_cut_tail;
      end
    end

    // The nonempty flag is loaded with the count, so deq_nonempty leaves a
    // register one edge after the update.
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
        nonempty_q <= 1'b0;
      end else if (reinit) begin
        count_q <= '0;
        nonempty_q <= 1'b0;
      end else if (broken[q]) begin
        count_q <= 11'(enqueued);
        nonempty_q <= enqueued;
      end else if (trimmed[q]) begin
        count_q <= enqueued ? trim_count_up : trim_count;
        nonempty_q <= enqueued | (trim_count != '0);
      end else if (enqueued) begin
        count_q <= count_q + 11'd1;
        nonempty_q <= 1'b1;
      end else begin
        count_q <= count_q - 11'd1;
        nonempty_q <= more[q];
      end
    end

    // The cut flag of the tail moves into the link that an enqueue writes
    // behind it, or leaves with the dequeue of the last cell.
    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q <= 1'b0;
        tail_cut_q <= 1'b0;
      end else if (reinit) begin
        pending_q <= 1'b0;
        tail_cut_q <= 1'b0;
      end else begin
        pending_q <= chase_start | (pending_q & ~chased & ~into_empty);
        if (enqueued || emptied || broken[q]) begin
          tail_cut_q <= 1'b0;
        end else if (trimmed[q]) begin
          tail_cut_q <= audit_cut_flag;
        end
      end
    end

    assign head[q] = head_q;
    assign head_eop[q] = head_eop_q;
    assign tail[q] = tail_q;
    assign count[q] = count_q;
    assign nonempty[q] = nonempty_q;
    assign pending[q] = pending_q;
    assign tail_cut[q] = tail_cut_q;
  end

  // Queue-table copy. A dirty queue is picked one cycle ahead, lowest first
  // within groups of eight, and its record is written from the flops as they
  // stand in the write cycle. A record that changes in that cycle stays dirty.
  always_comb begin
    candidates = dirty & ~({39'd0, write_pick} << write_queue);
    write_next = '0;
    found = 1'b0;
    for (int g = 0; g < 5; g++) begin
      group_any[g] = |candidates[8*g +: 8];
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (candidates[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    for (int g = 4; g >= 0; g--) begin
      if (group_any[g]) begin
        write_next = {3'(g), group_low[g]};
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pick <= 1'b0;
      write_queue <= '0;
    end else begin
      write_pick <= found & ~reinit;
      write_queue <= write_next;
    end
  end

  assign write_any = write_pick & dirty[write_queue];
  assign record[30:0] = {count[write_queue], tail[write_queue], head[write_queue]};
  assign record[31] = ^record[30:0];
  assign flip = inj_qt_arm ? (32'd1 << inj_qt_pos) : '0;

  assign qt_write = write_any;
  assign qt_addr = {2'b00, write_queue};
  assign qt_data = record ^ flip;
  assign inj_qt_done = inj_qt_arm & write_any & qt_grant;

  always_comb begin
    for (int q = 0; q < 40; q++) begin
      written[q] = write_any & qt_grant & (write_queue == 6'(q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= {40{1'b1}};
    end else if (reinit) begin
      dirty <= {40{1'b1}};
    end else begin
      dirty <= changed | (dirty & ~written) | ({40{audit_rewrite}} & audit_view);
    end
  end

  // Auditor view, an AND-OR with the one-hot select. It is on the walk's
  // critical path, so no decode and no priority mux.
  always_comb begin
    audit_head = '0;
    audit_head_eop = 1'b0;
    audit_tail = '0;
    audit_count = '0;
    audit_pending = 1'b0;
    for (int q = 0; q < 40; q++) begin
      audit_head = audit_head | ({10{audit_view[q]}} & head[q]);
      audit_head_eop = audit_head_eop | (audit_view[q] & head_eop[q]);
      audit_tail = audit_tail | ({10{audit_view[q]}} & tail[q]);
      audit_count = audit_count | ({11{audit_view[q]}} & count[q]);
      audit_pending = audit_pending | (audit_view[q] & pending[q]);
    end
  end

  assign audit_dirty = |(dirty & audit_view);
  assign audit_record = {audit_count, audit_tail, audit_head};

  // Register view
  assign qcount = (qsel < 6'd40) ? count[qsel] : '0;
  assign busy = write_any;

  // Invariants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int q = 0; q < 40; q++) begin
        assert (count[q] <= 11'd1024);
      end
    end
  end

endmodule
