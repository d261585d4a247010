// Background auditor: list walk, queue-table compare, cut and reclaim
//
// A pass walks the 40 queues and the two free lists through next-pointer
// port A, marking every cell it reaches, and compares each queue's copy in
// the queue table with the flops. A walk breaks on a damaged link or on a
// cell that it reached before and that traffic has not moved since, and the
// list is then cut behind its last good cell. A sweep after the walks returns
// every cell that no mark and no holder has covered in two passes in a row.

module greta_audit #(
  parameter int HELD = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reinit,
  input  logic        enable,
  input  logic        hold,

  // Next-pointer port A reads
  output logic        np_read,
  output logic [9:0]  np_addr,
  input  logic        np_grant,
  input  logic [12:0] np_link,

  // Queue table port B
  output logic        qt_write,
  output logic        qt_read,
  output logic [7:0]  qt_addr,
  output logic [31:0] qt_wdata,
  output logic [31:0] qt_mask,
  input  logic [31:0] qt_data,
  output logic        record_read,

  // Queue table port A, traffic marks
  output logic        mark_write,
  output logic [7:0]  mark_addr,
  output logic [31:0] mark_mask,

  // Traffic
  input  logic        take,
  input  logic [9:0]  take_cell,
  input  logic        release_valid,
  input  logic [9:0]  release_cell,
  input  logic        dequeue,
  input  logic [5:0]  dequeue_queue,
  input  logic        pop,
  input  logic        pop_list,
  input  logic        chase_cut,
  input  logic [5:0]  chase_cut_queue,

  // Queue records. The view is the one-hot of chain, loaded on the same
  // edges, so the queue state selects a record without decoding chain.
  output logic [39:0] view,
  input  logic [9:0]  queue_head,
  input  logic        queue_head_eop,
  input  logic [10:0] queue_count,
  input  logic        queue_pending,
  input  logic        queue_dirty,
  input  logic [30:0] queue_record,
  output logic        cut_valid,
  output logic [5:0]  cut_queue,
  output logic [10:0] cut_keep,
  output logic [9:0]  cut_tail,
  output logic        cut_flag,
  output logic        rewrite,

  // Free lists
  input  logic [9:0]  list_head [2],
  input  logic [10:0] list_count [2],
  input  logic [1:0]  list_pending,
  output logic        list_cut_valid,
  output logic        list_cut_list,

  // Cells held outside the lists
  input  logic [10:0] fresh,
  input  logic [HELD-1:0] held_valid,
  input  logic [9:0]  held_cell [HELD],

  // Reclaim
  output logic        reclaim_valid,
  output logic [9:0]  reclaim_cell,
  input  logic        reclaim_ready,

  // Traffic mark queue nearly full, holds the ingress
  output logic        marks_full,

  // Events and status
  output logic        ev_audit_cut,
  output logic        ev_audit_reclaim,
  output logic        ev_audit_pass,
  output logic        ev_qt_parity,
  output logic        busy
);

  localparam logic [5:0] LAST_CHAIN = 6'd41;
  localparam int MARKS = 32;

  typedef enum logic [4:0] {
    CLEAR,
    ENTER,
    RECORD_WAIT,
    RECORD_DATA,
    HEAD,
    LINK,
    LINK_WAIT,
    LINK_DATA,
    MARK,
    MARK_WAIT,
    MARK_DATA,
    MARK_FLUSH,
    SWEEP,
    SWEEP_MISS,
    SWEEP_WAIT,
    SWEEP_DATA,
    RECLAIM
  } state_t;

  state_t      state;
  logic [7:0]  clear_word;
  logic [5:0]  chain;
  logic        is_queue;
  logic        list;
  logic        run;

  // Walk position
  logic [9:0]  walk_cell;
  logic        walk_eop;
  logic [10:0] position;
  logic        restart;
  logic [9:0]  next_cell;
  logic [7:0]  next_word;
  logic        next_eop;
  logic        at_head;
  logic        flushed;
  logic [5:0]  flush_left;
  logic        record_check;
  logic [30:0] record_flops;

  // Live record of the chain
  logic [9:0]  chain_head;
  logic        chain_head_eop;
  logic [10:0] chain_count;
  logic        chain_pending;
  logic        removed;
  logic        lost;
  logic        chain_cut;
  logic        at_end;
  logic [10:0] limit;
  logic        starting;
  logic        seen;
  logic [1:0]  mark_pair;

  // Sweep
  logic [5:0]  group;
  logic [15:0] walk_bits;
  logic [15:0] traffic_bits;
  logic [15:0] miss_now;
  logic        sweep_start;
  logic [15:0] held_bits;
  logic [15:0] unused_bits;
  logic [15:0] reached;
  logic [15:0] reclaim_bits;
  logic [3:0]  reclaim_index;
  logic        cleared;

  // Traffic mark queue
  logic [9:0]  marks [MARKS];
  logic [4:0]  mark_read;
  logic [4:0]  mark_fill;
  logic [5:0]  mark_count;
  logic [5:0]  mark_count_next;
  logic        mark_pop;
  logic [9:0]  mark_cell;
  logic        returned;
  logic        second_valid;
  logic [9:0]  second_cell;
  logic        mark_room;

  // Port B access refused by a mark write
  logic        wanting;
  logic [7:0]  wanted_word;
  logic        blocked;
  logic [1:0]  waited;
  logic        pause;

  assign run = enable & ~hold;
  assign next_word = {2'b01, next_cell[9:4]};
  assign is_queue = chain < 6'd40;
  assign list = chain[0];

  always_comb begin
    if (is_queue) begin
      chain_head = queue_head;
      chain_head_eop = queue_head_eop;
      chain_count = queue_count;
      chain_pending = queue_pending;
    end else begin
      chain_head = list_head[list];
      chain_head_eop = 1'b0;
      chain_count = list_count[list];
      chain_pending = list_pending[list];
    end
  end

  // A removed head moves the walk's position up. If the walk's own cell is
  // the one removed, the walk is lost and starts again at the new head.
  assign removed = is_queue ? (dequeue & (dequeue_queue == chain)) : (pop & (pop_list == list));
  assign lost = restart | (removed & (position == '0)) | chain_cut;
  assign chain_cut = is_queue & chase_cut & (chase_cut_queue == chain);
  assign at_end = (position + 11'd1 >= chain_count) | (position + 11'd1 >= limit);
  assign mark_pair = qt_data[{next_cell[3:0], 1'b0} +: 2];
  assign seen = mark_pair == 2'b01;

  // Queue-table port B. Cell c has its walk mark at bit 2(c mod 16) and its
  // traffic mark at bit 2(c mod 16)+1 of word 64 + c/16, and its miss bit at
  // bit c mod 32 of word 128 + c/32. Traffic marks reach the table through
  // port A, ahead of the record copies.
  // Record reads are the only port B accesses of record words (0 to 39).
  // They are flagged apart, because the record copies on port A must yield
  // to them alone, and the walk-mark write depends late on the dequeue.
  assign record_read = (state == ENTER) & is_queue & run;

  always_comb begin
    qt_write = 1'b0;
    qt_read = 1'b0;
    qt_addr = '0;
    qt_wdata = '0;
    qt_mask = '0;
    case (state)
      CLEAR: begin
        qt_write = ~yield_to(clear_word);
        qt_addr = clear_word;
        qt_mask = '1;
      end
      ENTER: begin
        qt_read = is_queue & run;
        qt_addr = {2'b00, chain};
      end
      MARK: begin
        qt_read = run & ~yield_to(next_word);
        qt_addr = next_word;
      end
      MARK_DATA: begin
        qt_write = ~seen & ~lost & ~yield_to(next_word);
        qt_addr = next_word;
        qt_mask = 32'd1 << {next_cell[3:0], 1'b0};
        qt_wdata = '1;
      end
      SWEEP: begin
        qt_read = sweep_start;
        qt_addr = {2'b01, group};
      end
      SWEEP_MISS: begin
        qt_read = 1'b1;
        qt_addr = {3'b100, group[5:1]};
      end
      SWEEP_DATA: begin
        qt_write = 1'b1;
        qt_addr = {3'b100, group[5:1]};
        qt_mask = group[0] ? {16'hffff, 16'h0000} : {16'h0000, 16'hffff};
        qt_wdata = {2{~reached & ~miss_now}};
      end
      RECLAIM: begin
        qt_write = ~cleared & ~yield_to({2'b01, group});
        qt_addr = {2'b01, group};
        for (int i = 0; i < 16; i++) begin
          qt_mask[2*i] = walk_bits[i];
          qt_mask[2*i+1] = traffic_bits[i];
        end
      end
      default: begin
      end
    endcase
  end

  // Next-pointer port A. The end-of-walk test and the loss of the walk's
  // cell are left out of the request, because both depend on this cycle's
  // queue counts and dequeue select, which are too slow for the macro
  // enable. A read at the walk's last cell or at a lost cell is then made and
  // ignored.
  assign np_read = (state == LINK) & run;
  assign np_addr = walk_cell;

  // Walk and sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_word <= 8'd64;
      chain <= '0;
      view <= queue_view('0);
      walk_cell <= '0;
      walk_eop <= 1'b0;
      position <= '0;
      limit <= '0;
      starting <= 1'b0;
      restart <= 1'b0;
      next_cell <= '0;
      next_eop <= 1'b0;
      at_head <= 1'b0;
      flushed <= 1'b0;
      flush_left <= '0;
      record_check <= 1'b0;
      record_flops <= '0;
      group <= '0;
      walk_bits <= '0;
      traffic_bits <= '0;
      reclaim_bits <= '0;
      cleared <= 1'b0;
      cut_valid <= 1'b0;
      cut_queue <= '0;
      cut_keep <= '0;
      cut_tail <= '0;
      cut_flag <= 1'b0;
      list_cut_valid <= 1'b0;
      list_cut_list <= 1'b0;
      rewrite <= 1'b0;
      reclaim_valid <= 1'b0;
      reclaim_cell <= '0;
      ev_audit_cut <= 1'b0;
      ev_audit_reclaim <= 1'b0;
      ev_audit_pass <= 1'b0;
      ev_qt_parity <= 1'b0;
    end else if (reinit) begin
      state <= CLEAR;
      clear_word <= 8'd64;
      chain <= '0;
      view <= queue_view('0);
      restart <= 1'b0;
      reclaim_bits <= '0;
      reclaim_valid <= 1'b0;
      cut_valid <= 1'b0;
      list_cut_valid <= 1'b0;
      rewrite <= 1'b0;
    end else begin
      cut_valid <= 1'b0;
      list_cut_valid <= 1'b0;
      rewrite <= 1'b0;
      ev_audit_cut <= 1'b0;
      ev_audit_reclaim <= 1'b0;
      ev_audit_pass <= 1'b0;
      ev_qt_parity <= 1'b0;

      if (removed && position != '0) begin
        position <= position - 11'd1;
      end else if (removed) begin
        restart <= 1'b1;
      end
      // A chase cut is held until the walk is back at the head
      if (chain_cut) begin
        restart <= 1'b1;
      end
      if (removed && limit != '0) begin
        limit <= limit - 11'd1;
      end

      if (reclaim_valid && reclaim_ready) begin
        reclaim_valid <= 1'b0;
      end

      case (state)
        // Zero the mark and miss words, because after reset or BIST they
        // hold anything
        CLEAR: begin
          if (!yield_to(clear_word)) begin
            clear_word <= clear_word + 8'd1;
          end
          if (clear_word == 8'd159 && !yield_to(clear_word)) begin
            chain <= '0;
            view <= queue_view('0);
            state <= ENTER;
          end
        end

        // A queue first has its copy read and compared
        ENTER: begin
          restart <= 1'b0;
          starting <= 1'b1;
          if (run && is_queue) begin
            record_check <= ~queue_dirty;
            record_flops <= queue_record;
            state <= RECORD_WAIT;
          end else if (run) begin
            state <= HEAD;
          end
        end

        RECORD_WAIT: begin
          state <= RECORD_DATA;
        end

        RECORD_DATA: begin
          if (record_check && (^qt_data || qt_data[30:0] != record_flops)) begin
            ev_qt_parity <= 1'b1;
            rewrite <= 1'b1;
          end
          state <= HEAD;
        end

        // Start at the head once no chase holds it and no dequeue takes it.
        // The walk covers the cells that the list holds when it starts:
        // cells added later carry a traffic mark, and under steady traffic a
        // walk that followed the growing tail would never end.
        // The limit is taken in the first cycle, whether or not the head can
        // be taken then, and a walk with no limit left ends.
        HEAD: begin
          restart <= 1'b0;
          position <= '0;
          starting <= 1'b0;
          if (starting && removed) begin
            limit <= chain_count - 11'd1;
          end else if (starting) begin
            limit <= chain_count;
          end
          if (chain_count == '0 || (!starting && limit == '0)) begin
            state <= advance(chain);
            chain <= chain_after(chain);
            view <= queue_view(chain_after(chain));
          end else if (run && !chain_pending && !removed) begin
            next_cell <= chain_head;
            next_eop <= chain_head_eop;
            at_head <= 1'b1;
            flushed <= 1'b0;
            state <= MARK;
          end
        end

        // Read the link of the walk's cell
        LINK: begin
          if (lost) begin
            state <= HEAD;
          end else if (at_end) begin
            state <= advance(chain);
            chain <= chain_after(chain);
            view <= queue_view(chain_after(chain));
          end else if (run && np_grant) begin
            state <= LINK_WAIT;
          end
        end

        LINK_WAIT: begin
          state <= LINK_DATA;
        end

        // A damaged link cuts the list behind the walk's cell
        LINK_DATA: begin
          if (lost) begin
            state <= HEAD;
          end else if (^np_link) begin
            cut(position + 11'd1 - 11'(removed));
            state <= advance(chain);
            chain <= chain_after(chain);
            view <= queue_view(chain_after(chain));
          end else begin
            next_cell <= np_link[9:0];
            next_eop <= np_link[10];
            at_head <= 1'b0;
            flushed <= 1'b0;
            state <= MARK;
          end
        end

        // Read the marks of the cell that the walk reaches next
        MARK: begin
          if (run && !yield_to(next_word)) begin
            state <= MARK_WAIT;
          end
        end

        MARK_WAIT: begin
          state <= MARK_DATA;
        end

        // A walk mark without a traffic mark is a second visit. A traffic
        // mark still queued would make a moved cell look visited twice, so
        // the marks queued now are written and the word read again first.
        MARK_DATA: begin
          if (lost) begin
            state <= HEAD;
          end else if (seen && !flushed) begin
            flush_left <= mark_count - 6'(mark_pop);
            state <= MARK_FLUSH;
          end else if (seen) begin
            cut(at_head ? 11'd0 : position + 11'd1 - 11'(removed));
            state <= advance(chain);
            chain <= chain_after(chain);
            view <= queue_view(chain_after(chain));
          end else if (!yield_to(next_word)) begin
            restart <= 1'b0;
            walk_cell <= next_cell;
            walk_eop <= next_eop;
            position <= at_head ? 11'd0 : position + 11'd1 - 11'(removed);
            state <= LINK;
          end
        end

        // With no mark queued at the decision the wait ends at once, even
        // if a mark is queued since
        MARK_FLUSH: begin
          flush_left <= flush_left - 6'(mark_pop);
          if (flush_left == '0 || flush_left == 6'(mark_pop)) begin
            flushed <= 1'b1;
            state <= MARK;
          end
        end

        // Sweep a group of 16 cells: read the mark word and the miss word,
        // then write the miss word back
        SWEEP: begin
          if (sweep_start) begin
            state <= SWEEP_MISS;
          end
        end

        SWEEP_MISS: begin
          state <= SWEEP_WAIT;
        end

        SWEEP_WAIT: begin
          for (int i = 0; i < 16; i++) begin
            walk_bits[i] <= qt_data[2*i];
            traffic_bits[i] <= qt_data[2*i+1];
          end
          state <= SWEEP_DATA;
        end

        SWEEP_DATA: begin
          reclaim_bits <= ~reached & miss_now;
          cleared <= 1'b0;
          state <= RECLAIM;
        end

        // Clear the marks that were read, then return the group's missed
        // cells. A traffic mark set since the read survives for the next
        // pass, and one that met a mark already set is lost, which costs at
        // most one miss because the cell moved after this pass's walk.
        RECLAIM: begin
          cleared <= cleared | ~yield_to({2'b01, group});
          if (reclaim_bits == '0 && cleared) begin
            group <= group + 6'd1;
            if (group == 6'd63) begin
              ev_audit_pass <= 1'b1;
              state <= ENTER;
            end else begin
              state <= SWEEP;
            end
          end else if (reclaim_bits != '0 && (!reclaim_valid || reclaim_ready) && mark_room) begin
            reclaim_valid <= 1'b1;
            reclaim_cell <= {group, reclaim_index};
            reclaim_bits[reclaim_index] <= 1'b0;
            ev_audit_reclaim <= 1'b1;
          end
        end

        default: state <= ENTER;
      endcase
    end
  end

  // The cut keeps the walk's cell as the tail, with the cut flag if it does
  // not end its frame
  task automatic cut(input logic [10:0] keep);
    ev_audit_cut <= 1'b1;
    cut_valid <= is_queue;
    list_cut_valid <= ~is_queue;
    cut_queue <= chain;
    list_cut_list <= list;
    cut_keep <= keep;
    cut_tail <= walk_cell;
    cut_flag <= ~walk_eop;
  endtask

  function automatic logic yield_to(input logic [7:0] word);
    return mark_pop & (mark_addr == word);
  endfunction

  function automatic state_t advance(input logic [5:0] from);
    return (from == LAST_CHAIN) ? SWEEP : ENTER;
  endfunction

  function automatic logic [5:0] chain_after(input logic [5:0] from);
    return (from == LAST_CHAIN) ? 6'd0 : from + 6'd1;
  endfunction

  // One-hot of a queue chain, zero for the free lists
  function automatic logic [39:0] queue_view(input logic [5:0] from);
    return 40'd1 << from;
  endfunction

  // Cells held outside the lists, and cells never handed out
  always_comb begin
    held_bits = '0;
    for (int h = 0; h < HELD; h++) begin
      if (held_valid[h] && held_cell[h][9:4] == group) begin
        held_bits[held_cell[h][3:0]] = 1'b1;
      end
    end
    if (reclaim_valid && reclaim_cell[9:4] == group) begin
      held_bits[reclaim_cell[3:0]] = 1'b1;
    end
    for (int i = 0; i < 16; i++) begin
      unused_bits[i] = {1'b0, group, 4'(i)} >= fresh;
    end
  end

  assign reached = walk_bits | traffic_bits | held_bits | unused_bits;
  assign miss_now = group[0] ? qt_data[31:16] : qt_data[15:0];
  assign sweep_start = run & ~yield_to({2'b01, group});

  always_comb begin
    reclaim_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (reclaim_bits[i]) begin
        reclaim_index = 4'(i);
      end
    end
  end

  // Traffic mark queue: up to two cells a cycle in, one write a cycle out.
  // The writes go first, and a port B access of the same word waits a
  // cycle, because the queue drains no faster than traffic fills it.
  // Traffic that marks one word in every cycle would hold the walk or the
  // sweep for good, so after two refused cycles in a row the queue skips a
  // write, unless it is nearly full.
  assign mark_addr = {2'b01, mark_cell[9:4]};
  assign mark_mask = 32'd2 << {mark_cell[3:0], 1'b0};
  assign pause = (waited == 2'd2) & (mark_count < 6'(MARKS - 2));
  assign mark_pop = (mark_count != '0) & ~pause;
  assign mark_write = mark_pop;
  assign mark_count_next = mark_count + 6'(take) + 6'(second_valid) - 6'(mark_pop);

  // A reclaim enters the return queue only in a cycle with no free, so it
  // shares the second input with the release mark. Allocations, frees and
  // reclaims can still bring two marks in every cycle for as long as the
  // write buffers and the free cells allow, so a nearly full queue holds
  // the ingress, which leaves at most one mark a cycle. Reclaims wait for
  // room too, so that they do not keep the ingress held.
  assign marks_full = mark_count >= 6'(MARKS - 4);
  assign mark_room = ~marks_full;
  assign returned = reclaim_valid & reclaim_ready;
  assign second_valid = release_valid | returned;
  assign second_cell = release_valid ? release_cell : reclaim_cell;

  always_ff @(posedge clk) begin
    if (take) begin
      marks[mark_fill] <= take_cell;
    end
    if (second_valid) begin
      marks[mark_fill + 5'(take)] <= second_cell;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_read <= '0;
      mark_fill <= '0;
      mark_count <= '0;
    end else if (reinit) begin
      mark_read <= '0;
      mark_fill <= '0;
      mark_count <= '0;
    end else begin
      mark_read <= mark_read + 5'(mark_pop);
      mark_fill <= mark_fill + 5'(take) + 5'(second_valid);
      mark_count <= mark_count_next;
    end
  end

  // The oldest mark is held in a register of its own, which keeps the queue's
  // read multiplexer out of the paths that compare its address
  always_ff @(posedge clk) begin
    if (mark_count == 6'(mark_pop)) begin
      mark_cell <= take ? take_cell : second_cell;
    end else begin
      mark_cell <= marks[mark_read + 5'(mark_pop)];
    end
  end

  always_comb begin
    wanting = 1'b0;
    wanted_word = {2'b01, group};
    case (state)
      CLEAR: begin
        wanting = 1'b1;
        wanted_word = clear_word;
      end
      MARK: begin
        wanting = run;
        wanted_word = next_word;
      end
      MARK_DATA: begin
        wanting = ~seen & ~lost;
        wanted_word = next_word;
      end
      SWEEP: begin
        wanting = run;
      end
      RECLAIM: begin
        wanting = ~cleared;
      end
      default: begin
      end
    endcase
  end

  assign blocked = wanting & yield_to(wanted_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (!blocked) begin
      waited <= '0;
    end else if (waited != 2'd2) begin
      waited <= waited + 2'd1;
    end
  end

  assign busy = (mark_count != '0) | reclaim_valid | (state == CLEAR)
                | (state == RECORD_WAIT) | (state == RECORD_DATA)
                | (state == LINK_WAIT) | (state == LINK_DATA)
                | (state == MARK_WAIT) | (state == MARK_DATA) | (state == MARK_FLUSH)
                | (state == SWEEP_MISS) | (state == SWEEP_WAIT) | (state == SWEEP_DATA) | (state == RECLAIM);

  // Invariants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (mark_count_next <= 6'(MARKS));
      assert (view == queue_view(chain));
    end
  end

endmodule
