// Greta-PB top: list management, registers and the four bank partitions

module greta_pb (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [5:0]   in_queue,
  input  logic         in_eop,

  // Dequeue
  input  logic         deq_valid,
  output logic         deq_ready,
  input  logic [5:0]   deq_queue,
  output logic [39:0]  deq_nonempty,

  // Egress
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [5:0]   out_queue,
  output logic         out_eop,
  output logic         out_error,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // Resets
  logic        core_rst_n;
  logic        axi_core_rst_n;

  // Register access between the domains
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        reg_ready;
  logic        irq_pending;

  // Configuration and injection
  logic        cfg_audit_en;
  logic [5:0]  qsel;
  logic        bist_start;
  logic        inj_data_arm;
  logic        inj_data_write;
  logic [7:0]  inj_data_pos_a;
  logic [7:0]  inj_data_pos_b;
  logic        inj_data_en_a;
  logic        inj_data_en_b;
  logic [3:0]  inj_data_bank_mask;
  logic        inj_data_done;
  logic        inj_np_arm;
  logic [4:0]  inj_np_pos;
  logic        inj_np_done;
  logic        inj_qt_arm;
  logic [4:0]  inj_qt_pos;
  logic        inj_qt_done;
  logic [10:0] free_count;
  logic [10:0] qcount;

  // Events
  logic        ev_ecc_corr;
  logic        ev_ecc_uncorr;
  logic        ev_np_parity;
  logic        ev_qt_parity;
  logic        ev_audit_cut;
  logic        ev_audit_reclaim;
  logic        ev_drop_invalid;
  logic        ev_drop_cut;
  logic        ev_deq_empty;
  logic        ev_deq_invalid;
  logic        ev_audit_pass;
  logic        ev_bist;

  // Memory test
  logic        quiet;
  logic        hold_traffic;
  logic        bank_clock_force;
  logic        bank_bist_start;
  logic [3:0]  bank_bist_done;
  logic [3:0]  bank_bist_fail;
  logic        list_reinit;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [5:0]  bist_result;
  logic        np_bist_en;
  logic        np_bist_enable;
  logic        np_bist_write;
  logic [9:0]  np_bist_addr;
  logic [31:0] np_bist_wdata;
  logic [31:0] np_bist_rdata;
  logic        qt_bist_en;
  logic        qt_bist_enable;
  logic        qt_bist_write;
  logic [7:0]  qt_bist_addr;
  logic [31:0] qt_bist_wdata;
  logic [31:0] qt_bist_rdata;

  // Enqueue
  logic        take;
  logic [9:0]  free_cell;
  logic        free_available;
  logic        push_next;
  logic [9:0]  push_addr_next;
  logic        stage_valid;
  logic        link_valid;
  logic        drop_valid;
  logic [9:0]  drop_cell;
  logic [5:0]  link_queue;
  logic [9:0]  link_cell;
  logic        link_eop;
  logic        link_needed;
  logic [9:0]  link_tail;
  logic        link_tail_cut;
  logic [39:0] cut;
  logic        enq_np_write;
  logic [9:0]  enq_np_addr;
  logic [12:0] enq_np_link;
  logic [3:0]  inj_bank_arm;
  logic        inj_bank_disarm;
  logic        inj_bank_en_a;
  logic        inj_bank_en_b;
  logic        enq_busy;

  // Dequeue
  logic        count_valid;
  logic [5:0]  count_queue;
  logic        count_nonzero;
  logic        count_more;
  logic        count_tail_cut;
  logic [5:0]  slot_queue;
  logic        slot_chase;
  logic [9:0]  count_head;
  logic        count_head_eop;
  logic        chase_valid;
  logic [5:0]  chase_queue;
  logic [9:0]  chase_next;
  logic        chase_eop;
  logic        chase_error;
  logic        slot_busy;
  logic        deq_np_read;
  logic [9:0]  deq_np_addr;
  logic        read_next;
  logic [9:0]  read_addr_next;
  logic        release_valid;
  logic [9:0]  release_cell;
  logic [2:0]  deq_held_valid;
  logic [9:0]  deq_held_cell [3];
  logic        deq_busy;

  // Free pointers
  logic        reclaim_valid;
  logic [9:0]  reclaim_cell;
  logic        reclaim_ready;
  logic        marks_full;
  logic        pop_read;
  logic [9:0]  pop_addr;
  logic        append_request;
  logic [9:0]  append_addr;
  logic [12:0] append_link;
  logic        append_grant;
  logic [9:0]  list_head [2];
  logic [10:0] list_count [2];
  logic [1:0]  list_pending;
  logic        list_cut_valid;
  logic        list_cut_list;
  logic        pop_event;
  logic        pop_event_list;
  logic [10:0] fresh_count;
  logic [7:0]  freeq_held_valid;
  logic [9:0]  freeq_held_cell [8];
  logic [12:0] held_valid;
  logic [9:0]  held_cell [13];
  logic        freeq_busy;

  // Queue state and auditor
  logic        audit_cut_valid;
  logic [5:0]  audit_cut_queue;
  logic [10:0] audit_cut_keep;
  logic [9:0]  audit_cut_tail;
  logic        audit_cut_flag;
  logic        audit_rewrite;
  logic [39:0] audit_view;
  logic [9:0]  audit_head;
  logic        audit_head_eop;
  logic [10:0] audit_count;
  logic        audit_pending;
  logic        audit_dirty;
  logic [30:0] audit_record;
  logic        audit_mark_write;
  logic [7:0]  audit_mark_addr;
  logic [31:0] audit_mark_mask;
  logic        audit_record_read;
  logic        qt_a_write;
  logic [7:0]  qt_a_addr;
  logic [31:0] qt_a_wdata;
  logic [31:0] qt_a_mask;
  logic        qstate_qt_write;
  logic [7:0]  qstate_qt_addr;
  logic [31:0] qstate_qt_data;
  logic        qstate_qt_grant;
  logic        qstate_busy;
  logic        audit_np_read;
  logic [9:0]  audit_np_addr;
  logic        audit_np_grant;
  logic        audit_qt_write;
  logic        audit_qt_read;
  logic [7:0]  audit_qt_addr;
  logic [31:0] audit_qt_wdata;
  logic [31:0] audit_qt_mask;
  logic        audit_busy;

  // Memory ports
  logic        np_a_write;
  logic        np_a_read;
  logic [9:0]  np_a_addr;
  logic [31:0] np_a_wdata;
  logic [31:0] np_a_mask;
  logic        np_b_read;
  logic [9:0]  np_b_addr;
  logic        np_b_link_error;
  logic [12:0] np_flip;
  logic [31:0] qt_b_rdata;

  // Only the link bits of the next-pointer words are read, and port A of the
  // queue table is only written
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] np_a_rdata;
  logic [31:0] np_b_rdata;
  logic [31:0] qt_a_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // Bank side
  logic [3:0]   bank_rst_q;
  logic         trunk_rst_q;
  logic [3:0]   bank_rst_n;
  logic [3:0]   bank_push;
  logic [9:0]   bank_push_addr [4];
  logic [3:0]   bank_read;
  logic [9:0]   bank_read_addr [4];
  logic [3:0]   bank_clk_en;
  logic         trunk_enable;
  logic         trunk_clk;
  logic [2:0]   read_left;
  logic         ingress_open;
  logic         wb_pending;
  logic         inj_busy;
  logic [3:0]   bank_corrected;
  logic [3:0]   bank_uncorrectable;

  // Reset synchronizers
  greta_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  greta_reset_sync u_axi_rst_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (axi_core_rst_n)
  );

  // AXI4-Lite slave and registers
  greta_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .reg_ready     (reg_ready),
    .irq_pending   (irq_pending)
  );

  greta_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_wstrb          (reg_wstrb),
    .reg_ack            (reg_ack),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .reg_ready          (reg_ready),
    .irq_pending        (irq_pending),
    .cfg_audit_en       (cfg_audit_en),
    .qsel               (qsel),
    .bist_start         (bist_start),
    .inj_data_arm       (inj_data_arm),
    .inj_data_write     (inj_data_write),
    .inj_data_pos_a     (inj_data_pos_a),
    .inj_data_pos_b     (inj_data_pos_b),
    .inj_data_en_a      (inj_data_en_a),
    .inj_data_en_b      (inj_data_en_b),
    .inj_data_bank_mask (inj_data_bank_mask),
    .inj_data_done      (inj_data_done),
    .inj_np_arm         (inj_np_arm),
    .inj_np_pos         (inj_np_pos),
    .inj_np_done        (inj_np_done),
    .inj_qt_arm         (inj_qt_arm),
    .inj_qt_pos         (inj_qt_pos),
    .inj_qt_done        (inj_qt_done),
    .free_count         (free_count),
    .qcount             (qcount),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_result        (bist_result),
    .ev_ecc_corr        (ev_ecc_corr),
    .ev_ecc_uncorr      (ev_ecc_uncorr),
    .ev_np_parity       (ev_np_parity),
    .ev_qt_parity       (ev_qt_parity),
    .ev_audit_cut       (ev_audit_cut),
    .ev_audit_reclaim   (ev_audit_reclaim),
    .ev_drop_invalid    (ev_drop_invalid),
    .ev_drop_cut        (ev_drop_cut),
    .ev_deq_empty       (ev_deq_empty),
    .ev_deq_invalid     (ev_deq_invalid),
    .ev_audit_pass      (ev_audit_pass),
    .ev_bist            (ev_bist)
  );

  // Memory test
  assign quiet = ~enq_busy & ~deq_busy & ~freeq_busy & ~qstate_busy & ~audit_busy;

  greta_mbist_seq u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (bist_start),
    .quiet            (quiet),
    .hold_traffic     (hold_traffic),
    .bank_clock_force (bank_clock_force),
    .bank_bist_start  (bank_bist_start),
    .bank_bist_done   (bank_bist_done),
    .bank_bist_fail   (bank_bist_fail),
    .np_bist_en       (np_bist_en),
    .np_bist_enable   (np_bist_enable),
    .np_bist_write    (np_bist_write),
    .np_bist_addr     (np_bist_addr),
    .np_bist_wdata    (np_bist_wdata),
    .np_bist_rdata    (np_bist_rdata),
    .qt_bist_en       (qt_bist_en),
    .qt_bist_enable   (qt_bist_enable),
    .qt_bist_write    (qt_bist_write),
    .qt_bist_addr     (qt_bist_addr),
    .qt_bist_wdata    (qt_bist_wdata),
    .qt_bist_rdata    (qt_bist_rdata),
    .list_reinit      (list_reinit),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_result      (bist_result),
    .ev_bist          (ev_bist)
  );

  // Enqueue
  greta_enq u_enq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reinit             (list_reinit),
    .hold               (hold_traffic),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_queue           (in_queue),
    .in_eop             (in_eop),
    .take               (take),
    .free_cell          (free_cell),
    .free_available     (free_available),
    .marks_full         (marks_full),
    .push_next          (push_next),
    .push_addr_next     (push_addr_next),
    .read_command       (bank_read[0]),
    .stage_valid        (stage_valid),
    .link_valid         (link_valid),
    .link_queue         (link_queue),
    .link_cell          (link_cell),
    .link_eop           (link_eop),
    .link_needed        (link_needed),
    .link_tail          (link_tail),
    .link_tail_cut      (link_tail_cut),
    .cut                (cut),
    .chase_cut          (chase_valid & chase_error),
    .chase_cut_queue    (chase_queue),
    .audit_cut          (audit_cut_valid),
    .audit_cut_queue    (audit_cut_queue),
    .drop_valid         (drop_valid),
    .drop_cell          (drop_cell),
    .np_write           (enq_np_write),
    .np_addr            (enq_np_addr),
    .np_link            (enq_np_link),
    .inj_data_arm       (inj_data_arm),
    .inj_data_write     (inj_data_write),
    .inj_data_bank_mask (inj_data_bank_mask),
    .inj_bank_arm       (inj_bank_arm),
    .inj_bank_disarm    (inj_bank_disarm),
    .inj_data_done      (inj_data_done),
    .ingress_open       (ingress_open),
    .wb_pending         (wb_pending),
    .inj_busy           (inj_busy),
    .ev_drop_invalid    (ev_drop_invalid),
    .ev_drop_cut        (ev_drop_cut),
    .busy               (enq_busy)
  );

  // The banks capture these with each arm pulse, and a disarm pulse or no ARM
  // gives them none
  assign inj_bank_en_a = inj_data_en_a & inj_data_arm & ~inj_bank_disarm;
  assign inj_bank_en_b = inj_data_en_b & inj_data_arm & ~inj_bank_disarm;

  // Dequeue
  greta_deq u_deq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reinit             (list_reinit),
    .hold               (hold_traffic),
    .deq_valid          (deq_valid),
    .deq_ready          (deq_ready),
    .deq_queue          (deq_queue),
    .count_valid        (count_valid),
    .count_queue        (count_queue),
    .count_nonzero      (count_nonzero),
    .count_more         (count_more),
    .count_tail_cut     (count_tail_cut),
    .count_head         (count_head),
    .count_head_eop     (count_head_eop),
    .slot_queue         (slot_queue),
    .slot_chase         (slot_chase),
    .chase_valid        (chase_valid),
    .chase_queue        (chase_queue),
    .chase_next         (chase_next),
    .chase_eop          (chase_eop),
    .chase_error        (chase_error),
    .slot_busy          (slot_busy),
    .np_read            (deq_np_read),
    .np_addr            (deq_np_addr),
    .np_link            (np_b_rdata[11:0]),
    .np_link_error      (np_b_link_error),
    .read_next          (read_next),
    .read_addr_next     (read_addr_next),
    .bank_corrected     (bank_corrected),
    .bank_uncorrectable (bank_uncorrectable),
    .release_valid      (release_valid),
    .release_cell       (release_cell),
    .out_valid          (out_valid),
    .out_queue          (out_queue),
    .out_eop            (out_eop),
    .out_error          (out_error),
    .held_valid         (deq_held_valid),
    .held_cell          (deq_held_cell),
    .ev_ecc_corr        (ev_ecc_corr),
    .ev_ecc_uncorr      (ev_ecc_uncorr),
    .ev_np_parity       (ev_np_parity),
    .ev_deq_empty       (ev_deq_empty),
    .ev_deq_invalid     (ev_deq_invalid),
    .busy               (deq_busy)
  );

  // Free pointers
  greta_freeq u_freeq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reinit         (list_reinit),
    .hold           (hold_traffic),
    .take           (take),
    .free_cell      (free_cell),
    .available      (free_available),
    .release_valid  (release_valid),
    .release_cell   (release_cell),
    .drop_valid     (drop_valid),
    .drop_cell      (drop_cell),
    .reclaim_valid  (reclaim_valid),
    .reclaim_cell   (reclaim_cell),
    .reclaim_ready  (reclaim_ready),
    .pop_allowed    (~slot_busy),
    .pop_read       (pop_read),
    .pop_addr       (pop_addr),
    .pop_link       (np_b_rdata[9:0]),
    .pop_link_error (np_b_link_error),
    .append_request (append_request),
    .append_addr    (append_addr),
    .append_link    (append_link),
    .append_grant   (append_grant),
    .pop_event      (pop_event),
    .pop_event_list (pop_event_list),
    .fresh_count    (fresh_count),
    .held_valid     (freeq_held_valid),
    .held_cell      (freeq_held_cell),
    .list_head      (list_head),
    .list_count     (list_count),
    .list_pending   (list_pending),
    .cut_valid      (list_cut_valid),
    .cut_list       (list_cut_list),
    .cut_keep       (audit_cut_keep),
    .cut_tail       (audit_cut_tail),
    .free_count     (free_count),
    .busy           (freeq_busy)
  );

  // Queue state
  greta_qstate u_qstate (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reinit          (list_reinit),
    .enq_valid       (link_valid),
    .enq_queue       (link_queue),
    .enq_cell        (link_cell),
    .enq_eop         (link_eop),
    .enq_link        (link_needed),
    .enq_tail        (link_tail),
    .enq_tail_cut    (link_tail_cut),
    .deq_valid       (count_valid),
    .deq_queue       (count_queue),
    .deq_nonzero     (count_nonzero),
    .deq_more        (count_more),
    .deq_tail_cut    (count_tail_cut),
    .deq_head        (count_head),
    .deq_head_eop    (count_head_eop),
    .slot_queue      (slot_queue),
    .slot_chase      (slot_chase),
    .chase_valid     (chase_valid),
    .chase_queue     (chase_queue),
    .chase_next      (chase_next),
    .chase_eop       (chase_eop),
    .chase_error     (chase_error),
    .audit_cut_valid (audit_cut_valid),
    .audit_cut_queue (audit_cut_queue),
    .audit_cut_keep  (audit_cut_keep),
    .audit_cut_tail  (audit_cut_tail),
    .audit_cut_flag  (audit_cut_flag),
    .audit_rewrite   (audit_rewrite),
    .audit_view      (audit_view),
    .audit_head      (audit_head),
    .audit_head_eop  (audit_head_eop),
    .audit_count     (audit_count),
    .audit_pending   (audit_pending),
    .audit_dirty     (audit_dirty),
    .audit_record    (audit_record),
    .cut             (cut),
    .qt_write        (qstate_qt_write),
    .qt_addr         (qstate_qt_addr),
    .qt_data         (qstate_qt_data),
    .qt_grant        (qstate_qt_grant),
    .inj_qt_arm      (inj_qt_arm),
    .inj_qt_pos      (inj_qt_pos),
    .inj_qt_done     (inj_qt_done),
    .nonempty        (deq_nonempty),
    .qsel            (qsel),
    .qcount          (qcount),
    .busy            (qstate_busy)
  );

  // Next-pointer port A: link writes first, then free-list appends, then
  // the auditor. Injection flips a bit of the next link, whichever its list.
  assign np_flip = inj_np_arm ? 13'(32'd1 << inj_np_pos) : '0;
  assign append_grant = ~enq_np_write;
  assign audit_np_grant = ~enq_np_write & ~append_request;

  always_comb begin
    np_a_write = enq_np_write | append_request;
    np_a_read = audit_np_read & audit_np_grant;
    np_a_mask = {19'd0, 13'h1fff};
    if (enq_np_write) begin
      np_a_addr = enq_np_addr;
      np_a_wdata = {19'd0, enq_np_link ^ np_flip};
    end else if (append_request) begin
      np_a_addr = append_addr;
      np_a_wdata = {19'd0, append_link ^ np_flip};
    end else begin
      np_a_addr = audit_np_addr;
      np_a_wdata = '0;
    end
  end

  assign inj_np_done = inj_np_arm & np_a_write;

  // Next-pointer port B: the dequeue's head select, else a free-list pop
  assign np_b_read = deq_np_read | pop_read;
  assign np_b_addr = slot_busy ? deq_np_addr : pop_addr;

  greta_nptr u_nptr (
    .clk          (clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .a_write      (np_a_write),
    .a_read       (np_a_read),
    .a_addr       (np_a_addr),
    .a_wdata      (np_a_wdata),
    .a_mask       (np_a_mask),
    .a_rdata      (np_a_rdata),
    .b_read       (np_b_read),
    .b_addr       (np_b_addr),
    .b_rdata      (np_b_rdata),
    .b_link_error (np_b_link_error),
    .bist_en      (np_bist_en),
    .bist_enable  (np_bist_enable),
    .bist_write   (np_bist_write),
    .bist_addr    (np_bist_addr),
    .bist_wdata   (np_bist_wdata),
    .bist_rdata   (np_bist_rdata)
  );

  // Queue table: port A carries the traffic marks and, when no mark is
  // waiting, the record copies; port B the auditor. A record copy never
  // meets a port B access of its own address, and only the auditor's
  // record reads use record addresses.
  assign qstate_qt_grant = ~audit_mark_write & ~(audit_record_read & (audit_qt_addr == qstate_qt_addr));
  assign qt_a_write = audit_mark_write | (qstate_qt_write & qstate_qt_grant);
  assign qt_a_addr = audit_mark_write ? audit_mark_addr : qstate_qt_addr;
  assign qt_a_wdata = audit_mark_write ? '1 : qstate_qt_data;
  assign qt_a_mask = audit_mark_write ? audit_mark_mask : '1;

  greta_qtab u_qtab (
    .clk         (clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .a_write     (qt_a_write),
    .a_read      (1'b0),
    .a_addr      (qt_a_addr),
    .a_wdata     (qt_a_wdata),
    .a_mask      (qt_a_mask),
    .a_rdata     (qt_a_rdata),
    .b_write     (audit_qt_write),
    .b_read      (audit_qt_read),
    .b_addr      (audit_qt_addr),
    .b_wdata     (audit_qt_wdata),
    .b_mask      (audit_qt_mask),
    .b_rdata     (qt_b_rdata),
    .bist_en     (qt_bist_en),
    .bist_enable (qt_bist_enable),
    .bist_write  (qt_bist_write),
    .bist_addr   (qt_bist_addr),
    .bist_wdata  (qt_bist_wdata),
    .bist_rdata  (qt_bist_rdata)
  );

  // Auditor
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      held_valid[h] = freeq_held_valid[h];
      held_cell[h] = freeq_held_cell[h];
    end
    held_valid[8] = stage_valid;
    held_cell[8] = link_cell;
    held_valid[9] = drop_valid;
    held_cell[9] = drop_cell;
    for (int h = 0; h < 3; h++) begin
      held_valid[10 + h] = deq_held_valid[h];
      held_cell[10 + h] = deq_held_cell[h];
    end
  end

  greta_audit #(
    .HELD (13)
  ) u_audit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reinit           (list_reinit),
    .enable           (cfg_audit_en),
    .hold             (hold_traffic),
    .np_read          (audit_np_read),
    .np_addr          (audit_np_addr),
    .np_grant         (audit_np_grant),
    .np_link          (np_a_rdata[12:0]),
    .qt_write         (audit_qt_write),
    .qt_read          (audit_qt_read),
    .qt_addr          (audit_qt_addr),
    .qt_wdata         (audit_qt_wdata),
    .qt_mask          (audit_qt_mask),
    .qt_data          (qt_b_rdata),
    .record_read      (audit_record_read),
    .mark_write       (audit_mark_write),
    .mark_addr        (audit_mark_addr),
    .mark_mask        (audit_mark_mask),
    .take             (take),
    .take_cell        (free_cell),
    .release_valid    (release_valid),
    .release_cell     (release_cell),
    .dequeue          (count_valid),
    .dequeue_queue    (count_queue),
    .pop              (pop_event),
    .pop_list         (pop_event_list),
    .chase_cut        (chase_valid & chase_error),
    .chase_cut_queue  (chase_queue),
    .view             (audit_view),
    .queue_head       (audit_head),
    .queue_head_eop   (audit_head_eop),
    .queue_count      (audit_count),
    .queue_pending    (audit_pending),
    .queue_dirty      (audit_dirty),
    .queue_record     (audit_record),
    .cut_valid        (audit_cut_valid),
    .cut_queue        (audit_cut_queue),
    .cut_keep         (audit_cut_keep),
    .cut_tail         (audit_cut_tail),
    .cut_flag         (audit_cut_flag),
    .rewrite          (audit_rewrite),
    .list_head        (list_head),
    .list_count       (list_count),
    .list_pending     (list_pending),
    .list_cut_valid   (list_cut_valid),
    .list_cut_list    (list_cut_list),
    .fresh            (fresh_count),
    .held_valid       (held_valid),
    .held_cell        (held_cell),
    .reclaim_valid    (reclaim_valid),
    .reclaim_cell     (reclaim_cell),
    .reclaim_ready    (reclaim_ready),
    .marks_full       (marks_full),
    .ev_audit_cut     (ev_audit_cut),
    .ev_audit_reclaim (ev_audit_reclaim),
    .ev_audit_pass    (ev_audit_pass),
    .ev_qt_parity     (ev_qt_parity),
    .busy             (audit_busy)
  );

  // Bank command registers, one set beside each bank
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_push <= '0;
      bank_read <= '0;
      bank_clk_en <= '0;
    end else begin
      bank_push <= {4{push_next}};
      bank_read <= {4{read_next}};
      bank_clk_en <= {4{push_next | read_next | bank_clock_force}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push_next) begin
        bank_push_addr[k] <= push_addr_next;
      end
      if (read_next) begin
        bank_read_addr[k] <= read_addr_next;
      end
    end
  end

  // Bank trunk gate. The trunk enable covers every edge that some bank
  // needs: a cell that can be accepted, a push or read command, a buffered
  // write still to drain, a read in the bank pipeline (its command register
  // and four stages), error injection, BIST and the banks' reset. It is
  // loaded at the same edge as the banks' clk_en, so both gates pass the
  // same next edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_left <= '0;
      trunk_enable <= 1'b1;
    end else begin
      if (read_next) begin
        read_left <= 3'd4;
      end else if (read_left != '0) begin
        read_left <= read_left - 3'd1;
      end
      trunk_enable <= ingress_open | push_next | read_next | (read_left != '0) | wb_pending |
                      inj_busy | bank_clock_force | trunk_rst_q;
    end
  end

  // The enable register is still 1 in the cycle after the core reset's
  // release, when the gate's reset term falls (the constraints rely on it)
  always_ff @(posedge clk) begin
    if (core_rst_n && trunk_rst_q) begin
      assert (trunk_enable);
    end
  end

  // The banks' reset flops and the trunk enable's copy clear together
  always_ff @(posedge clk) begin
    if (core_rst_n && !test_mode) begin
      assert (bank_rst_q == {4{trunk_rst_q}});
    end
  end

  // Every edge that the banks' pins call for passes the trunk gate
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (trunk_enable || !(in_ready || (|bank_clk_en) || (|bank_push) || (|bank_read) ||
                                (read_left != '0) || bank_bist_start || (|inj_bank_arm) || (|bank_rst_q)));
    end
  end

  // The gate also stays open while the core reset is asserted, as the
  // banks' own gates do, because the banks' reset flops behind it must set
  // at a clock edge from any start state, even in a simulation where the
  // reset never falls
  greta_clock_gate u_trunk_gate (
    .clk         (clk),
    .enable      (trunk_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (trunk_clk)
  );

  // Bank resets. The retiming flop sets at once and clears on a clock edge,
  // and the bank sees its inverse, so the assertion reaches the bank at once
  // and the release on a clock edge. The test-mode bypass follows it, so
  // chain data never resets a bank. Each bank's flop runs on the bank trunk
  // and sits beside the bank, at the end of the trunk's leg to it, because
  // the bank times rst_n against its root gate, which is clocked first. The
  // trunk gate is open from the core reset until the flops have cleared, and
  // the trunk enable reads a copy on clk that clears at the same edge.
  always_ff @(posedge trunk_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_rst_q <= '1;
    end else begin
      bank_rst_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trunk_rst_q <= 1'b1;
    end else begin
      trunk_rst_q <= 1'b0;
    end
  end

  assign bank_rst_n = test_mode ? {4{rst_n}} : ~bank_rst_q;

  // Banks, bank 0 nearest the top band
  greta_bank u_bank0 (
    .clk               (trunk_clk),
    .rst_n             (bank_rst_n[0]),
    .clk_en            (bank_clk_en[0]),
    .in_data           (in_data[127:0]),
    .wr_push           (bank_push[0]),
    .wr_addr           (bank_push_addr[0]),
    .rd_valid          (bank_read[0]),
    .rd_addr           (bank_read_addr[0]),
    .out_data          (out_data[127:0]),
    .out_corrected     (bank_corrected[0]),
    .out_uncorrectable (bank_uncorrectable[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .bist_start        (bank_bist_start),
    .bist_done         (bank_bist_done[0]),
    .bist_fail         (bank_bist_fail[0]),
    .inj_arm           (inj_bank_arm[0]),
    .inj_en_a          (inj_bank_en_a),
    .inj_en_b          (inj_bank_en_b),
    .inj_pos_a         (inj_data_pos_a),
    .inj_pos_b         (inj_data_pos_b)
  );

  greta_bank u_bank1 (
    .clk               (trunk_clk),
    .rst_n             (bank_rst_n[1]),
    .clk_en            (bank_clk_en[1]),
    .in_data           (in_data[255:128]),
    .wr_push           (bank_push[1]),
    .wr_addr           (bank_push_addr[1]),
    .rd_valid          (bank_read[1]),
    .rd_addr           (bank_read_addr[1]),
    .out_data          (out_data[255:128]),
    .out_corrected     (bank_corrected[1]),
    .out_uncorrectable (bank_uncorrectable[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .bist_start        (bank_bist_start),
    .bist_done         (bank_bist_done[1]),
    .bist_fail         (bank_bist_fail[1]),
    .inj_arm           (inj_bank_arm[1]),
    .inj_en_a          (inj_bank_en_a),
    .inj_en_b          (inj_bank_en_b),
    .inj_pos_a         (inj_data_pos_a),
    .inj_pos_b         (inj_data_pos_b)
  );

  greta_bank u_bank2 (
    .clk               (trunk_clk),
    .rst_n             (bank_rst_n[2]),
    .clk_en            (bank_clk_en[2]),
    .in_data           (in_data[383:256]),
    .wr_push           (bank_push[2]),
    .wr_addr           (bank_push_addr[2]),
    .rd_valid          (bank_read[2]),
    .rd_addr           (bank_read_addr[2]),
    .out_data          (out_data[383:256]),
    .out_corrected     (bank_corrected[2]),
    .out_uncorrectable (bank_uncorrectable[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .bist_start        (bank_bist_start),
    .bist_done         (bank_bist_done[2]),
    .bist_fail         (bank_bist_fail[2]),
    .inj_arm           (inj_bank_arm[2]),
    .inj_en_a          (inj_bank_en_a),
    .inj_en_b          (inj_bank_en_b),
    .inj_pos_a         (inj_data_pos_a),
    .inj_pos_b         (inj_data_pos_b)
  );

  greta_bank u_bank3 (
    .clk               (trunk_clk),
    .rst_n             (bank_rst_n[3]),
    .clk_en            (bank_clk_en[3]),
    .in_data           (in_data[511:384]),
    .wr_push           (bank_push[3]),
    .wr_addr           (bank_push_addr[3]),
    .rd_valid          (bank_read[3]),
    .rd_addr           (bank_read_addr[3]),
    .out_data          (out_data[511:384]),
    .out_corrected     (bank_corrected[3]),
    .out_uncorrectable (bank_uncorrectable[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .bist_start        (bank_bist_start),
    .bist_done         (bank_bist_done[3]),
    .bist_fail         (bank_bist_fail[3]),
    .inj_arm           (inj_bank_arm[3]),
    .inj_en_a          (inj_bank_en_a),
    .inj_en_b          (inj_bank_en_b),
    .inj_pos_a         (inj_data_pos_a),
    .inj_pos_b         (inj_data_pos_b)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

endmodule
