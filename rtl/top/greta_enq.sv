// Enqueue engine: ingress accept, pointer allocation and link write
//
// A cell accepted at edge 0 takes the head of the prefetch queue, is pushed
// into the bank write buffers in cycle 0 and is linked into its queue in the
// same cycle, with the link {pointer, EOP} written at the old tail a cycle
// later. After a cut inside a frame the rest of that frame is dropped there
// and freed again. in_ready looks one cell ahead at the free pointers and at
// a mirror of the bank write buffers. After eight edges without in_valid
// the ingress sleeps: in_ready falls, and the bank trunk may stop, until
// in_valid is seen again.

module greta_enq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reinit,
  input  logic        hold,

  // Ingress
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [5:0]  in_queue,
  input  logic        in_eop,

  // Free pointers
  output logic        take,
  input  logic [9:0]  free_cell,
  input  logic        free_available,
  input  logic        marks_full,

  // Bank write, next state of the push registers
  output logic        push_next,
  output logic [9:0]  push_addr_next,
  input  logic        read_command,

  // Queue state, link cycle
  output logic        stage_valid,
  output logic        link_valid,
  output logic [5:0]  link_queue,
  output logic [9:0]  link_cell,
  output logic        link_eop,
  input  logic        link_needed,
  input  logic [9:0]  link_tail,
  input  logic        link_tail_cut,
  input  logic [39:0] cut,
  input  logic        chase_cut,
  input  logic [5:0]  chase_cut_queue,
  input  logic        audit_cut,
  input  logic [5:0]  audit_cut_queue,

  // Dropped cells, freed again
  output logic        drop_valid,
  output logic [9:0]  drop_cell,

  // Next-pointer link write
  output logic        np_write,
  output logic [9:0]  np_addr,
  output logic [12:0] np_link,

  // Data error injection
  input  logic        inj_data_arm,
  input  logic        inj_data_write,
  input  logic [3:0]  inj_data_bank_mask,
  output logic [3:0]  inj_bank_arm,
  output logic        inj_bank_disarm,
  output logic        inj_data_done,

  // Bank trunk enable terms
  output logic        ingress_open,
  output logic        wb_pending,
  output logic        inj_busy,

  // Events and status
  output logic        ev_drop_invalid,
  output logic        ev_drop_cut,
  output logic        busy
);

  localparam int WB_DEPTH = greta_bank_pkg::WB_DEPTH;

  logic        accept;
  logic        valid_code;
  logic        store;
  logic        drop;
  logic [39:0] open;
  logic [39:0] dropping;
  logic [39:0] frame_cut;
  logic        cut_here;

  logic [4:0]  occupancy;
  logic        read_before;
  logic        drain;
  logic [4:0]  occupancy_next;
  logic        drain_ahead;
  logic [4:0]  ahead;
  logic        room;
  logic        ready_next;
  logic [2:0]  ingress_left;

  logic        arm_pulse;
  logic        disarm_pulse;
  logic        armed;
  logic        stale;

  // Accept; an invalid queue code takes no cell
  assign accept = in_valid & in_ready;
  assign valid_code = in_queue < 6'd40;
  assign store = accept & valid_code;
  assign take = store;
  assign push_next = store;
  assign push_addr_next = free_cell;

  // Stage 0: the cell being linked and pushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= store & ~reinit;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      link_queue <= in_queue;
      link_cell <= free_cell;
      link_eop <= in_eop;
    end
  end

  // Frame state per queue. A cut of the queue, applied ahead of the link at
  // the update point, leaves the rest of a frame to be dropped when the last
  // cell linked did not end it. A cut never clears a drop. The dropped cells
  // are pushed to the banks like any other and then freed.
  always_comb begin
    for (int q = 0; q < 40; q++) begin
      frame_cut[q] = cut[q] ? (open[q] | dropping[q]) : dropping[q];
    end
  end

  // The chase cut is late in the cycle, so the drop takes the frame state of
  // the stage's queue first and the cut last
  assign cut_here = (chase_cut & (chase_cut_queue == link_queue)) | (audit_cut & (audit_cut_queue == link_queue));
  assign drop = stage_valid & (cut_here ? (open[link_queue] | dropping[link_queue]) : dropping[link_queue]);
  assign link_valid = stage_valid & ~drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      dropping <= '0;
    end else if (reinit) begin
      open <= '0;
      dropping <= '0;
    end else begin
      for (int q = 0; q < 40; q++) begin
        if (stage_valid && link_queue == 6'(q)) begin
          open[q] <= ~link_eop & ~drop;
          dropping[q] <= drop & ~link_eop;
        end else begin
          open[q] <= open[q] & ~cut[q];
          dropping[q] <= frame_cut[q];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop & ~reinit;
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      drop_cell <= link_cell;
    end
  end

  // Link write at the old tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_write <= 1'b0;
    end else begin
      np_write <= link_valid & link_needed & ~reinit;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      np_addr <= link_tail;
      np_link <= {^{link_tail_cut, link_eop, link_cell}, link_tail_cut, link_eop, link_cell};
    end
  end

  // Write buffer mirror. A buffered entry drains at the end of every cycle in
  // which the macros sample no read, and the read sampled at edge k+1 was
  // commanded by the top in cycle k-1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      read_before <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      read_before <= read_command;
    end
  end

  assign drain = (occupancy != '0) & ~read_before;
  assign occupancy_next = occupancy + 5'(stage_valid) - 5'(drain);

  // A cell accepted at the next edge is pushed one edge later, so it needs
  // room after the drain that read_command still allows.
  assign drain_ahead = (occupancy_next != '0) & ~read_command;
  assign ahead = occupancy_next + 5'(store) - 5'(drain_ahead);
  assign room = ahead < 5'(WB_DEPTH);

  // Ingress wake. in_ready and the bank trunk enable are loaded from the
  // same ingress_open, so every edge that can accept a cell reaches the
  // banks' ingress registers.
  assign ingress_open = in_valid | (ingress_left != '0);

  // The count starts full after a reset and after a memory test, so that
  // in_ready rises then as it did before the ingress could sleep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_left <= 3'd7;
    end else if (in_valid || reinit) begin
      ingress_left <= 3'd7;
    end else if (ingress_left != '0) begin
      ingress_left <= ingress_left - 3'd1;
    end
  end

  // in_ready
  assign ready_next = ~hold & ~reinit & free_available & room & ~marks_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next & ingress_open;
    end
  end

  // A buffered write needs bank edges until it drains
  assign wb_pending = (occupancy != '0) | (occupancy_next != '0);

  // Data error injection. The banks capture the fields on an arm pulse and
  // corrupt their next push, and a write to INJ_DATA makes that copy stale.
  // A bank that may still hold an injection is disarmed first, by a pulse to
  // every bank with the enables held low, because an enabled pulse that met
  // the injected push would leave the bank armed for a second one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_pulse <= 1'b0;
      disarm_pulse <= 1'b0;
      armed <= 1'b0;
      stale <= 1'b0;
    end else begin
      stale <= inj_data_write | (stale & ~arm_pulse);
      arm_pulse <= inj_data_arm & stale & (~armed | disarm_pulse) & ~arm_pulse;
      disarm_pulse <= armed & ~disarm_pulse & (~inj_data_arm | stale);
      armed <= arm_pulse | (armed & ~stage_valid & ~disarm_pulse);
    end
  end

  assign inj_bank_arm = ({4{arm_pulse}} & inj_data_bank_mask) | {4{disarm_pulse}};
  assign inj_bank_disarm = disarm_pulse;
  assign inj_busy = inj_data_arm | armed | arm_pulse | disarm_pulse;
  assign inj_data_done = armed & stage_valid & ~disarm_pulse & ~stale;

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop_invalid <= 1'b0;
      ev_drop_cut <= 1'b0;
    end else begin
      ev_drop_invalid <= accept & ~valid_code;
      ev_drop_cut <= drop;
    end
  end

  assign busy = stage_valid | drop_valid | np_write | (occupancy != '0);

  // Invariants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (occupancy <= 5'(WB_DEPTH));
      assert (!(stage_valid && occupancy == 5'(WB_DEPTH) && !drain));
    end
  end

endmodule
