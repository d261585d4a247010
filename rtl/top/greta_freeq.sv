// Free pointers: prefetch queue, return queue and two free lists
//
// After reset the cells are handed out in order by a counter of never-used
// cells, so the next-pointer memory needs no initialization walk. Freed cells
// enter a short return queue and go straight to the prefetch queue when it
// has room, else they are appended to the shorter of the two free lists. A
// pop reads the list head's link on next-pointer port B when no dequeue uses
// it, and the lists are popped in turn, so while both hold cells one pointer
// a cycle comes out although each list's chase takes two cycles.

module greta_freeq #(
  // Both powers of two, because the queues' pointers wrap by themselves
  parameter int DEPTH = 4,
  parameter int RETURN_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reinit,
  input  logic        hold,

  // Allocation
  input  logic        take,
  output logic [9:0]  free_cell,
  output logic        available,

  // Returns
  input  logic        release_valid,
  input  logic [9:0]  release_cell,
  input  logic        drop_valid,
  input  logic [9:0]  drop_cell,
  input  logic        reclaim_valid,
  input  logic [9:0]  reclaim_cell,
  output logic        reclaim_ready,

  // Next-pointer port B, pops
  input  logic        pop_allowed,
  output logic        pop_read,
  output logic [9:0]  pop_addr,
  input  logic [9:0]  pop_link,
  input  logic        pop_link_error,

  // Next-pointer port A, appends
  output logic        append_request,
  output logic [9:0]  append_addr,
  output logic [12:0] append_link,
  input  logic        append_grant,

  // Auditor view
  output logic        pop_event,
  output logic        pop_event_list,
  output logic [10:0] fresh_count,
  output logic [DEPTH+RETURN_DEPTH-1:0] held_valid,
  output logic [9:0]  held_cell [DEPTH+RETURN_DEPTH],
  output logic [9:0]  list_head [2],
  output logic [10:0] list_count [2],
  output logic [1:0]  list_pending,
  input  logic        cut_valid,
  input  logic        cut_list,
  input  logic [10:0] cut_keep,
  input  logic [9:0]  cut_tail,

  // Status
  output logic [10:0] free_count,
  output logic        busy
);

  localparam int PF_BITS = $clog2(DEPTH + 1);
  localparam int PF_PTR_BITS = $clog2(DEPTH);
  localparam int RET_BITS = $clog2(RETURN_DEPTH);

  // Prefetch queue, a ring read from pf_read
  logic [9:0]          prefetch [DEPTH];
  logic [PF_BITS-1:0]  pf_count;
  logic [PF_PTR_BITS-1:0] pf_read;
  logic [PF_PTR_BITS-1:0] pf_write;
  logic [PF_PTR_BITS-1:0] pf_position;
  logic [PF_BITS-1:0]  pf_count_next;
  logic                pf_push;
  logic [9:0]          pf_push_cell;
  logic                pf_room;
  logic                pf_clk;

  // Never-used cells
  logic [10:0]         fresh;
  logic                fresh_left;
  logic                fresh_push;

  // Return queue
  logic [9:0]          returned [RETURN_DEPTH];
  logic [RET_BITS-1:0] ret_read;
  logic [RET_BITS-1:0] ret_write;
  logic [RET_BITS:0]   ret_count;
  logic                ret_in;
  logic [9:0]          ret_in_cell;
  logic [RET_BITS-1:0] ret_next;
  logic [RET_BITS-1:0] ret_after;
  logic [RET_BITS-1:0] list_read;
  logic [9:0]          list_cell;
  logic                list_ready;
  logic [9:0]          ret_head;
  logic                ret_to_prefetch;
  logic                ret_to_list;
  logic                ret_clk;

  // Free lists
  logic [9:0]          head [2];
  logic [9:0]          tail [2];
  logic [10:0]         count [2];
  logic [1:0]          pending;
  logic                push_list;
  logic                pop_list;
  logic                list_clk;

  // Pop pipeline
  logic                pop_wanted;
  logic                pop;
  logic                pop_from;
  logic [1:0]          poppable;
  logic [9:0]          head_now [2];
  logic                wait_valid;
  logic                wait_list;
  logic                data_valid;
  logic                data_list;
  logic [1:0]          complete;
  logic [1:0]          broken;
  logic [1:0]          popped;
  logic [1:0]          appended;
  logic [1:0]          trimmed;
  logic [10:0]         kept [2];
  logic [1:0]          emptied;
  logic [10:0]         count_next [2];

  // Appends
  logic                append;
  logic                append_target;
  logic                into_empty;

  // Pop completion, one cycle after the read register loads
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      complete[l] = data_valid & (data_list == 1'(l)) & pending[l] & ~pop_link_error;
      broken[l] = data_valid & (data_list == 1'(l)) & pending[l] & pop_link_error;
      head_now[l] = complete[l] ? pop_link[9:0] : head[l];
      poppable[l] = (count[l] != '0) & (~pending[l] | complete[l])
                    & ~((count[l] == 11'd1) & list_ready & (push_list == 1'(l)));
      popped[l] = pop & (pop_from == 1'(l));
      appended[l] = append & (append_target == 1'(l));
      trimmed[l] = cut_valid & (cut_list == 1'(l)) & ~broken[l] & (cut_keep <= count[l]);
      // The pop is known late in the cycle, behind the dequeue's select, so
      // both outcomes are formed first and the pop picks one
      kept[l] = broken[l] ? '0 : (trimmed[l] ? cut_keep : count[l]);
      emptied[l] = popped[l] ? (kept[l] == 11'd1) : (kept[l] == '0);
      count_next[l] = popped[l] ? kept[l] - 11'd1 + 11'(appended[l]) : kept[l] + 11'(appended[l]);
    end
  end

  // Return queue input: dequeued and dropped cells, reclaims only in free
  // cycles
  assign reclaim_ready = ~release_valid & ~drop_valid & (ret_count < (RET_BITS+1)'(RETURN_DEPTH));
  assign ret_in = release_valid | (reclaim_valid & reclaim_ready);
  assign ret_in_cell = release_valid ? release_cell : reclaim_cell;
  assign ret_head = returned[ret_read];
  assign ret_next = ret_read + 1'b1;
  assign ret_after = ret_read + 2'd2;

  // Return queue output: the oldest entry goes to the prefetch queue when it
  // has room, and the next one to a free list in the same cycle. Each
  // enqueue frees a prefetch entry and takes one port A cycle for its link,
  // so only the two outputs together keep up with a return every cycle. The
  // list's last cell is not popped while an append to it waits, and no
  // append meets a chase cut of its list, which keeps the chase result out
  // of the append's path.
  assign pf_room = pf_count < PF_BITS'(DEPTH);
  assign ret_to_prefetch = (ret_count != '0) & pf_room;
  assign list_read = ret_to_prefetch ? ret_next : ret_read;
  assign list_cell = returned[list_read];
  assign list_ready = ret_to_prefetch ? (ret_count > (RET_BITS+1)'(1)) : (ret_count != '0);
  assign append_target = push_list;
  assign into_empty = trimmed[append_target] ? (cut_keep == '0) : (count[append_target] == '0);
  assign ret_to_list = list_ready & ~broken[append_target] & (into_empty | append_grant);
  assign append = ret_to_list;

  assign append_request = list_ready & ~broken[append_target] & ~into_empty;
  assign append_addr = trimmed[append_target] ? cut_tail : tail[append_target];
  assign append_link = {^list_cell, 2'b00, list_cell};

  // Refill from never-used cells, then from the lists
  assign fresh_left = ~fresh[10];
  assign fresh_push = ~hold & pf_room & ~ret_to_prefetch & fresh_left;
  assign pop_wanted = ~hold & pf_room & ~ret_to_prefetch & ~fresh_left & (|poppable);
  assign pop = pop_wanted & pop_allowed;
  assign pop_from = poppable[pop_list] ? pop_list : ~pop_list;
  assign pop_read = pop;
  assign pop_addr = head_now[pop_from];

  assign pf_push = ret_to_prefetch | fresh_push | pop;

  always_comb begin
    if (ret_to_prefetch) begin
      pf_push_cell = ret_head;
    end else if (fresh_push) begin
      pf_push_cell = fresh[9:0];
    end else begin
      pf_push_cell = head_now[pop_from];
    end
  end

  // Prefetch queue. A take only moves the read pointer, so in_valid reaches
  // no clock gate enable and every gate in the top opens on registers alone,
  // wherever in the low phase the ingress inputs change.
  assign free_cell = prefetch[pf_read];
  assign pf_write = pf_read + PF_PTR_BITS'(pf_count);
  assign pf_count_next = pf_count - PF_BITS'(take) + PF_BITS'(pf_push);
  assign available = pf_count_next != '0;

  // The gates open for a wanted pop whether or not the dequeue leaves it the
  // port, which keeps the dequeue's select out of their enables. A write of
  // an entry that is not pushed lands beyond the queue's cells.
  greta_clock_gate u_pf_gate (
    .clk         (clk),
    .enable      (ret_to_prefetch | fresh_push | pop_wanted),
    .test_enable (scan_en),
    .gated_clk   (pf_clk)
  );

  always_ff @(posedge pf_clk) begin
    prefetch[pf_write] <= pf_push_cell;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_count <= '0;
      pf_read <= '0;
      fresh <= '0;
    end else if (reinit) begin
      pf_count <= '0;
      fresh <= '0;
    end else begin
      pf_count <= pf_count_next;
      if (take) begin
        pf_read <= pf_read + 1'b1;
      end
      if (fresh_push) begin
        fresh <= fresh + 11'd1;
      end
    end
  end

  // Return queue storage
  greta_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_in | drop_valid),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    if (ret_in) begin
      returned[ret_write] <= ret_in_cell;
    end
    if (drop_valid) begin
      returned[ret_write + RET_BITS'(ret_in)] <= drop_cell;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_read <= '0;
      ret_write <= '0;
      ret_count <= '0;
    end else if (reinit) begin
      ret_read <= '0;
      ret_write <= '0;
      ret_count <= '0;
    end else begin
      ret_write <= ret_write + RET_BITS'(ret_in) + RET_BITS'(drop_valid);
      if (ret_to_prefetch && ret_to_list) begin
        ret_read <= ret_after;
      end else if (ret_to_prefetch || ret_to_list) begin
        ret_read <= ret_next;
      end
      ret_count <= ret_count + (RET_BITS+1)'(ret_in) + (RET_BITS+1)'(drop_valid)
                   - (RET_BITS+1)'(ret_to_prefetch) - (RET_BITS+1)'(ret_to_list);
    end
  end

  // Pop pipeline: address at the read edge, data one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_list <= 1'b0;
      data_valid <= 1'b0;
      data_list <= 1'b0;
    end else if (reinit) begin
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      wait_valid <= pop & (count[pop_from] != 11'd1);
      wait_list <= pop_from;
      data_valid <= wait_valid;
      data_list <= wait_list;
    end
  end

  // Free lists. One update point per list and cycle: the chase result, an
  // auditor cut (which keeps the head), a pop, then an append.
  greta_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (pop_wanted | append | data_valid | cut_valid | reinit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        head[l] <= '0;
        tail[l] <= '0;
        count[l] <= '0;
      end
      pending <= '0;
      pop_list <= 1'b0;
    end else if (reinit) begin
      for (int l = 0; l < 2; l++) begin
        count[l] <= '0;
      end
      pending <= '0;
      pop_list <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        count[l] <= count_next[l];

        if (appended[l]) begin
          tail[l] <= list_cell;
        end else if (trimmed[l]) begin
          tail[l] <= cut_tail;
        end

        if (appended[l] && emptied[l]) begin
          head[l] <= list_cell;
          pending[l] <= 1'b0;
        end else if (broken[l]) begin
          pending[l] <= 1'b0;
        end else if (popped[l]) begin
          pending[l] <= ~emptied[l];
        end else if (complete[l]) begin
          head[l] <= pop_link[9:0];
          pending[l] <= 1'b0;
        end
      end
      if (pop) begin
        pop_list <= ~pop_from;
      end
    end
  end

  // Append target
  //
  // Appends go to the shorter list, so that a cut or a broken chase, which
  // empties most of one list, leaves the pops two lists to alternate between.
  // The choice is made from the counts of the cycle before, which keeps the
  // comparison out of the append's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_list <= 1'b0;
    end else if (reinit) begin
      push_list <= 1'b0;
    end else begin
      push_list <= count[1] < count[0];
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 11'd1024;
    end else begin
      free_count <= (11'd1024 - fresh) + 11'(pf_count) + 11'(ret_count) + count[0] + count[1];
    end
  end

  assign busy = (ret_count != '0) | wait_valid | data_valid;

  assign pop_event = pop;
  assign pop_event_list = pop_from;
  assign fresh_count = fresh;

  // Cells in the prefetch and return queues count as reached by the auditor
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pf_position = PF_PTR_BITS'(i) - pf_read;
      held_valid[i] = PF_BITS'(pf_position) < pf_count;
      held_cell[i] = prefetch[i];
    end
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      held_valid[DEPTH + i] = RET_BITS'(i - int'(ret_read)) < ret_count[RET_BITS-1:0] || ret_count[RET_BITS];
      held_cell[DEPTH + i] = returned[i];
    end
  end

  assign list_head = head;
  assign list_count = count;
  assign list_pending = pending;

`ifndef SYNTHESIS
  // Refill wait. While dequeues that follow links hold port B, the prefetch
  // queue is refilled from their freed cells, which reach it four cycles
  // after the first such select. While one free list is empty and the other
  // holds cells, the pops come from that list alone, one every other cycle,
  // and the wait can last one cycle more. one_list_wait records that state
  // in the cycle before the wait and in any cycle of it.
  logic [2:0] refill_wait;
  logic       one_list_wait;
  logic       waiting;
  logic       one_list;

  assign waiting = !available && !hold && !reinit
                   && (ret_count != '0 || count[0] != '0 || count[1] != '0 || fresh_left);
  assign one_list = (count[0] == '0) != (count[1] == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_wait <= '0;
      one_list_wait <= 1'b0;
    end else begin
      assert (refill_wait <= (one_list_wait ? 3'd5 : 3'd4));
      if (waiting) begin
        refill_wait <= (refill_wait == 3'd7) ? 3'd7 : refill_wait + 3'd1;
        one_list_wait <= one_list_wait | one_list;
      end else begin
        refill_wait <= '0;
        one_list_wait <= one_list;
      end
    end
  end
`endif

  // Invariants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (ret_count + (RET_BITS+1)'(ret_in) + (RET_BITS+1)'(drop_valid)
              <= (RET_BITS+1)'(RETURN_DEPTH) + (RET_BITS+1)'(ret_to_prefetch) + (RET_BITS+1)'(ret_to_list));
      assert (!(take && pf_count == '0));
      assert (!(pf_push && pf_count == PF_BITS'(DEPTH) && !take));
      assert (count[0] + count[1] <= 11'd1024);
    end
  end

endmodule
