// Dequeue engine: request accept, head select, pointer chase and egress
//
// A request accepted at edge 0 takes its queue's count and head in cycle 0
// and sends the head to the banks and to next-pointer port B. The next head
// is back and parity-checked in cycle 2, where the next request for the
// queue can use it, so a request for the queue whose head was selected in
// the cycle before waits a cycle, with deq_ready low behind it. The egress
// registers follow the bank pipeline and load at edge 6 with out_data.

module greta_deq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reinit,
  input  logic        hold,

  // Requests
  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [5:0]  deq_queue,

  // Queue state, count cycle
  output logic        count_valid,
  output logic [5:0]  count_queue,
  input  logic        count_nonzero,
  input  logic        count_more,
  input  logic        count_tail_cut,
  input  logic [9:0]  count_head,
  input  logic        count_head_eop,

  // Queue state, head select
  output logic [5:0]  slot_queue,
  output logic        slot_chase,

  // Chase result
  output logic        chase_valid,
  output logic [5:0]  chase_queue,
  output logic [9:0]  chase_next,
  output logic        chase_eop,
  output logic        chase_error,

  // Next-pointer port B
  output logic        slot_busy,
  output logic        np_read,
  output logic [9:0]  np_addr,
  input  logic [11:0] np_link,
  input  logic        np_link_error,

  // Bank read command, next state
  output logic        read_next,
  output logic [9:0]  read_addr_next,
  input  logic [3:0]  bank_corrected,
  input  logic [3:0]  bank_uncorrectable,

  // Free return
  output logic        release_valid,
  output logic [9:0]  release_cell,

  // Egress
  output logic        out_valid,
  output logic [5:0]  out_queue,
  output logic        out_eop,
  output logic        out_error,

  // Cells held by the pipeline, for the auditor
  output logic [2:0]  held_valid,
  output logic [9:0]  held_cell [3],

  // Events and status
  output logic        ev_ecc_corr,
  output logic        ev_ecc_uncorr,
  output logic        ev_np_parity,
  output logic        ev_deq_empty,
  output logic        ev_deq_invalid,
  output logic        busy
);

  // Accepted request
  logic        accept;
  logic        stall;
  logic        request_valid;
  logic [5:0]  request_queue;
  logic        request_stall;
  logic        code_ok;
  logic        eligible;

  // Stalled request waiting for its slot
  logic        wait_valid;
  logic        wait_eligible;
  logic [5:0]  wait_queue;
  logic        wait_chase;
  logic        wait_tail_cut;
  logic [9:0]  wait_head;
  logic        wait_head_eop;
  logic        wait_broken;

  // Head select
  logic        code_slot;
  logic [5:0]  code_queue;
  logic        select_valid;
  logic [5:0]  select_queue;
  logic        select_chase;
  logic        select_tail_cut;
  logic        chase_here;
  logic        broken_here;
  logic        go;
  logic [9:0]  head;
  logic        head_eop;

  // Pipeline stages after the head select
  logic        s1_valid;
  logic [5:0]  s1_queue;
  logic [9:0]  s1_cell;
  logic        s1_eop;
  logic        s1_chase;
  logic        s1_flag;
  logic        s2_valid;
  logic [5:0]  s2_queue;
  logic [9:0]  s2_cell;
  logic        s2_eop;
  logic        s2_chase;
  logic        s2_flag;
  logic        s2_cut;
  logic        s3_valid;
  logic [5:0]  s3_queue;
  logic        s3_eop;
  logic        s3_flag;
  logic        s4_valid;
  logic [5:0]  s4_queue;
  logic        s4_eop;
  logic        s4_flag;
  logic        s5_valid;
  logic [5:0]  s5_queue;
  logic        s5_eop;
  logic        s5_flag;

  // Accept. A request meets the previous slot's queue code only when it
  // comes right behind it, so that compare is all deq_ready needs.
  assign accept = deq_valid & deq_ready;
  assign code_slot = (request_valid & ~request_stall) | wait_valid;
  assign code_queue = wait_valid ? wait_queue : request_queue;
  assign stall = code_slot & (deq_queue == code_queue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_ready <= 1'b0;
      request_valid <= 1'b0;
      request_stall <= 1'b0;
    end else begin
      deq_ready <= ~hold & ~reinit & ~(accept & stall);
      request_valid <= accept & ~reinit;
      request_stall <= stall;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_queue <= deq_queue;
    end
  end

  // Count cycle, for stalled and normal requests alike
  assign code_ok = request_queue < 6'd40;
  assign eligible = request_valid & code_ok & count_nonzero;
  assign count_valid = eligible;
  assign count_queue = request_queue;

  // A chase cut of the queue in the count cycle empties it under a stalled
  // request, which then gets no cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_eligible <= 1'b0;
      wait_broken <= 1'b0;
    end else begin
      wait_valid <= request_valid & request_stall & ~reinit;
      wait_eligible <= eligible & request_stall;
      wait_broken <= chase_valid & chase_error & (chase_queue == request_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_stall) begin
      wait_queue <= request_queue;
      wait_chase <= count_more;
      wait_tail_cut <= count_tail_cut & ~count_more;
      wait_head <= count_head;
      wait_head_eop <= count_head_eop;
    end
  end

  // Head select
  assign select_valid = wait_valid ? wait_eligible : (eligible & ~request_stall);
  assign select_queue = wait_valid ? wait_queue : request_queue;
  assign select_chase = wait_valid ? wait_chase : count_more;
  assign select_tail_cut = wait_valid ? wait_tail_cut : (count_tail_cut & ~count_more);
  assign slot_queue = select_queue;

  // Port B is kept from the free-list pop only for a select that follows a
  // link. A damaged link in the chase cancels the read later in the cycle,
  // and we keep the port for it anyway, which keeps the chase result out of
  // the pop's path.
  assign slot_busy = select_valid & select_chase;

  assign chase_here = chase_valid & (chase_queue == select_queue);
  assign broken_here = (chase_here & chase_error) | (wait_valid & wait_broken);
  assign head = chase_here ? chase_next : (wait_valid ? wait_head : count_head);
  assign head_eop = chase_here ? chase_eop : (wait_valid ? wait_head_eop : count_head_eop);
  assign go = select_valid & ~broken_here;

  assign slot_chase = go & select_chase;
  assign np_read = go & select_chase;
  assign np_addr = head;
  assign read_next = go;
  assign read_addr_next = head;

  // Chase: the link read for the cell in s2 is in the port B register
  assign chase_valid = s2_valid & s2_chase;
  assign chase_queue = s2_queue;
  assign chase_next = np_link[9:0];
  assign chase_eop = np_link[10];
  assign chase_error = np_link_error;
  assign s2_cut = chase_valid & ~chase_error & np_link[11];

  // Egress pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= go & ~reinit;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      s1_queue <= select_queue;
      s1_cell <= head;
      s1_eop <= head_eop;
      s1_chase <= select_chase;
      s1_flag <= select_tail_cut;
    end
    if (s1_valid) begin
      s2_queue <= s1_queue;
      s2_cell <= s1_cell;
      s2_eop <= s1_eop;
      s2_chase <= s1_chase;
      s2_flag <= s1_flag;
    end
    if (s2_valid) begin
      s3_queue <= s2_queue;
      s3_eop <= s2_eop;
      s3_flag <= s2_flag | s2_cut | (chase_valid & chase_error & ~s2_eop);
    end
    if (s3_valid) begin
      s4_queue <= s3_queue;
      s4_eop <= s3_eop;
      s4_flag <= s3_flag;
    end
    if (s4_valid) begin
      s5_queue <= s4_queue;
      s5_eop <= s4_eop;
      s5_flag <= s4_flag;
    end
  end

  // The bank read has passed the write-buffer match at edge 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= s2_valid & ~reinit;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      release_cell <= s2_cell;
    end
  end

  // Egress registers, loaded only with a beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_queue <= '0;
      out_eop <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_valid <= s5_valid;
      if (s5_valid) begin
        out_queue <= s5_queue;
        out_eop <= s5_eop | s5_flag;
        out_error <= s5_flag | (|bank_uncorrectable);
      end
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ecc_corr <= 1'b0;
      ev_ecc_uncorr <= 1'b0;
      ev_np_parity <= 1'b0;
      ev_deq_empty <= 1'b0;
      ev_deq_invalid <= 1'b0;
    end else begin
      ev_ecc_corr <= s5_valid & (|bank_corrected);
      ev_ecc_uncorr <= s5_valid & (|bank_uncorrectable);
      ev_np_parity <= chase_valid & chase_error;
      ev_deq_empty <= (request_valid & code_ok & ~count_nonzero) | (select_valid & broken_here);
      ev_deq_invalid <= request_valid & ~code_ok;
    end
  end

  assign held_valid = {release_valid, s2_valid, s1_valid};
  assign held_cell[0] = s1_cell;
  assign held_cell[1] = s2_cell;
  assign held_cell[2] = release_cell;

  assign busy = request_valid | wait_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | release_valid;

endmodule
