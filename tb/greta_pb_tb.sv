// Self-checking testbench of greta_pb

module greta_pb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import greta_pb_model_pkg::*;

  // Ports

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  bit core_reset_request = 1'b1;
  bit axi_reset_request = 1'b1;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [511:0] in_data = '0;
  logic [5:0] in_queue = '0;
  logic in_eop = 1'b0;

  logic deq_valid = 1'b0;
  logic deq_ready;
  logic [5:0] deq_queue = '0;
  logic [39:0] deq_nonempty;

  logic out_valid;
  logic [511:0] out_data;
  logic [5:0] out_queue;
  logic out_eop;
  logic out_error;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  greta_pb dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_queue(in_queue),
    .in_eop(in_eop),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_queue(deq_queue),
    .deq_nonempty(deq_nonempty),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_queue(out_queue),
    .out_eop(out_eop),
    .out_error(out_error),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options

  string test_name = "workload";
  int seed = 1;
  int load_percent = 100;
  real period_ns = 10.0;
  longint watchdog_edges = 200000;

  greta_pb_model model;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s: %s at edge %0d (%0t)", test_name, text, model.now + 1, $time);
    if (failures >= 8) $finish;
  endfunction

  // Clocks. axi_clk toggles on every rising edge of clk, in the same time
  // step, so both domains see their edges together.

  longint edge_count = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("load=%d", load_percent)) load_percent = 100;
    void'($urandom(seed));
    model = new();

    // Power-on: both resets fall before the first clock edge, so that every
    // flop with an asynchronous reset sees the event from any start state.
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      if (edge_count > watchdog_edges) begin
        fail("watchdog: run did not finish");
        $finish;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Stimulus queues and generators

  typedef struct {
    logic [5:0] queue;
    logic [511:0] data;
    bit eop;
    longint not_before;
    bit exact;
  } ingress_t;

  typedef struct {
    logic [5:0] queue;
    longint not_before;
    bit exact;
  } request_t;

  ingress_t in_pending[$];
  request_t deq_pending[$];

  typedef enum int {IN_NONE, IN_WORKLOAD, IN_EVERY, IN_RANDOM, IN_TRAFFIC, IN_QUEUE} ingress_mode_t;
  typedef enum int {DQ_NONE, DQ_FLAGS, DQ_EVERY, DQ_RANDOM, DQ_TRAFFIC, DQ_DRAIN} request_mode_t;

  ingress_mode_t ingress_mode = IN_NONE;
  request_mode_t request_mode = DQ_NONE;
  int ingress_rate = 50;
  int request_rate = 50;
  int invalid_rate = 0;
  int feed_queue = 0;
  bit [39:0] queue_mask = '1;
  longint avoid_until[40];
  longint last_enq_edge[40];
  int frame_left[40];
  int request_pointer = 0;

  // Workload ports: eight at 1 GbE and two at 2.5 GbE, 65-byte frames of
  // two cells. A port's phase advances by its share of 13,600 per cycle at
  // full load, so 1 GbE sends a frame every 68 cycles and 2.5 GbE every 27.2.
  ingress_t port_fifo[16][$];
  int port_phase[10];
  int port_pointer = 0;
  localparam int BACKLOG_LIMIT = 40;

  // Statistics of a measurement window
  longint stat_enq = 0;
  longint stat_deq = 0;
  longint stat_start = 0;
  longint stat_first_enq = -1;
  longint stat_last_enq = -1;
  int max_latency = 0;
  int in_ready_low_cycles = 0;

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit allowed(int q);
    return queue_mask[q] && avoid_until[q] <= model.now + 1;
  endfunction

  function automatic bit pending_for(int q);
    foreach (in_pending[i]) if (in_pending[i].queue == q) return 1'b1;
    return 1'b0;
  endfunction

  // One cell of a frame on a random queue; frames of several queues interleave
  function automatic ingress_t next_cell(int max_length);
    ingress_t entry;
    int q = -1;
    int open_count = 0;
    foreach (frame_left[i]) if (frame_left[i] > 0 && allowed(i)) open_count++;
    if (open_count > 0 && $urandom_range(99) < 60) begin
      int pick = $urandom_range(open_count - 1);
      foreach (frame_left[i])
        if (frame_left[i] > 0 && allowed(i)) begin
          if (pick == 0) q = i;
          pick--;
        end
    end
    if (q < 0) begin
      for (int attempt = 0; attempt < 80 && q < 0; attempt++) begin
        int candidate = $urandom_range(39);
        if (allowed(candidate) && frame_left[candidate] == 0) q = candidate;
      end
      if (q < 0) begin
        entry.queue = 6'd63;
        entry.data = random_data();
        entry.eop = 1'b1;
        entry.not_before = 0;
        entry.exact = 1'b0;
        return entry;
      end
      frame_left[q] = $urandom_range(max_length, 1);
    end
    frame_left[q]--;
    entry.queue = q;
    entry.data = random_data();
    entry.eop = frame_left[q] == 0;
    entry.not_before = 0;
    entry.exact = 1'b0;
    return entry;
  endfunction

  function automatic ingress_t invalid_cell();
    ingress_t entry;
    entry.queue = 6'($urandom_range(63, 40));
    entry.data = random_data();
    entry.eop = $urandom_range(1);
    entry.not_before = 0;
    entry.exact = 1'b0;
    return entry;
  endfunction

  // A request that will meet a damaged link must be clear of ingress to its
  // queue on both sides, because the specification leaves open which of the
  // cells accepted around the cut are kept.
  function automatic bit clear_to_request(int q);
    if (q >= 40 || model.count(q) == 0 || !model.fifo[q][0].link_damaged) return 1'b1;
    if (last_enq_edge[q] + 10 > model.now || pending_for(q)) return 1'b0;
    avoid_until[q] = model.now + 14;
    return 1'b1;
  endfunction

  // Next queue by round robin, nonempty by the model or by the flags given
  function automatic int pick_queue(bit from_flags, logic [39:0] flags, int exclude);
    for (int i = 1; i <= 40; i++) begin
      int q = (request_pointer + i) % 40;
      bit eligible = from_flags ? flags[q] : model.count(q) > 0;
      if (q == exclude || !eligible || !allowed(q) || !clear_to_request(q)) continue;
      request_pointer = q;
      return q;
    end
    return -1;
  endfunction

  function automatic void push_request(int q);
    request_t request;
    request.queue = q;
    request.not_before = 0;
    request.exact = 1'b0;
    deq_pending.push_back(request);
  endfunction

  function automatic int previous_request();
    return model.last_deq ? int'(model.last_deq_queue) : -1;
  endfunction

  function automatic void generate_ingress();
    case (ingress_mode)
      IN_WORKLOAD: begin
        int backlog = 0;
        for (int p = 0; p < 10; p++) begin
          port_phase[p] += (p < 8 ? 2 : 5) * load_percent;
          if (port_phase[p] >= 13600) begin
            ingress_t entry;
            int q = 4 * p + $urandom_range(3);
            port_phase[p] -= 13600;
            entry.queue = q;
            entry.data = random_data();
            entry.eop = 1'b0;
            entry.not_before = 0;
            entry.exact = 1'b0;
            port_fifo[p].push_back(entry);
            entry.data = {504'd0, 8'($urandom)};
            entry.eop = 1'b1;
            port_fifo[p].push_back(entry);
          end
          backlog += port_fifo[p].size();
        end
        if (backlog > BACKLOG_LIMIT) begin
          fail($sformatf("ingress fell behind the offered load, %0d cells waiting", backlog));
          ingress_mode = IN_NONE;
        end
        if (in_pending.size() == 0)
          for (int i = 1; i <= 10; i++) begin
            int p = (port_pointer + i) % 10;
            if (port_fifo[p].size() > 0) begin
              in_pending.push_back(port_fifo[p].pop_front());
              port_pointer = p;
              break;
            end
          end
      end
      IN_EVERY:
        if (in_pending.size() == 0) in_pending.push_back(next_cell(4));
      IN_RANDOM:
        if (in_pending.size() == 0 && $urandom_range(99) < ingress_rate) begin
          if ($urandom_range(99) < invalid_rate) in_pending.push_back(invalid_cell());
          else in_pending.push_back(next_cell(5));
        end
      IN_TRAFFIC:
        if (in_pending.size() == 0 && $urandom_range(99) < ingress_rate) begin
          ingress_t entry = next_cell(4);
          if (entry.queue < 40) in_pending.push_back(entry);
        end
      IN_QUEUE: begin
        ingress_t entry;
        if (in_pending.size() == 0) begin
          entry.queue = feed_queue;
          entry.data = random_data();
          entry.eop = $urandom_range(1);
          entry.not_before = 0;
          entry.exact = 1'b0;
          in_pending.push_back(entry);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void generate_requests();
    int q;
    if (deq_pending.size() > 0) return;
    case (request_mode)
      DQ_FLAGS: begin
        q = pick_queue(1'b1, deq_nonempty, previous_request());
        if (q >= 0) push_request(q);
      end
      DQ_EVERY: begin
        q = pick_queue(1'b0, '0, previous_request());
        if (q < 0)
          for (int attempt = 0; attempt < 40 && q < 0; attempt++) begin
            int candidate = $urandom_range(39);
            if (candidate != previous_request() && allowed(candidate) && clear_to_request(candidate)) q = candidate;
          end
        if (q >= 0) push_request(q);
      end
      DQ_DRAIN: begin
        q = pick_queue(1'b0, '0, previous_request());
        if (q >= 0) push_request(q);
      end
      DQ_TRAFFIC:
        if ($urandom_range(99) < request_rate) begin
          q = pick_queue(1'b0, '0, previous_request());
          if (q >= 0) push_request(q);
        end
      DQ_RANDOM:
        if ($urandom_range(99) < request_rate) begin
          int choice = $urandom_range(99);
          if (choice < 8 && previous_request() >= 0 && allowed(previous_request()))
            q = previous_request();
          else if (choice < 14)
            q = $urandom_range(39);
          else if (choice < 14 + invalid_rate)
            q = $urandom_range(63, 40);
          else
            q = pick_queue(1'b0, '0, previous_request());
          if (q >= 0 && (q >= 40 || allowed(q) && clear_to_request(q))) push_request(q);
        end
      default: ;
    endcase
  endfunction

  // AXI4-Lite master: one transaction at a time, or a read and a write together

  typedef struct {
    bit write;
    bit read;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [11:0] raddr;
    bit check;
  } axi_request_t;

  axi_request_t axi_queue[$];
  axi_request_t axi_current;
  bit axi_busy = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit b_done = 1'b0;
  bit ar_done = 1'b0;
  bit r_done = 1'b0;
  bit write_applied = 1'b0;
  bit b_seen = 1'b0;
  bit r_seen = 1'b0;
  bit write_reset_row = 1'b0;
  bit read_reset_row = 1'b0;
  bit write_low_at_handshake = 1'b0;
  bit read_low_at_handshake = 1'b0;
  longint b_edge = 0;
  longint write_edge = 0;
  longint read_edge = 0;
  longint r_edge = 0;
  logic [31:0] write_old = '0;
  logic [31:0] read_expect = '0;
  logic [31:0] read_care = '0;
  logic [1:0] read_resp = '0;
  int axi_stall_percent = 0;
  logic [31:0] last_rdata = '0;
  bit last_aborted = 1'b0;
  logic [31:0] alternative[logic [11:0]];

  function automatic logic [31:0] register_value(logic [11:0] addr);
    logic [31:0] value;
    logic [31:0] care;
    logic [1:0] resp;
    model.read(addr, value, care, resp);
    return value;
  endfunction

  function automatic void drive_axi();
    if (!axi_busy && axi_queue.size() > 0 && axi_rst_n) begin
      axi_current = axi_queue.pop_front();
      axi_busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      b_done = 1'b0;
      ar_done = 1'b0;
      r_done = 1'b0;
      write_applied = 1'b0;
      b_seen = 1'b0;
      r_seen = 1'b0;
      write_reset_row = 1'b0;
      read_reset_row = 1'b0;
      last_aborted = 1'b0;
    end
    s_axi_awvalid = axi_busy && axi_current.write && !aw_done;
    s_axi_wvalid = axi_busy && axi_current.write && !w_done;
    s_axi_arvalid = axi_busy && axi_current.read && !ar_done;
    s_axi_bready = axi_busy && axi_current.write && $urandom_range(99) >= axi_stall_percent;
    s_axi_rready = axi_busy && axi_current.read && $urandom_range(99) >= axi_stall_percent;
    if (axi_busy) begin
      s_axi_awaddr = axi_current.addr;
      s_axi_wdata = axi_current.data;
      s_axi_wstrb = axi_current.strb;
      s_axi_araddr = axi_current.raddr;
    end
  endfunction

  function automatic void check_read(logic [31:0] rdata, logic [1:0] rresp);
    logic [31:0] value;
    logic [31:0] care;
    logic [1:0] resp;
    logic [11:0] addr = axi_current.raddr;
    bit match;
    model.read(addr, value, care, resp);
    if (read_reset_row) begin
      if (rresp != RESP_SLVERR || rdata !== '0)
        fail($sformatf("read of 0x%03h with rst_n asserted in cycle %0d after its handshake: rresp %0d rdata 0x%08h, expected SLVERR and 0",
                       addr, reset_cycle(read_edge, read_low_at_handshake), rresp, rdata));
      return;
    end
    if (rresp != resp) fail($sformatf("read of 0x%03h: rresp %0d, expected %0d", addr, rresp, resp));
    if (resp != RESP_OKAY && rdata !== '0) fail($sformatf("read of 0x%03h: SLVERR with rdata 0x%08h", addr, rdata));
    if (!axi_current.check || resp != RESP_OKAY) return;
    match = ((rdata ^ value) & care) == '0 || ((rdata ^ read_expect) & read_care) == '0;
    if (!match && alternative.exists(addr) && rdata == alternative[addr]) begin
      model.force_register(addr, rdata);
      match = 1'b1;
    end
    alternative.delete(addr);
    if (addr == REG_STATUS && model.free_open && !model.bist_busy) begin
      int low = CELLS - model.held();
      int high = CELLS - model.queued();
      if (rdata[10:0] < low || rdata[10:0] > high)
        fail($sformatf("STATUS.FREE_COUNT %0d outside %0d to %0d", rdata[10:0], low, high));
    end
    if (!match)
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h (bits 0x%08h)", addr, rdata, value, care));
  endfunction

  // Cycle n after handshake edge H in which rst_n fell: the cycle between
  // H + n - 1 and H + n, and 0 for rst_n already low at H
  function automatic int reset_cycle(longint handshake, bit low_at_handshake);
    if (low_at_handshake) return 0;
    if (rst_assert_edge > handshake) return int'(rst_assert_edge - handshake);
    return 1000;
  endfunction

  // Checks the axi_clk edge that raised bvalid or rvalid, seen at the edge
  // after it, and tells whether the core reset came before the access was
  // carried out, so that the response must be SLVERR
  function automatic bit response_due(longint handshake, bit low_at_handshake, string kind, logic [11:0] addr);
    int n = reset_cycle(handshake, low_at_handshake);
    longint due = n <= 1 ? handshake + 2 : n <= 3 ? handshake + 4 : handshake + 6;
    if (edge_count - 1 != due)
      fail($sformatf("%s of 0x%03h: response raised at edge H + %0d, expected H + %0d (rst_n asserted in cycle %0d)", kind,
                     addr, edge_count - 1 - handshake, due - handshake, n));
    return n <= 5;
  endfunction

  // Handshakes that the coming axi_clk edge completes
  function automatic void sample_axi();
    if (!axi_rst_n) begin
      if (axi_busy) begin
        if (axi_current.write && write_applied && !b_done) alternative[axi_current.addr] = write_old;
        last_aborted = 1'b1;
      end
      axi_busy = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end
    if (!axi_busy) begin
      if (s_axi_bvalid) fail("bvalid with no write outstanding");
      if (s_axi_rvalid) fail("rvalid with no read outstanding");
      return;
    end
    if (s_axi_bvalid && !(axi_current.write && aw_done && w_done)) fail("bvalid before the write was accepted");
    else if (s_axi_bvalid && !b_seen) begin
      b_seen = 1'b1;
      write_reset_row = response_due(write_edge, write_low_at_handshake, "write", axi_current.addr);
      if (write_reset_row && s_axi_bresp != RESP_SLVERR)
        fail($sformatf("write of 0x%03h with rst_n asserted in cycle %0d after its handshake: bresp %0d, expected SLVERR",
                       axi_current.addr, reset_cycle(write_edge, write_low_at_handshake), s_axi_bresp));
    end
    if (s_axi_rvalid && !(axi_current.read && ar_done)) fail("rvalid before the read was accepted");
    else if (s_axi_rvalid && !r_seen) begin
      r_seen = 1'b1;
      read_reset_row = response_due(read_edge, read_low_at_handshake, "read", axi_current.raddr);
    end
    if (s_axi_bvalid && s_axi_bready && axi_current.write && aw_done && w_done) begin
      b_done = 1'b1;
      b_edge = model.now + 1;
      if (!write_reset_row && s_axi_bresp != model.write_response(axi_current.addr))
        fail($sformatf("write of 0x%03h: bresp %0d, expected %0d", axi_current.addr, s_axi_bresp,
                       model.write_response(axi_current.addr)));
    end
    if (s_axi_rvalid && s_axi_rready && axi_current.read && ar_done) begin
      r_done = 1'b1;
      r_edge = model.now + 1;
      last_rdata = s_axi_rdata;
      check_read(s_axi_rdata, s_axi_rresp);
    end
    if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
    if (axi_current.write && aw_done && w_done && !write_applied) begin
      write_applied = 1'b1;
      write_edge = edge_count + 1;
      write_low_at_handshake = !rst_n;
      write_old = register_value(axi_current.addr);
      if (rst_n) model.write(axi_current.addr, axi_current.data, axi_current.strb);
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_done = 1'b1;
      read_edge = edge_count + 1;
      read_low_at_handshake = !rst_n;
      model.read(axi_current.raddr, read_expect, read_care, read_resp);
      if (axi_current.write && !(aw_done && w_done))
        fail("read accepted before the pending write");
    end
    if ((!axi_current.write || b_done) && (!axi_current.read || r_done)) begin
      if (axi_current.write && axi_current.read && r_edge < b_edge)
        fail("read answered before the pending write");
      axi_busy = 1'b0;
    end
  endfunction

  // Per-cycle engine, at the falling edge of clk. Every output is a register,
  // so the values seen here are those of the coming rising edge. They are
  // judged before any input or reset changes, and the transfers they allow
  // then step the model. Resets are applied here too, on request, so that
  // an asserted reset and the sampled readies never race. No delay is used
  // inside the cycle, because one made the gated clocks of the banks
  // mis-schedule in Verilator.

  bit rst_seen_low = 1'b1;
  longint rst_assert_edge = 0;
  longint rst_release_edge = -100;
  longint axi_release_edge = -100;
  bit axi_seen_low = 1'b1;
  int core_reset_axi_edges = 0;
  bit fall_before_axi_edge = 1'b0;
  bit ready_check_due = 1'b0;

  // Ingress wake. wake_edge is the latest edge that restarts the count of
  // eight idle edges (in_valid high, the core in reset or a memory test),
  // and the ready ring keeps in_ready and in_valid of the last 64 edges.
  longint wake_edge = 0;
  bit ready_ring[64];
  bit valid_ring[64];
  longint first_offer_edge = 0;
  longint accept_edges[$];
  longint ready_rise_edge = 0;
  bit valid_before_rise = 1'b0;
  bit bist_ready_due = 1'b0;
  longint bist_end_edge = 0;
  beat_t held_beat;
  int bist_state = 0;
  longint bist_start_edge = 0;
  longint bist_stop_edge = 0;
  longint bist_cycles = 0;
  longint last_request_edge = 0;
  int last_request_queue = 0;
  bit in_accepted = 1'b0;
  bit deq_accepted = 1'b0;

  function automatic void clear_held_beat();
    held_beat.data = '0;
    held_beat.queue = '0;
    held_beat.eop = 1'b0;
    held_beat.error = 1'b0;
  endfunction

  function automatic void check_beat(longint coming);
    beat_t beat;
    while (model.beats.size() > 0 && model.beats[0].due < coming) begin
      beat = model.beats.pop_front();
      fail($sformatf("beat of queue %0d due at edge %0d was not seen", beat.queue, beat.due));
    end
    if (model.beat_due(coming, beat)) begin
      if (out_valid !== 1'b1)
        fail($sformatf("no beat for the request of queue %0d accepted at edge %0d", beat.queue, beat.accepted));
      else if (out_queue !== beat.queue || out_eop !== beat.eop || out_error !== beat.error)
        fail($sformatf("beat queue %0d eop %0d error %0d, expected queue %0d eop %0d error %0d",
                       out_queue, out_eop, out_error, beat.queue, beat.eop, beat.error));
      else if (out_data !== beat.data)
        for (int bank = 0; bank < 4; bank++)
          if (out_data[128 * bank +: 128] !== beat.data[128 * bank +: 128])
            fail($sformatf("beat data of queue %0d, bank %0d: %h, expected %h", beat.queue, bank,
                           out_data[128 * bank +: 128], beat.data[128 * bank +: 128]));
      if (coming - beat.accepted > max_latency) max_latency = int'(coming - beat.accepted);
      held_beat.data = out_data;
      held_beat.queue = out_queue;
      held_beat.eop = out_eop;
      held_beat.error = out_error;
    end else begin
      if (out_valid !== 1'b0) fail($sformatf("unexpected beat of queue %0d", out_queue));
      if (out_data !== held_beat.data || out_queue !== held_beat.queue || out_eop !== held_beat.eop
          || out_error !== held_beat.error)
        fail($sformatf("egress fields changed without a beat: queue %0d eop %0d error %0d data %h", out_queue, out_eop,
                       out_error, out_data[127:0]));
    end
  endfunction

  function automatic void check_in_reset(longint coming);
    if (in_ready !== 1'b0 || deq_ready !== 1'b0 || out_valid !== 1'b0)
      fail("in_ready, deq_ready or out_valid high while rst_n is low");
    if (coming - rst_assert_edge >= 2)
      if (out_data !== '0 || out_queue !== '0 || out_eop !== 1'b0 || out_error !== 1'b0 || deq_nonempty !== '0)
        fail($sformatf("outputs not 0 while rst_n is low: out_data %h, out_queue %0d, out_eop %b, out_error %b, deq_nonempty %h",
                       out_data, out_queue, out_eop, out_error, deq_nonempty));
  endfunction

  function automatic void check_running(longint coming);
    logic [39:0] care = model.nonempty_care();
    bit release_window = coming < rst_release_edge + 8;
    bit bist_window = bist_state != 0;

    check_beat(coming);

    if (((deq_nonempty ^ model.nonempty_prev) & care) != '0)
      fail($sformatf("deq_nonempty %h, expected %h", deq_nonempty & care, model.nonempty_prev & care));

    if (model.stall_next && deq_ready !== 1'b0)
      fail("deq_ready high after requests for one queue at two consecutive edges");
    else if (!model.stall_next && !release_window && !bist_window && deq_ready !== 1'b1)
      fail($sformatf("deq_ready low, last request accepted at edge %0d for queue %0d", last_request_edge,
                     last_request_queue));

    if (in_ready === 1'b1 && model.held() >= CELLS && !model.free_open)
      fail("in_ready high with every cell held");
    if (ready_check_due && in_ready === 1'b1) begin
      ready_check_due = 1'b0;
      ready_rise_edge = coming;
    end else if (ready_check_due && coming >= rst_release_edge + 8) begin
      ready_check_due = 1'b0;
      if (!bist_window && model.held() < CELLS - 16)
        fail("in_ready still low 8 cycles after rst_n was released");
    end
    if (bist_ready_due && in_ready === 1'b1) begin
      bist_ready_due = 1'b0;
      ready_rise_edge = coming;
    end else if (bist_ready_due && coming >= bist_end_edge + 8) begin
      bist_ready_due = 1'b0;
      fail("in_ready still low 8 cycles after the memory test ended");
    end

    if (in_ready === 1'b1 && coming > wake_edge + 8)
      fail($sformatf("in_ready high after %0d edges without in_valid", coming - wake_edge - 1));
    ready_ring[coming % 64] = in_ready === 1'b1;
    if (in_ready !== 1'b1) in_ready_low_cycles++;
  endfunction

  function automatic void check_axi_outputs(longint coming);
    if (!axi_rst_n) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_rvalid !== 1'b0 || s_axi_rdata !== '0 || s_axi_rresp !== '0 || s_axi_bresp !== '0
          || irq !== 1'b0)
        fail("AXI outputs or irq not 0 while axi_rst_n is low");
      return;
    end
    // A handshake can complete at the first axi_clk edge after rst_n falls,
    // and at the second only when it fell in the clk cycle just before an
    // axi_clk edge
    if (!axi_clk && !rst_n && core_reset_axi_edges >= (fall_before_axi_edge ? 2 : 1)
        && (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0))
      fail($sformatf("awready or arready high at edge %0d, rst_n asserted before edge %0d", coming, rst_assert_edge));
    if (coming >= axi_release_edge + 8 && coming >= model.irq_changed + 14 && model.irq_known()
        && coming >= rst_release_edge + 14 && rst_n)
      if (irq !== model.irq_expected())
        fail($sformatf("irq %b, expected %b (IRQ_STATUS %h, IRQ_ENABLE %h)", irq, model.irq_expected(),
                       model.irq_status, model.irq_enable));
  endfunction

  function automatic void bist_window(longint coming);
    case (bist_state)
      1: begin
        if (deq_ready === 1'b0 && in_ready === 1'b0 && !model.stall_next) begin
          bist_state = 2;
          bist_stop_edge = coming;
        end else if (coming > bist_start_edge + 8)
          fail("traffic still accepted 8 cycles after the memory test was started");
      end
      2: begin
        if (deq_ready === 1'b1) begin
          bist_state = 0;
          bist_cycles = coming - bist_stop_edge;
          bist_end_edge = coming;
          bist_ready_due = 1'b1;
          valid_before_rise = 1'b0;
          model.bist_end();
          for (int q = 0; q < 40; q++) model.queue_settle[q] = coming + 3;
        end else if (in_ready === 1'b1)
          fail("in_ready high while the memory test runs");
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk) begin
    longint coming;
    ingress_t entry;
    request_t taken;
    bit real_request;
    bit was_busy;

    coming = edge_count + 1;
    model.now = coming - 1;

    check_axi_outputs(coming);
    if (!rst_n) check_in_reset(coming);
    else begin
      check_running(coming);
      bist_window(coming);
    end

    rst_n = !core_reset_request;
    axi_rst_n = !axi_reset_request;
    if (!axi_rst_n) axi_seen_low = 1'b1;
    else if (axi_seen_low) begin
      axi_seen_low = 1'b0;
      axi_release_edge = coming;
    end

    generate_ingress();
    generate_requests();
    // A timed cell is offered one edge early to an ingress that is not ready,
    // so that a sleeping ingress wakes in time to take it at its own edge
    if (in_pending.size() > 0 && (in_pending[0].not_before <= coming
        || in_pending[0].not_before == coming + 1 && in_ready !== 1'b1)) begin
      in_valid = 1'b1;
      in_queue = in_pending[0].queue;
      in_data = in_pending[0].data;
      in_eop = in_pending[0].eop;
    end else
      in_valid = 1'b0;
    if (in_valid && !valid_ring[(coming - 1) % 64]) first_offer_edge = coming;
    valid_ring[coming % 64] = in_valid;
    if (in_valid && (ready_check_due || bist_ready_due)) valid_before_rise = 1'b1;
    if (in_valid || !rst_n || bist_state != 0 || bist_ready_due) wake_edge = coming;
    if (deq_pending.size() > 0 && deq_pending[0].not_before <= coming) begin
      deq_valid = 1'b1;
      deq_queue = deq_pending[0].queue;
    end else
      deq_valid = 1'b0;

    in_accepted = 1'b0;
    deq_accepted = 1'b0;
    if (!rst_n) begin
      if (!rst_seen_low) begin
        rst_assert_edge = coming;
        fall_before_axi_edge = !axi_clk;
      end
      rst_seen_low = 1'b1;
      model.reset();
      model.idle_step();
      clear_held_beat();
      bist_state = 0;
      alternative.delete();
    end else begin
      if (rst_seen_low) begin
        rst_seen_low = 1'b0;
        rst_release_edge = coming;
        ready_check_due = 1'b1;
        valid_before_rise = 1'b0;
        // The release reaches the core two or three edges later, and the
        // count stays full until then
        wake_edge = coming + 2;
      end
      in_accepted = in_valid && in_ready === 1'b1;
      deq_accepted = deq_valid && deq_ready === 1'b1;
      real_request = deq_accepted && deq_queue < 40 && model.count(deq_queue) > 0;
      if (in_accepted) begin
        entry = in_pending.pop_front();
        accept_edges.push_back(coming);
        if (accept_edges.size() > 64) void'(accept_edges.pop_front());
        if (entry.exact && entry.not_before != coming)
          fail($sformatf("cell for queue %0d timed for edge %0d accepted at edge %0d", entry.queue, entry.not_before,
                         coming));
        if (entry.queue < 40) begin
          last_enq_edge[entry.queue] = coming;
          stat_enq++;
          if (stat_first_enq < 0) stat_first_enq = coming;
          stat_last_enq = coming;
        end
      end
      if (deq_accepted) begin
        taken = deq_pending.pop_front();
        if (taken.exact && taken.not_before != coming)
          fail($sformatf("request for queue %0d timed for edge %0d accepted at edge %0d", taken.queue,
                         taken.not_before, coming));
        last_request_edge = coming;
        last_request_queue = deq_queue;
        if (real_request) stat_deq++;
      end
      model.step(in_accepted, in_queue, in_data, in_eop, deq_accepted, deq_queue);
      if (model.error_text != "") begin
        fail(model.error_text);
        model.error_text = "";
      end
    end

    if (!axi_clk) begin
      core_reset_axi_edges = rst_n ? 0 : core_reset_axi_edges + 1;
      was_busy = model.bist_busy;
      drive_axi();
      sample_axi();
      if (!was_busy && model.bist_busy) begin
        bist_state = 1;
        bist_start_edge = coming;
        for (int q = 0; q < 40; q++) model.queue_settle[q] = 64'h7FFF_FFFF_FFFF;
      end
    end
  end

  // Test helpers

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axi();
    longint start = edge_count;
    while (axi_busy || axi_queue.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > 2000) begin
        fail("AXI transaction did not complete");
        $finish;
      end
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_request_t request;
    request.write = 1'b1;
    request.read = 1'b0;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.raddr = addr;
    request.check = 1'b1;
    axi_queue.push_back(request);
    wait_axi();
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input bit check = 1'b1);
    axi_request_t request;
    request.write = 1'b0;
    request.read = 1'b1;
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.raddr = addr;
    request.check = check;
    axi_queue.push_back(request);
    wait_axi();
    data = last_rdata;
  endtask

  task automatic check_register(logic [11:0] addr);
    logic [31:0] data;
    axi_read(addr, data);
  endtask

  task automatic check_registers();
    logic [11:0] list[] = '{REG_ID, REG_CTRL, REG_STATUS, REG_QSEL, REG_QCOUNT, REG_IRQ_STATUS,
                            REG_IRQ_ENABLE, REG_BIST_CTRL, REG_BIST_RESULT, REG_INJ_DATA, REG_INJ_NP,
                            REG_INJ_QT};
    foreach (list[i]) check_register(list[i]);
    for (int i = 0; i < COUNTERS; i++) check_register(REG_COUNTER + 12'(4 * i));
  endtask

  task automatic check_queue_count(int q);
    axi_write(REG_QSEL, q);
    check_register(REG_QCOUNT);
  endtask

  task automatic read_counter(int index, output int value);
    logic [31:0] data;
    axi_read(REG_COUNTER + 12'(4 * index), data, 1'b0);
    value = data[15:0];
  endtask

  task automatic send(int q, bit eop, longint not_before = 0, bit exact = 1'b0);
    ingress_t entry;
    entry.queue = q;
    entry.data = random_data();
    entry.eop = eop;
    entry.not_before = not_before;
    entry.exact = exact;
    in_pending.push_back(entry);
  endtask

  // A cell or request that the test needs accepted at exactly this edge
  task automatic send_at(int q, bit eop, longint accept_edge);
    send(q, eop, accept_edge, 1'b1);
  endtask

  task automatic send_frame(int q, int length);
    for (int i = 0; i < length; i++) send(q, i == length - 1);
  endtask

  task automatic request(int q, longint not_before = 0, bit exact = 1'b0);
    request_t entry;
    entry.queue = q;
    entry.not_before = not_before;
    entry.exact = exact;
    deq_pending.push_back(entry);
  endtask

  task automatic request_at(int q, longint accept_edge);
    request(q, accept_edge, 1'b1);
  endtask

  task automatic wait_sent();
    longint start = edge_count;
    while (in_pending.size() > 0 || deq_pending.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > 20000) begin
        fail($sformatf("transfers not accepted: %0d cells, %0d requests waiting", in_pending.size(),
                       deq_pending.size()));
        $finish;
      end
    end
  endtask

  task automatic wait_quiet();
    wait_sent();
    while (model.beats.size() > 0) @(posedge clk);
    cycles(24);
  endtask

  // A cell still offered may wait for a cell to leave a full buffer
  task automatic stop_traffic();
    longint start = edge_count;
    ingress_mode = IN_NONE;
    request_mode = DQ_DRAIN;
    while (in_pending.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > 20000) begin
        fail("ingress did not resume");
        $finish;
      end
    end
    request_mode = DQ_NONE;
    foreach (frame_left[q]) frame_left[q] = 0;
    wait_quiet();
  endtask

  // Every cell still queued is requested and checked
  task automatic drain();
    longint start = edge_count;
    stop_traffic();
    request_mode = DQ_DRAIN;
    while (model.queued() > 0) begin
      @(posedge clk);
      if (edge_count - start > 20000) begin
        fail("queues did not drain");
        $finish;
      end
    end
    request_mode = DQ_NONE;
    foreach (frame_left[q]) frame_left[q] = 0;
    wait_quiet();
  endtask

  task automatic start_statistics();
    stat_enq = 0;
    stat_deq = 0;
    stat_start = edge_count;
    stat_first_enq = -1;
    stat_last_enq = -1;
    in_ready_low_cycles = 0;
  endtask

  function automatic real rate_mps(longint accesses, longint edges);
    if (edges <= 0) return 0.0;
    return real'(accesses) * 1000.0 / (real'(edges) * period_ns);
  endfunction

  // Resets change at the falling edge after a request, so a reset of
  // length cycles is requested and withdrawn at rising edges length apart.
  // Both start asserted, at their minimum lengths.
  task automatic power_on();
    cycles(8);
    axi_reset_request = 1'b0;
    cycles(8);
    core_reset_request = 1'b0;
    cycles(12);
  endtask

  task automatic core_reset(int length);
    core_reset_request = 1'b1;
    cycles(length);
    core_reset_request = 1'b0;
    cycles(1);
  endtask

  task automatic axi_reset(int length);
    axi_reset_request = 1'b1;
    cycles(2 * length);
    axi_reset_request = 1'b0;
    cycles(1);
  endtask

  task automatic poll_counter(int index, int target, int max_passes, string what);
    int value;
    int passes;
    int first_pass;
    longint start = edge_count;
    read_counter(CNT_AUDIT_PASS, first_pass);
    forever begin
      read_counter(index, value);
      if (value >= target) break;
      read_counter(CNT_AUDIT_PASS, passes);
      if (passes - first_pass > max_passes || edge_count - start > 150000) begin
        fail($sformatf("%s: counter %0d at %0d after %0d audit passes, expected %0d", what, index, value,
                       passes - first_pass, target));
        return;
      end
      cycles(200);
    end
  endtask

  task automatic phase(string name);
    $display("%0d: %s", edge_count, name);
  endtask

  // Tests

  task automatic test_workload();
    longint edges;
    real rate;
    real offered;
    if (test_name == "idle") load_percent = 0;
    for (int p = 0; p < 10; p++) port_phase[p] = $urandom_range(13599);
    ingress_mode = IN_WORKLOAD;
    request_mode = DQ_FLAGS;
    cycles(1000);
    start_statistics();
    $display("FIGURE load_start_ns %0.0f", $realtime);
    cycles(12000);
    $display("FIGURE load_end_ns %0.0f", $realtime);
    edges = edge_count - stat_start;
    rate = rate_mps(stat_enq + stat_deq, edges);
    offered = 2.0 * 2.0 * (8.0 / 68.0 + 2.0 / 27.2) * real'(load_percent) / period_ns * 10.0;
    $display("FIGURE access_mps %0.2f", rate);
    $display("offered %0.2f accesses/us, %0d enqueues and %0d dequeues in %0d cycles", offered, stat_enq,
             stat_deq, edges);
    ingress_mode = IN_NONE;
    for (int p = 0; p < 10; p++)
      while (port_fifo[p].size() > 0) in_pending.push_back(port_fifo[p].pop_front());
    wait_sent();
    drain();
    check_registers();
  endtask

  task automatic test_saturate();
    longint edges;
    real burst;
    real capacity;

    phase("ingress alone into an empty buffer");
    start_statistics();
    ingress_mode = IN_EVERY;
    while (stat_enq < 900) @(posedge clk);
    ingress_mode = IN_NONE;
    burst = rate_mps(stat_enq - 100, stat_last_enq - stat_first_enq + 1 - 100);
    wait_sent();
    $display("FIGURE burst_mps %0.2f", burst);
    if (burst < 99.0) fail($sformatf("ingress burst into an empty buffer at %0.2f cells/us", burst));
    drain();

    phase("saturating mixed load, measured after the queues settle");
    ingress_mode = IN_EVERY;
    request_mode = DQ_EVERY;
    cycles(1000);
    start_statistics();
    cycles(4000);
    edges = edge_count - stat_start;
    capacity = rate_mps(stat_enq + stat_deq, edges);
    $display("FIGURE capacity_mps %0.2f", capacity);
    $display("%0d enqueues and %0d dequeues in %0d cycles, in_ready low in %0d", stat_enq, stat_deq, edges,
             in_ready_low_cycles);
    ingress_mode = IN_NONE;
    drain();
    check_registers();

    // Once every cell has been held, the counter of never-used cells is
    // spent and every new cell comes from the free lists
    phase("every cell held once, then the buffer emptied");
    fill_buffer(20, 39, CELLS);
    check_register(REG_STATUS);
    drain();
    check_register(REG_STATUS);

    phase("ready_empty_requests: cells at every edge, requests for an empty and an invalid queue at every edge");
    ready_empty_requests(3, 100);

    phase("ready_empty_requests: the same with requests at a quarter of the edges");
    ready_empty_requests(4, 25);

    phase("ready_chase: cells at every edge, requests at every edge for two long queues");
    ready_chase(5, 3, 4, 300);
    drain();
    check_registers();
  endtask

  // Requests for an empty or invalid queue give no beat, so they must
  // never hold off the ingress. Two cells short of the window are allowed
  // for the wake of the sleeping ingress.
  task automatic ready_empty_requests(int q, int share);
    localparam int WINDOW = 400;
    longint base = edge_count + 4;
    int accepted = 0;
    int requests = 0;
    longint low_edge = -1;

    for (int i = 0; i < WINDOW; i++) begin
      send(q, i % 3 != 1, i == 0 ? base : 0);
      if (share >= 100 || $urandom_range(99) < share) begin
        request(requests % 2 == 0 ? 10 : $urandom_range(63, 40), base + i);
        requests++;
      end
    end

    wait_edge(base - 1);
    for (int i = 0; i < WINDOW; i++) begin
      @(posedge clk);
      if (in_accepted) accepted++;
      else if (accepted > 0 && low_edge < 0) low_edge = edge_count;
    end
    $display("%0d of %0d cells for queue %0d accepted, with %0d requests for queue 10 and invalid codes", accepted,
             WINDOW, q, requests);
    if (accepted < WINDOW - 2 || low_edge >= 0)
      fail($sformatf("ready_empty_requests: %0d of %0d cells accepted with requests for empty and invalid queues at %0d%% of edges%s",
                     accepted, WINDOW, share,
                     low_edge >= 0 ? $sformatf(" (in_ready fell at edge %0d)", low_edge) : ""));
    wait_sent();
    wait_quiet();
  endtask

  // A cell offered at every edge while requests alternate between two long
  // queues, so every dequeue follows a link. A read at every edge leaves the
  // write buffers no cycle to drain, so in_ready may stay low. The longest
  // low run is reported and not judged.
  task automatic ready_chase(int q, int first, int second, int window);
    longint base;
    int run = 0;
    int longest = 0;
    int low = 0;
    int accepted = 0;
    int free_cells;

    for (int i = model.count(first); i < window; i++) send(first, 1'b1);
    for (int i = model.count(second); i < window; i++) send(second, 1'b1);
    wait_quiet();

    base = edge_count + 4;
    free_cells = CELLS - model.held();
    feed_queue = q;
    for (int i = 0; i < window; i++) request(i % 2 == 0 ? first : second, base + i);
    wait_edge(base - 1);
    ingress_mode = IN_QUEUE;
    for (int i = 0; i < window; i++) begin
      @(posedge clk);
      if (ready_ring[edge_count % 64]) run = 0;
      else begin
        run++;
        low++;
      end
      if (run > longest) longest = run;
      if (in_accepted) accepted++;
    end
    ingress_mode = IN_NONE;
    $display("ready_chase: longest in_ready low run %0d cycles, low in %0d of %0d cycles, %0d cells accepted, %0d cells free at the start",
             longest, low, window, accepted, free_cells);
    wait_sent();
    wait_quiet();
  endtask

  task automatic wait_edge(longint target);
    while (edge_count < target) @(posedge clk);
  endtask

  // Checks the edge that took the last cell and in_ready around it
  task automatic expect_accept(string what, longint offered, int wait_edges);
    longint taken = accept_edges[$];
    if (taken != offered + wait_edges)
      fail($sformatf("%s: cell offered at edge %0d accepted at edge %0d, expected %0d", what, offered, taken,
                     offered + wait_edges));
    if (wait_edges > 0 && (ready_ring[offered % 64] || !ready_ring[(offered + 1) % 64]))
      fail($sformatf("%s: in_ready %0d at the first edge of the cell and %0d at the next, expected 0 and 1", what,
                     ready_ring[offered % 64], ready_ring[(offered + 1) % 64]));
  endtask

  task automatic ingress_sleep();
    longint last;

    wait_quiet();
    @(posedge clk);
    if (ready_ring[edge_count % 64]) fail("ingress_sleep: in_ready high on an idle buffer");
    send(30, 1'b0);
    wait_sent();
    expect_accept("first cell after the sleep", first_offer_edge, 1);

    // A run after the wake is taken at every edge
    last = accept_edges[$];
    for (int i = 0; i < 15; i++) send(30, i == 14);
    wait_sent();
    for (int i = 1; i <= 15; i++) begin
      longint taken = accept_edges[accept_edges.size() - 16 + i];
      if (taken != last + i)
        fail($sformatf("ingress_sleep: cell %0d of the run accepted at edge %0d, expected %0d", i, taken, last + i));
    end

    // Seven idle edges, then eight
    last = accept_edges[$];
    wait_edge(last + 7);
    send(31, 1'b1);
    wait_sent();
    expect_accept("cell after seven idle edges", last + 8, 0);
    last = accept_edges[$];
    wait_edge(last + 8);
    send(31, 1'b1);
    wait_sent();
    expect_accept("cell after eight idle edges", last + 9, 1);

    // Requests long after the last enqueue, with the bank trunk stopped
    cycles(300);
    request(30);
    cycles(300);
    request(31);
    request(30);
    wait_quiet();
  endtask

  task automatic test_latency();
    phase("a cell in memory, one still in the write buffer, one just accepted");
    for (int q = 0; q < 40; q++) begin
      send(q, 1'b1);
      wait_sent();
      cycles(q % 3 == 0 ? 30 : 2 + q % 4);
      request(q);
      wait_quiet();
    end
    for (int offset = 1; offset <= 3; offset++) begin
      send_at(5 + offset, 1'b1, edge_count + 2);
      request_at(5 + offset, edge_count + 2 + offset);
      wait_quiet();
    end

    phase("ingress_sleep: in_ready after seven and eight idle edges, the wake, a run of cells, requests after 300 idle cycles");
    ingress_sleep();

    phase("back-to-back requests for different queues");
    for (int q = 0; q < 16; q++) send(q, 1'b1);
    wait_sent();
    cycles(40);
    for (int q = 0; q < 16; q++) request(q);
    wait_quiet();

    $display("FIGURE deq_latency_cycles %0d", max_latency);
    if (max_latency > 9) fail($sformatf("dequeue latency %0d cycles", max_latency));
    if (max_latency != LATENCY) fail($sformatf("uncontended latency %0d cycles", max_latency));
    check_registers();
  endtask

  task automatic fill_buffer(int first, int last, int cells);
    for (int i = 0; i < cells; i++) send(first + i % (last - first + 1), 1'b1);
    wait_sent();
  endtask

  task automatic test_collide();
    bit covered[7];
    int q;
    logic [31:0] data;

    phase("cells of one frame to one queue at consecutive edges");
    send_frame(5, 8);
    wait_sent();
    send_frame(5, 6);
    request(5, edge_count + 4);
    request(5, edge_count + 6);
    wait_quiet();
    check_queue_count(5);
    drain();

    phase("np_bypass: a one-cell queue dequeued while a cell for it is in flight, 3 edges before to 3 after");
    for (int offset = -3; offset <= 3; offset++) begin
      for (int attempt = 0; attempt < 3 && !covered[offset + 3]; attempt++) begin
        longint base;
        q = 10 + offset + 3 + 7 * attempt;
        send(q, offset[0]);
        wait_quiet();
        base = edge_count + 4;
        send_at(q, !offset[0], base);
        request_at(q, base + offset);
        wait_sent();
        if (model.fifo[q].size() == 1 && last_enq_edge[q] - base == 0) covered[offset + 3] = 1'b1;
        request(q, edge_count + 2);
        wait_quiet();
        check_queue_count(q);
      end
      if (!covered[offset + 3]) fail($sformatf("dequeue at offset %0d from an enqueue was not reached", offset));
    end

    phase("second request of the same queue right behind an enqueue to it");
    for (int offset = 0; offset <= 3; offset++) begin
      q = 30 + offset;
      send(q, 1'b0);
      wait_quiet();
      send_at(q, 1'b1, edge_count + 3);
      request_at(q, edge_count + 3 + offset);
      request(q);
      wait_quiet();
    end

    phase("return_port_a: a cell freed into a full prefetch queue while a link is written, every relative cycle");
    send_frame(1, 12);
    send(2, 1'b1);
    wait_quiet();
    for (int offset = -3; offset <= 5; offset++) begin
      longint base;
      cycles(30);
      base = edge_count + 4;
      request_at(1, base);
      send_at(2, 1'b1, base + 3 + offset);
      send(2, 1'b1);
      wait_quiet();
    end
    drain();
    check_register(REG_STATUS);

    phase("enqueue and dequeue of one queue at one edge, empty and nonempty");
    send_at(12, 1'b1, edge_count + 3);
    request_at(12, edge_count + 3);
    wait_quiet();
    send_at(12, 1'b0, edge_count + 3);
    request_at(12, edge_count + 3);
    wait_quiet();
    check_queue_count(12);
    drain();

    // The new cell becomes the head of the emptied queue and no link is
    // written, so an armed INJ_NP stays armed. Cells for empty queues keep
    // the prefetch queue short, so the freed cell goes there and not onto a
    // free list, whose append would take the injection.
    phase("enqueue and dequeue of a one-cell queue at one edge with INJ_NP armed");
    send(12, 1'b1);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0003);
    begin
      longint base = edge_count + 4;
      send_at(12, 1'b1, base);
      request_at(12, base);
      for (int i = 0; i < 8; i++) send(13 + i, 1'b1);
    end
    wait_quiet();
    check_register(REG_INJ_NP);
    axi_write(REG_INJ_NP, 32'h0);
    drain();

    phase("requests for one queue at consecutive edges: valid, empty and invalid codes");
    send_frame(20, 7);
    send_frame(21, 2);
    wait_quiet();
    for (int i = 0; i < 6; i++) request(20);
    request(21);
    request(20);
    request(21);
    request(3);
    request(3);
    request(3);
    request(50);
    request(50);
    request(50);
    wait_quiet();
    drain();

    phase("a dequeue of cells still in the write buffers under a read burst");
    fill_buffer(0, 19, 200);
    cycles(200);
    request_mode = DQ_EVERY;
    queue_mask = 40'h00_000F_FFFF;
    cycles(20);
    for (int i = 0; i < 4; i++) send(35, i == 3);
    wait_sent();
    request(35);
    cycles(3);
    request(35);
    cycles(30);
    request_mode = DQ_NONE;
    queue_mask = '1;
    wait_quiet();
    drain();

    phase("a full write buffer forwarding its oldest entry, then idle and reads of what was buffered");
    fill_buffer(0, 19, 240);
    cycles(300);
    queue_mask = 40'h00_000F_FFFF;
    request_mode = DQ_EVERY;
    for (int i = 0; i < 30; i++) send(39, i % 5 == 4);
    for (int i = 0; i < 30; i++) send(38, i % 5 == 4);
    begin
      int low = 0;
      while (low < 6) begin
        @(posedge clk);
        low = in_ready === 1'b0 ? low + 1 : 0;
      end
    end
    request_mode = DQ_NONE;
    wait_sent();
    request(39);
    for (int i = 0; i < 12; i++) request(i);
    request(39);
    wait_sent();
    request_mode = DQ_EVERY;
    cycles(60);
    request_mode = DQ_NONE;
    queue_mask = '1;
    wait_quiet();
    cycles(100);
    for (int i = 0; i < 8; i++) begin
      request(38);
      request(39);
    end
    wait_quiet();
    drain();

    phase("a queue emptied, its last cell taken by another queue, then refilled");
    fill_buffer(20, 39, 1023);
    send(3, 1'b1);
    wait_sent();
    cycles(40);
    axi_read(REG_STATUS, data);
    request(3);
    send(4, 1'b1);
    wait_sent();
    request(20);
    send(3, 1'b1);
    request(21);
    send(4, 1'b1);
    wait_sent();
    cycles(20);
    check_queue_count(3);
    check_queue_count(4);
    request(4);
    request(3);
    request(4);
    wait_quiet();
    drain();
    check_registers();
  endtask

  task automatic wait_passes(int count);
    int first;
    int value;
    longint start = edge_count;
    read_counter(CNT_AUDIT_PASS, first);
    value = first;
    while (value < first + count) begin
      if (edge_count - start > 20000 * count) begin
        fail($sformatf("%0d of %0d audit passes in %0d cycles", value - first, count, edge_count - start));
        return;
      end
      cycles(400);
      read_counter(CNT_AUDIT_PASS, value);
    end
  endtask

  // Waits for the end of an audit pass, as closely as counter reads allow
  task automatic pass_edge();
    int first;
    int value;
    longint start = edge_count;
    read_counter(CNT_AUDIT_PASS, first);
    value = first;
    while (value == first) begin
      if (edge_count - start > 20000) begin
        fail("no audit pass ends within 20,000 cycles");
        return;
      end
      read_counter(CNT_AUDIT_PASS, value);
    end
  endtask

  task automatic inject_data(int bank_mask, int pos_a, int pos_b, bit en_a, bit en_b);
    axi_write(REG_INJ_DATA, {1'b1, 7'd0, 4'(bank_mask), 2'd0, en_b, en_a, 8'(pos_b), 8'(pos_a)});
  endtask

  task automatic audit_enable(bit enable);
    axi_write(REG_CTRL, {31'd0, enable});
    cycles(50);
  endtask

  // After a core reset the walk reaches queue 20 at the same edge of every
  // pass. Queue 20 gets h, a, b, c, d in the first pass with the links a to
  // b and c to d damaged, and in the second the head and a are dequeued at
  // offsets that move the chase of a across the walk's read of the same
  // link, so either may cut first. In an open frame d does not end it, and
  // the frame's last cell follows the cut. The egress is the same whoever
  // cuts, and the counters are taken as read.
  // Offset from the core reset at which the chase of a meets the walk's read
  localparam int RACE_EDGE = 738;

  task automatic walk_chase_race(bit open_frame, int offset);
    int parity;
    int cuts;
    longint base;
    core_reset(16);
    base = edge_count;
    cycles(240);
    send(20, 1'b0);
    send(20, 1'b0);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0000 | 32'(offset % 11));
    send(20, 1'b0);
    wait_quiet();
    send(20, 1'b0);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0001);
    send(20, !open_frame);
    wait_quiet();
    model.race_open();
    if (edge_count > base + offset) fail("walk_chase_race: setup ran past the dequeues");
    request_at(20, base + offset);
    request_at(20, base + offset + 2);
    wait_quiet();
    cycles(40);
    read_counter(CNT_NP_PARITY, parity);
    read_counter(CNT_AUDIT_CUT, cuts);
    model.race_settled(parity, cuts);
    if (open_frame) begin
      send(20, 1'b0);
      send(20, 1'b1);
    end
    send_frame(20, 2);
    wait_quiet();
    check_queue_count(20);
    drain();
    poll_counter(CNT_AUDIT_RECLAIM, model.counter[CNT_AUDIT_RECLAIM] + model.leaked, 4, "cells behind the cut");
    model.audit_reclaimed();
    check_registers();
  endtask

  // Two writes of INJ_DATA with no cell between them. The first of each
  // pair is armed, the second is the one the next cell must take.
  task automatic inject_rewrite();
    logic [31:0] first_write[4] = '{32'h80F3_0C0A, 32'h8041_0007, 32'h8083_0E0C, 32'h80F3_0C0A};
    logic [31:0] second_write[4] = '{32'h8021_0014, 32'h8013_201E, 32'h8052_2900, 32'h00F3_0C0A};
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] injection;

    axi_write(REG_COUNTER + 12'(4 * CNT_ECC_CORR), 32'h0);
    axi_write(REG_COUNTER + 12'(4 * CNT_ECC_UNCORR), 32'h0);
    for (int trial = 0; trial < 4; trial++) begin
      int q = 5 + trial;
      axi_write(REG_INJ_DATA, first_write[trial]);
      axi_write(REG_INJ_DATA, second_write[trial]);
      check_register(REG_INJ_DATA);
      send(q, 1'b1);
      wait_sent();
      request(q);
      wait_quiet();

      axi_read(REG_COUNTER + 12'(4 * CNT_ECC_CORR), corrected, 1'b0);
      axi_read(REG_COUNTER + 12'(4 * CNT_ECC_UNCORR), uncorrectable, 1'b0);
      axi_read(REG_INJ_DATA, injection, 1'b0);
      if (corrected != model.counter[CNT_ECC_CORR] || uncorrectable != model.counter[CNT_ECC_UNCORR]
          || injection != model.inj_data)
        fail($sformatf("inject_rewrite: INJ_DATA 0x%08h then 0x%08h, cell for queue %0d: CNT_ECC_CORR %0d, CNT_ECC_UNCORR %0d, INJ_DATA 0x%08h, expected %0d, %0d, 0x%08h",
                       first_write[trial], second_write[trial], q, corrected, uncorrectable, injection,
                       model.counter[CNT_ECC_CORR], model.counter[CNT_ECC_UNCORR], model.inj_data));

      // Counters cleared, so a miss is reported once
      axi_write(REG_COUNTER + 12'(4 * CNT_ECC_CORR), 32'h0);
      axi_write(REG_COUNTER + 12'(4 * CNT_ECC_UNCORR), 32'h0);
    end
    check_registers();
  endtask

  task automatic test_errors();
    int value;
    int passes;
    int q;

    axi_write(REG_IRQ_ENABLE, 32'h0000_00FF);

    phase("data errors per bank: one bit, an adjacent pair, two bits of one codeword");
    for (int bank = 0; bank < 4; bank++) begin
      int position = $urandom_range(71);
      inject_data(1 << bank, 2 * position + bank % 2, 0, 1'b1, 1'b0);
      send(bank, 1'b1);
      wait_sent();
      inject_data(1 << bank, 2 * position, 2 * position + 1, 1'b1, 1'b1);
      send(bank, 1'b1);
      wait_sent();
      inject_data(1 << bank, 2 * (position % 64), 2 * ((position + 9) % 64), 1'b1, 1'b1);
      send(bank + 4, 1'b0);
      wait_sent();
      inject_data(1 << bank, 2 * (position % 64) + 1, 2 * (64 + bank) + 1, 1'b1, 1'b1);
      send(bank + 4, 1'b1);
      wait_sent();
      cycles(30);
      request(bank);
      request(bank + 4);
      request(bank);
      request(bank + 4);
      wait_quiet();
      check_register(REG_INJ_DATA);
    end
    inject_data(4'hF, 20, 0, 1'b1, 1'b0);
    send(9, 1'b1);
    wait_sent();
    request(9, edge_count + 3);
    wait_quiet();
    check_registers();

    phase("inject_rewrite: INJ_DATA written again while armed, the second value applies, and ARM written 0 disarms");
    inject_rewrite();

    phase("every stored bit of every bank: bit i of both codewords, each corrected");
    for (int i = 0; i < 72; i++) begin
      inject_data(4'hF, 2 * i, 2 * i + 1, 1'b1, 1'b1);
      send(i % 40, 1'b1);
      wait_sent();
    end
    drain();
    check_registers();

    phase("audit_held: an idle buffer, prefetch queue full, through two passes");
    wait_passes(2);
    check_registers();

    phase("cut_chase_frame: link error on the first link of a frame whose last cell is still arriving, in every queue");
    audit_enable(1'b0);
    for (q = 0; q < 40; q++) begin
      send(q, 1'b0);
      wait_quiet();
      axi_write(REG_INJ_NP, 32'h8000_0000);
      send(q, 1'b0);
      wait_quiet();
      check_register(REG_INJ_NP);
      request(q);
      wait_quiet();
      check_queue_count(q);
      send(q, 1'b1);
      send_frame(q, 2);
      wait_quiet();
      check_queue_count(q);
    end

    // The damaged link stays in the port B register while nothing reads
    // there, and the walk of the refilled queue must still end
    audit_enable(1'b1);
    wait_passes(2);
    audit_enable(1'b0);
    drain();

    phase("link error at a frame boundary: nothing dropped");
    q = 26;
    send_frame(q, 2);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0003);
    send_frame(q, 3);
    wait_quiet();
    request(q);
    request(q, edge_count + 4);
    wait_quiet();
    send_frame(q, 2);
    wait_quiet();
    check_registers();

    // The arm and its pulse to the banks come while the bank trunk is stopped
    phase("inject_asleep: INJ_DATA and INJ_NP armed on an idle buffer with the ingress asleep");
    drain();
    for (int trial = 0; trial < 3; trial++) begin
      q = 27 + trial;
      cycles(40);
      if (ready_ring[edge_count % 64]) fail("inject_asleep: in_ready high on an idle buffer");
      case (trial)
        0: inject_data(4'hF, 2 * 9, 2 * 30, 1'b1, 1'b1);
        1: inject_data(4'h4, 2 * 50 + 1, 0, 1'b1, 1'b0);
        default: begin
          send(q, 1'b0);
          wait_quiet();
          cycles(40);
          axi_write(REG_INJ_NP, 32'h8000_0002);
        end
      endcase
      cycles(40);
      if (ready_ring[edge_count % 64]) fail("inject_asleep: in_ready high after the arm");
      send(q, 1'b1);
      wait_sent();
      expect_accept("inject_asleep", first_offer_edge, 1);
      cycles(40);
      check_register(REG_INJ_DATA);
      check_register(REG_INJ_NP);
      request(q);
      if (trial == 2) request(q, edge_count + 40);
      wait_quiet();
      check_queue_count(q);
      send_frame(q, 2);
      wait_quiet();
      check_registers();
    end

    phase("cut_pipeline: a cell of the cut frame, or the first of a new frame, accepted around the cut");
    for (int offset = 0; offset <= 4; offset++)
      for (int fresh = 0; fresh < 2; fresh++) begin
        longint base;
        q = 30 + offset;
        send(q, 1'b0);
        wait_quiet();
        axi_write(REG_INJ_NP, 32'h8000_0000 | 32'(offset));
        send(q, fresh[0]);
        wait_quiet();
        base = edge_count + 4;
        request_at(q, base);
        send_at(q, 1'b0, base + offset);
        wait_sent();
        send(q, 1'b1);
        send_frame(q, 2);
        wait_quiet();
        check_queue_count(q);
        drain();
      end
    check_registers();

    phase("the auditor reclaims the leaked cells");
    audit_enable(1'b1);
    poll_counter(CNT_AUDIT_RECLAIM, model.counter[CNT_AUDIT_RECLAIM] + model.leaked, 4, "leaked cells");
    model.audit_reclaimed();
    drain();
    check_registers();

    phase("cut_walk_frame: a damaged link found by the walk, the cut cell ends its frame with an error, later frames whole");
    q = 17;
    send(q, 1'b0);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0001);
    send(q, 1'b1);
    send(q, 1'b0);
    wait_quiet();
    poll_counter(CNT_AUDIT_CUT, model.counter[CNT_AUDIT_CUT] + 1, 3, "audit cut");
    model.audit_cut(q);
    poll_counter(CNT_AUDIT_RECLAIM, model.counter[CNT_AUDIT_RECLAIM] + model.leaked, 4, "cells behind the cut");
    model.audit_reclaimed();
    check_queue_count(q);
    send(q, 1'b1);
    send_frame(q, 3);
    wait_quiet();
    drain();
    check_registers();

    phase("cut_chase_walk: the chase and the walk meet one damaged link, a second damaged link behind it");
    for (int offset = RACE_EDGE - 12; offset <= RACE_EDGE + 10; offset += 2) walk_chase_race(1'b0, offset);

    phase("cut_twice: the same, inside a frame still arriving, whose rest is dropped through its in_eop");
    for (int offset = RACE_EDGE - 12; offset <= RACE_EDGE + 10; offset += 2) walk_chase_race(1'b1, offset);

    phase("the walk finds a damaged link in every queue, one to three cells kept, the last inside its frame");
    audit_enable(1'b0);
    for (q = 0; q < 40; q++) begin
      for (int i = 0; i <= q % 3; i++) send(q, 1'b0);
      wait_quiet();
      axi_write(REG_INJ_NP, 32'h8000_0000 | 32'(q % 13));
      send(q, 1'b1);
      wait_sent();
    end
    wait_quiet();
    audit_enable(1'b1);
    poll_counter(CNT_AUDIT_CUT, model.counter[CNT_AUDIT_CUT] + 40, 3, "audit cuts");
    for (q = 0; q < 40; q++) model.audit_cut(q);
    poll_counter(CNT_AUDIT_RECLAIM, model.counter[CNT_AUDIT_RECLAIM] + model.leaked, 4, "cells behind the cuts");
    model.audit_reclaimed();
    drain();
    check_registers();

    phase("a damaged queue-table record: counted and rewritten, traffic unaffected");
    axi_write(REG_INJ_QT, 32'h8000_0004);
    send(22, 1'b1);
    wait_quiet();
    poll_counter(CNT_QT_PARITY, model.counter[CNT_QT_PARITY] + model.qt_pending, 3, "queue-table parity");
    model.qt_parity_seen();
    send_frame(22, 2);
    wait_quiet();
    check_queue_count(22);
    drain();
    check_registers();

    phase("a damaged free-list link: after three idle passes every cell is free again");
    audit_enable(1'b0);
    send_frame(5, 6);
    wait_quiet();
    // The prefetch queue is full, so every freed cell is appended to a
    // free list, and the fourth append takes the injection
    for (int i = 0; i < 3; i++) request(5);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0002);
    request(5);
    wait_quiet();
    model.list_link_damaged();
    check_register(REG_INJ_NP);
    audit_enable(1'b1);
    wait_passes(4);
    begin
      int cuts;
      int reclaims;
      read_counter(CNT_AUDIT_CUT, cuts);
      read_counter(CNT_AUDIT_RECLAIM, reclaims);
      if (cuts == model.counter[CNT_AUDIT_CUT] || reclaims == model.counter[CNT_AUDIT_RECLAIM])
        fail($sformatf("damaged free list: audit cuts %0d and reclaims %0d, both were %0d and %0d", cuts, reclaims,
                       model.counter[CNT_AUDIT_CUT], model.counter[CNT_AUDIT_RECLAIM]));
      model.list_link_settled(cuts, reclaims);
    end
    check_registers();
    drain();

    phase("audit_moved: frames enqueued and cells freed while the walk passes");
    ingress_mode = IN_TRAFFIC;
    request_mode = DQ_TRAFFIC;
    ingress_rate = 60;
    request_rate = 30;
    while (model.queued() < 120) @(posedge clk);
    request_rate = 55;
    wait_passes(2);
    stop_traffic();
    drain();

    phase("audit_overtake: links hold NP port A while the walked cells leave and are reused");
    fill_buffer(0, 39, 120);
    read_counter(CNT_AUDIT_PASS, passes);
    value = passes;
    while (value < passes + 2) begin
      ingress_mode = IN_EVERY;
      cycles(100);
      ingress_mode = IN_NONE;
      wait_sent();
      request_mode = DQ_EVERY;
      cycles(100);
      request_mode = DQ_NONE;
      read_counter(CNT_AUDIT_PASS, value);
    end
    stop_traffic();
    check_registers();
    drain();

    phase("qt_saturate: an enqueue and a dequeue on different queues every cycle through two passes");
    fill_buffer(0, 39, 40);
    ingress_mode = IN_EVERY;
    request_mode = DQ_EVERY;
    wait_passes(2);
    stop_traffic();
    check_registers();
    drain();
    check_registers();

    phase("no pass completes with the auditor stopped");
    audit_enable(1'b0);
    read_counter(CNT_AUDIT_PASS, passes);
    cycles(3000);
    read_counter(CNT_AUDIT_PASS, value);
    if (value != passes) fail($sformatf("audit passes went from %0d to %0d with AUDIT_EN clear", passes, value));
    audit_enable(1'b1);
    check_registers();
  endtask

  task automatic test_limits();
    logic [31:0] data;

    phase("invalid queues on both sides, also inside another queue's frame");
    send(7, 1'b0);
    send(40, 1'b1);
    send(7, 1'b0);
    send(63, 1'b0);
    send(51, 1'b1);
    send(7, 1'b1);
    wait_quiet();
    request(40);
    request(63);
    request(63);
    request(7);
    request(47);
    request(8);
    request(8);
    request(0);
    request(7);
    request(7);
    wait_quiet();
    axi_write(REG_QSEL, 45);
    check_register(REG_QCOUNT);
    axi_write(REG_QSEL, 63);
    check_register(REG_QCOUNT);
    check_registers();

    phase("every cell queued: nothing more is accepted until a cell leaves");
    fill_buffer(13, 13, 700);
    fill_buffer(14, 16, 324);
    cycles(30);
    check_queue_count(13);
    check_queue_count(15);
    check_register(REG_STATUS);
    send(17, 1'b1);
    send(41, 1'b1);
    cycles(60);
    if (in_pending.size() != 2) fail("a cell was accepted into a full buffer");
    request(13);
    cycles(30);
    request(14);
    wait_quiet();
    check_register(REG_STATUS);
    drain();
    check_registers();

    phase("write buffers full under a read burst: nothing lost");
    fill_buffer(0, 29, 300);
    cycles(300);
    queue_mask = 40'h00_3FFF_FFFF;
    request_mode = DQ_EVERY;
    cycles(10);
    queue_mask = '1;
    ingress_mode = IN_EVERY;
    cycles(400);
    ingress_mode = IN_NONE;
    wait_sent();
    request_mode = DQ_NONE;
    wait_quiet();
    drain();
    check_registers();
  endtask

  task automatic background_traffic(int rate);
    ingress_mode = IN_TRAFFIC;
    request_mode = DQ_TRAFFIC;
    ingress_rate = rate;
    request_rate = rate;
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;

    phase("configuration and counters that traffic leaves alone");
    axi_write(REG_CTRL, 32'h0);
    axi_write(REG_IRQ_ENABLE, 32'h0000_0040);
    axi_write(REG_QSEL, 32'd33);
    axi_write(REG_INJ_DATA, 32'h0051_0A0B);
    send(44, 1'b1);
    send(60, 1'b0);
    request(41);
    request(2);
    wait_quiet();
    check_registers();

    phase("AXI reset alone in mid-traffic, with a read in flight, and a write in the first cycle after its release");
    background_traffic(60);
    cycles(300);
    begin
      axi_request_t read_request;
      read_request.write = 1'b0;
      read_request.read = 1'b1;
      read_request.addr = REG_ID;
      read_request.raddr = REG_ID;
      read_request.data = '0;
      read_request.strb = '0;
      read_request.check = 1'b1;
      axi_queue.push_back(read_request);
      @(posedge clk);
      while (!axi_busy) @(posedge clk);
      cycles(1);
      axi_reset(4);
      if (!last_aborted) fail("AXI read completed across axi_rst_n");
      axi_queue.push_back(read_request);
      wait_axi();
    end
    axi_write(REG_IRQ_ENABLE, 32'h0000_00C0);
    cycles(200);
    stop_traffic();
    check_registers();

    phase("core reset alone in mid-traffic, with an AXI read waiting on it");
    background_traffic(70);
    cycles(400);
    fork
      core_reset(16);
      begin
        cycles(4);
        check_register(REG_QSEL);
      end
    join
    cycles(300);
    stop_traffic();
    check_registers();
    drain();

    phase("accesses from the first cycle after each release: requests and cells offered throughout, an AXI write waiting");
    send_frame(3, 3);
    wait_quiet();
    begin
      axi_request_t write_request;
      write_request.write = 1'b1;
      write_request.read = 1'b0;
      write_request.addr = REG_QSEL;
      write_request.raddr = REG_QSEL;
      write_request.data = 32'd19;
      write_request.strb = 4'hF;
      write_request.check = 1'b1;
      fork
        core_reset(16);
        begin
          cycles(6);
          for (int i = 0; i < 4; i++) send(4 + i, 1'b1);
          for (int i = 0; i < 4; i++) request(3 + i);
          axi_queue.push_back(write_request);
        end
      join
      wait_axi();
      wait_quiet();
      check_registers();
      fork
        axi_reset(4);
        begin
          cycles(2);
          axi_queue.push_back(write_request);
        end
      join
      wait_axi();
    end
    check_registers();
    drain();

    phase("both together, in mid-traffic and with overlaps");
    background_traffic(80);
    cycles(300);
    fork
      core_reset(16);
      axi_reset(4);
    join
    cycles(200);
    fork
      core_reset(17);
      begin
        cycles(5);
        axi_reset(5);
      end
    join
    cycles(200);
    stop_traffic();
    check_registers();
    drain();

    phase("AXI reset in each cycle of a register write");
    for (int offset = 0; offset <= 10; offset++) begin
      axi_request_t write_request;
      old_value = register_value(REG_INJ_DATA);
      new_value = old_value ^ 32'h00F3_FFFF;
      write_request.write = 1'b1;
      write_request.read = 1'b0;
      write_request.addr = REG_INJ_DATA;
      write_request.raddr = REG_INJ_DATA;
      write_request.data = new_value;
      write_request.strb = 4'hF;
      write_request.check = 1'b1;
      axi_queue.push_back(write_request);
      while (!axi_busy) @(posedge clk);
      while (!aw_done || !w_done) @(posedge clk);
      cycles(offset);
      axi_reset(4);
      cycles(8);
      wait_axi();
      check_registers();
    end

    // The access is offered at edge base + 8, so its handshake completes at
    // H = base + 10, and rst_n falls in the cycle before edge H + n
    phase("axi_reset_window: a write, a read and both together, with rst_n asserted in each cycle from H - 3 to H + 8");
    for (int kind = 0; kind < 3; kind++)
      for (int n = -4; n <= 8; n++) begin
        axi_request_t access;
        longint base;
        access.write = kind != 1;
        access.read = kind != 0;
        access.addr = REG_QSEL;
        access.data = 32'(24 + n + 16 * kind);
        access.strb = 4'hF;
        access.raddr = kind == 1 ? REG_ID : REG_QSEL;
        access.check = 1'b1;
        @(posedge axi_clk);
        base = edge_count;
        fork
          begin
            cycles(6);
            axi_queue.push_back(access);
          end
          begin
            cycles(9 + n);
            core_reset(16);
          end
        join
        wait_axi();
        cycles(12);
        check_register(REG_QSEL);
      end
    check_registers();

    phase("back to defaults after a core reset");
    core_reset(16);
    cycles(12);
    check_registers();
    drain();

    phase("in_ready after a core reset with no cell offered, and the sleep after it");
    cycles(40);
    core_reset(16);
    cycles(20);
    if (ready_check_due || valid_before_rise || ready_rise_edge > rst_release_edge + 8)
      fail($sformatf("in_ready rose at edge %0d after rst_n was released at edge %0d, in_valid seen %0d",
                     ready_rise_edge, rst_release_edge, valid_before_rise));
    $display("rst_n released at edge %0d, in_ready rose at edge %0d", rst_release_edge, ready_rise_edge);
    if (ready_ring[edge_count % 64]) fail("in_ready high 20 cycles after a core reset with no cell offered");
    send(8, 1'b1);
    wait_sent();
    expect_accept("first cell after a core reset", first_offer_edge, 1);
    request(8);
    wait_quiet();
  endtask

  // Length of a memory test on an idle buffer
  localparam int BIST_LENGTH = 10300;

  task automatic run_bist(longint limit = 60000);
    logic [31:0] data;
    longint start = edge_count;
    axi_write(REG_BIST_CTRL, 32'h1);
    do begin
      cycles(400);
      axi_read(REG_STATUS, data, 1'b0);
      if (edge_count - start > limit) begin
        fail($sformatf("memory test did not finish within %0d cycles of its start, expected about %0d on an idle buffer",
                       limit, BIST_LENGTH));
        $finish;
      end
    end while (!data[17] || data[16] || bist_state != 0);
    check_register(REG_STATUS);
    check_register(REG_BIST_RESULT);
    check_register(REG_IRQ_STATUS);
    axi_write(REG_IRQ_STATUS, 32'h0000_0080);
  endtask

  // The frame is cut by the chase or by the walk, its next cells are offered
  // at every edge and dropped, and the memory test is started among them.
  // The cells still offered wait through the test and are taken after it as
  // a new frame, because the test clears the drop as a reset does.
  task automatic bist_cut_frame(int q, bit by_walk);
    longint base;
    audit_enable(by_walk);
    send(q, 1'b0);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0001);
    send(q, 1'b0);
    wait_quiet();
    if (by_walk) begin
      poll_counter(CNT_AUDIT_CUT, model.counter[CNT_AUDIT_CUT] + 1, 3, "audit cut");
      model.audit_cut(q);
    end else begin
      request(q);
      wait_quiet();
    end
    base = edge_count + 2;
    for (int i = 0; i < 40; i++) send(q, 1'b0, base + i);
    cycles(20);
    run_bist();
    send(q, 1'b1);
    send_frame(q, 2);
    wait_quiet();
    check_queue_count(q);
    drain();
    check_registers();
  endtask

  task automatic test_bist();
    logic [31:0] data;
    longint start;

    axi_write(REG_IRQ_ENABLE, 32'h0000_0080);
    background_traffic(60);
    request_rate = 20;
    while (model.queued() < 120) @(posedge clk);
    request_rate = 50;
    cycles(500);

    phase("traffic keeps being offered through the test");
    request_mode = DQ_RANDOM;
    ingress_mode = IN_RANDOM;
    invalid_rate = 0;
    axi_write(REG_BIST_CTRL, 32'h1);
    cycles(100);
    axi_read(REG_STATUS, data, 1'b0);
    if (!data[16]) fail("STATUS.BIST_BUSY clear during the memory test");
    axi_write(REG_BIST_CTRL, 32'h1);
    start = edge_count;
    do begin
      cycles(400);
      axi_read(REG_STATUS, data, 1'b0);
      if (edge_count - start > 60000) begin
        fail("memory test did not finish");
        $finish;
      end
    end while (!data[17] || data[16] || bist_state != 0);
    $display("memory test ran for %0d cycles", bist_cycles);
    if (bist_cycles < 4000) fail($sformatf("memory test took only %0d cycles", bist_cycles));
    stop_traffic();
    check_registers();
    axi_write(REG_IRQ_STATUS, 32'h0000_0080);
    check_register(REG_IRQ_STATUS);

    phase("traffic again");
    background_traffic(50);
    cycles(1500);
    stop_traffic();
    drain();
    check_registers();

    phase("a memory test on an idle buffer: in_ready rises after it with no cell offered, then sleeps");
    send_frame(9, 3);
    wait_quiet();
    run_bist();
    if (bist_ready_due || valid_before_rise || ready_rise_edge > bist_end_edge + 8)
      fail($sformatf("in_ready rose at edge %0d after the memory test ended at edge %0d, in_valid seen %0d",
                     ready_rise_edge, bist_end_edge, valid_before_rise));
    $display("memory test ended at edge %0d, in_ready rose at edge %0d", bist_end_edge, ready_rise_edge);
    if (ready_ring[edge_count % 64]) fail("in_ready high long after a memory test with no cell offered");
    send(9, 1'b1);
    wait_sent();
    expect_accept("first cell after a memory test", first_offer_edge, 1);
    request(9);
    wait_quiet();
    check_queue_count(9);

    phase("bist_idle_quiet: a memory test on an idle buffer with the auditor stopped");
    audit_enable(1'b0);
    wait_quiet();
    run_bist(2 * BIST_LENGTH);
    $display("memory test ran for %0d cycles", bist_cycles);
    if (bist_cycles > BIST_LENGTH + BIST_LENGTH / 50)
      fail($sformatf("memory test on an idle buffer took %0d cycles, expected about %0d", bist_cycles, BIST_LENGTH));
    send_frame(9, 2);
    request(9);
    request(9);
    wait_quiet();

    phase("bist_done_reset: a core reset at its minimum length after a completed memory test");
    axi_read(REG_STATUS, data, 1'b0);
    if (!data[17]) fail("STATUS.BIST_DONE clear after a completed memory test, expected 1");
    core_reset(16);
    axi_read(REG_STATUS, data, 1'b0);
    if (data[18:16] != 3'b000)
      fail($sformatf("STATUS.BIST_BUSY, BIST_DONE, BIST_FAIL %b%b%b after a core reset, expected 000 (reset values)",
                     data[16], data[17], data[18]));
    check_registers();

    // The core reset sets CTRL.AUDIT_EN again and clears IRQ_ENABLE
    axi_write(REG_IRQ_ENABLE, 32'h0000_0080);

    phase("bist_cut_frame: the test started while the rest of a frame cut by the chase is dropped");
    bist_cut_frame(11, 1'b0);

    phase("bist_cut_frame: the same after a cut by the walk");
    bist_cut_frame(29, 1'b1);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] patterns[] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] writable[] = '{REG_CTRL, REG_QSEL, REG_IRQ_ENABLE, REG_INJ_DATA, REG_INJ_NP, REG_INJ_QT};
    logic [11:0] unmapped[] = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h04C,
                                12'h07C, 12'h0AC, 12'h0B0, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h001,
                                12'h006, 12'h027, 12'h042, 12'h083, 12'h0A9};

    phase("reset values");
    check_registers();

    phase("read and write of every writable register, and wstrb by byte");
    foreach (writable[i]) begin
      foreach (patterns[j]) begin
        axi_write(writable[i], patterns[j]);
        check_register(writable[i]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        axi_write(writable[i], 32'h0);
        axi_write(writable[i], 32'hFFFF_FFFF, 4'(1 << lane));
        check_register(writable[i]);
        axi_write(writable[i], 32'h0, ~4'(1 << lane));
        check_register(writable[i]);
      end
      axi_write(writable[i], 32'h0, 4'h0);
      check_register(writable[i]);
      axi_write(writable[i], writable[i] == REG_CTRL ? 32'h1 : 32'h0);
    end

    phase("read-only registers keep their value when written");
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_QCOUNT, 32'hFFFF_FFFF);
    axi_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    check_registers();

    phase("unmapped addresses");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_read(unmapped[i], data);
    end
    check_registers();

    phase("events, interrupt status and enable");
    send(42, 1'b1);
    inject_data(1, 40, 0, 1'b1, 1'b0);
    send(1, 1'b1);
    inject_data(2, 40, 42, 1'b1, 1'b1);
    send(2, 1'b1);
    wait_sent();
    request(1);
    request(2);
    request(3);
    request(49);
    wait_quiet();
    check_registers();
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      axi_write(REG_IRQ_ENABLE, 32'(1 << bit_index));
      cycles(20);
    end
    axi_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    cycles(20);
    axi_write(REG_IRQ_STATUS, 32'h0000_0001, 4'hE);
    check_register(REG_IRQ_STATUS);
    axi_write(REG_IRQ_STATUS, 32'h0000_0002);
    check_register(REG_IRQ_STATUS);
    cycles(20);
    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    check_register(REG_IRQ_STATUS);
    cycles(20);
    send(55, 1'b1);
    wait_quiet();
    check_register(REG_IRQ_STATUS);
    axi_write(REG_IRQ_ENABLE, 32'h0000_0000);
    cycles(20);

    phase("counters read without clearing and cleared by any write");
    for (int i = 0; i < COUNTERS; i++) check_register(REG_COUNTER + 12'(4 * i));
    for (int i = 0; i < COUNTERS; i++) check_register(REG_COUNTER + 12'(4 * i));
    axi_write(REG_COUNTER + 12'(4 * CNT_DROP_INVALID), 32'h1234_5678);
    check_registers();
    axi_write(REG_COUNTER + 12'(4 * CNT_DEQ_EMPTY), 32'h0);
    axi_write(REG_COUNTER + 12'(4 * CNT_ECC_CORR), 32'hFFFF_FFFF);
    axi_write(REG_COUNTER + 12'(4 * CNT_DEQ_INVALID), 32'h0, 4'h0);
    axi_write(REG_COUNTER + 12'(4 * CNT_ECC_UNCORR), 32'h0, 4'h8);
    check_registers();

    phase("a read and a write pending together: the write is taken first");
    begin
      axi_request_t both;
      both.write = 1'b1;
      both.read = 1'b1;
      both.addr = REG_QSEL;
      both.raddr = REG_QSEL;
      both.data = 32'h0000_002A;
      both.strb = 4'hF;
      both.check = 1'b1;
      axi_queue.push_back(both);
      wait_axi();
      both.addr = REG_IRQ_ENABLE;
      both.raddr = REG_IRQ_ENABLE;
      both.data = 32'h0000_0011;
      axi_queue.push_back(both);
      wait_axi();
      both.addr = REG_INJ_NP;
      both.raddr = REG_QSEL;
      both.data = 32'h0000_0007;
      axi_queue.push_back(both);
      wait_axi();
    end

    phase("slow bready and rready");
    axi_stall_percent = 70;
    for (int i = 0; i < 6; i++) begin
      axi_write(REG_QSEL, 32'(i * 7));
      check_register(REG_QCOUNT);
      check_register(REG_QSEL);
    end
    axi_write(12'h01C, 32'h1);
    check_register(12'h01C);
    axi_stall_percent = 0;

    phase("queue counts through QSEL");
    send_frame(11, 5);
    send_frame(39, 2);
    send_frame(0, 1);
    wait_quiet();
    check_queue_count(11);
    check_queue_count(39);
    check_queue_count(0);
    check_queue_count(40);
    drain();
    check_registers();
  endtask

  // Auditor progress under the traffic that the protocol models found hard

  // A queue kept from emptying by ingress and requested at every other edge,
  // so every cycle has a select or a chase of it
  task automatic head_rate(int q, int edges, int least);
    int first_pass;
    int last_pass;
    longint base;
    read_counter(CNT_AUDIT_PASS, first_pass);
    base = edge_count + 4;
    for (int i = 0; i < edges / 2; i++) begin
      request_at(q, base + 2 * i);
      send_at(q, i % 3 == 1, base + 2 * i);
    end
    cycles(edges - 100);
    read_counter(CNT_AUDIT_PASS, last_pass);
    if (last_pass - first_pass < least)
      fail($sformatf("%0d audit passes in %0d cycles of requests for queue %0d at every other edge, expected %0d",
                     last_pass - first_pass, edges - 100, q, least));
    wait_quiet();
    drain();
    check_registers();
  endtask

  // A chase cut of an open frame leaves one cell leaked and the queue
  // dropping the rest of its frame
  task automatic leak_and_drop(int q);
    send(q, 1'b0);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0000);
    send(q, 1'b0);
    wait_quiet();
    request(q);
    wait_quiet();
  endtask

  task automatic test_audit();
    int first_pass;
    int last_pass;
    longint base;

    phase("audit_head_rate: the queue's cells spread over eight mark words");
    for (int i = 0; i < 8; i++) begin
      send(6, i % 3 == 2);
      for (int j = 0; j < 15; j++) send(20, j == 14);
    end
    wait_quiet();
    head_rate(6, 5000, 2);

    // Each trial starts from reset, so the walk reaches the free lists at the
    // same edge every time, and the burst moves across that edge one cycle a
    // trial. Cells of queues 0 to 3 are freed after their walk while cells
    // are dropped for queue 38, which sends them to the free lists with their
    // marks still queued. The last cells are taken at every third edge.
    phase("audit_idle_flush: cells freed onto the free lists while their marks are queued, then traffic stopped");
    for (int trial = 0; trial < 16; trial++) begin
      core_reset(16);
      cycles(8);
      base = edge_count;
      send(38, 1'b0);
      for (int q = 0; q < 4; q++) begin
        send_frame(q, 3);
        for (int i = 0; i < 13; i++) send(36, i == 12);
      end
      wait_sent();
      axi_write(REG_INJ_NP, 32'h8000_0000);
      send(38, 1'b0);
      wait_sent();
      cycles(4);
      request(38);
      wait_quiet();
      base += 624 + trial;
      if (base < edge_count + 2) fail("audit_idle_flush: setup ran past the burst");
      for (int i = 0; i < 12; i++) begin
        request_at(i % 4, base + i);
        send_at(38, 1'b0, base + i);
      end
      for (int i = 0; i < 10; i++) send_at(4 + i, 1'b1, base + 12 + 3 * i);
      wait_sent();
      read_counter(CNT_AUDIT_PASS, first_pass);
      cycles(2400);
      read_counter(CNT_AUDIT_PASS, last_pass);
      if (last_pass - first_pass < 2)
        fail($sformatf("audit_idle_flush trial %0d: %0d audit passes in 2,400 idle cycles", trial, last_pass - first_pass));
      send(38, 1'b1);
      drain();
    end
    poll_counter(CNT_AUDIT_RECLAIM, model.counter[CNT_AUDIT_RECLAIM] + model.leaked, 4, "leaked cells");
    model.audit_reclaimed();
    check_registers();

    // The drops keep reclaim_ready low, so the reclaimed cell waits in the
    // auditor through the next pass and enters the return queue when they
    // stop, at a later point of that pass in each trial. The cells for queue
    // 37 spread the dropped cells over two mark words first, because drops
    // within one word would hold the sweep of that word.
    phase("audit_reclaim_late: a reclaimed cell held by drops at every edge, then reused around the sweep");
    for (int trial = 0; trial < 7; trial++) begin
      core_reset(16);
      cycles(8);
      leak_and_drop(38);
      for (int i = 0; i < 12; i++) send(37, i == 11);
      wait_quiet();
      base = edge_count + 2;
      for (int i = 0; i < 4000; i++) send(38, 1'b0, base + i);
      pass_edge();
      pass_edge();
      pass_edge();
      cycles(100 * trial);
      in_pending.delete();
      send(38, 1'b1);
      background_traffic(70);
      wait_passes(2);
      stop_traffic();
      drain();
      poll_counter(CNT_AUDIT_RECLAIM, model.counter[CNT_AUDIT_RECLAIM] + model.leaked, 4, "reclaimed cell");
      model.audit_reclaimed();
      check_registers();
    end

    // Three cells leaked in different mark words are missed by the sweeps
    // while ingress and dequeues at most edges keep next-pointer port A busy
    // with links and appends, so the sweep runs both beside port A writes
    // and with the port idle
    phase("audit_sweep_port_a: sweeps that miss leaked cells while port A writes links and appends");
    core_reset(16);
    cycles(8);
    audit_enable(1'b0);
    for (int i = 0; i < 3; i++) begin
      leak_and_drop(36 + i);
      send(36 + i, 1'b1);
      for (int j = 0; j < 16; j++) send(20, j == 15);
      wait_quiet();
    end
    audit_enable(1'b1);
    background_traffic(85);
    poll_counter(CNT_AUDIT_RECLAIM, model.counter[CNT_AUDIT_RECLAIM] + model.leaked, 4, "leaked cells");
    model.audit_reclaimed();
    wait_passes(1);
    stop_traffic();
    drain();
    check_registers();

    // Right after reset the cells come out in order, so all of this traffic
    // stays in cells 0 to 15, whose marks share one queue-table word
    phase("audit_head_rate: every cell of the traffic in one mark word");
    core_reset(16);
    cycles(8);
    for (int i = 0; i < 8; i++) send(6, i % 3 == 2);
    wait_quiet();
    head_rate(6, 5000, 3);

    phase("audit_reclaim_full: 100 leaked cells returned into a full buffer with a cell offered at every edge");
    audit_reclaim_full(12, 100, 4, 33);

    phase("audit_reclaim_full: the same with 400 leaked cells");
    audit_reclaim_full(25, 400, 9, 2);

    phase("audit_list_cut_rate: a free list cut by the walk, then a cell offered at every edge");
    audit_list_cut_rate(8, 10, 5);

    phase("audit_cut_list_chase: a free list cut by the walk, then dequeue bursts that hold port B with a cell offered at every edge");
    audit_cut_list_chase(8, 10, 400);
  endtask

  // The leak queue gets a long frame whose first link is damaged, and the chase
  // leaks all but its first cell. The fill queue then takes every free cell and
  // is offered one more at every edge, so each cell the auditor returns is
  // allocated at once.
  task automatic audit_reclaim_full(int leak_queue, int cells, int position, int fill_queue);
    int first_pass;
    int passes;
    int leaked;
    longint start;

    core_reset(16);
    cycles(8);
    audit_enable(1'b0);
    send(leak_queue, 1'b0);
    wait_quiet();
    axi_write(REG_INJ_NP, 32'h8000_0000 | 32'(position));
    for (int i = 0; i < cells; i++) send(leak_queue, i == cells - 1);
    wait_quiet();
    request(leak_queue);
    wait_quiet();
    leaked = model.leaked;
    if (leaked != cells) fail($sformatf("audit_reclaim_full: %0d cells leaked, expected %0d", leaked, cells));

    feed_queue = fill_queue;
    ingress_mode = IN_QUEUE;
    while (model.held() < CELLS) @(posedge clk);
    cycles(20);
    axi_write(REG_CTRL, 32'h1);

    start = edge_count;
    read_counter(CNT_AUDIT_PASS, first_pass);
    passes = first_pass;
    while (model.leaked > 0 && passes - first_pass <= 4 && edge_count - start < 100000) begin
      cycles(200);
      read_counter(CNT_AUDIT_PASS, passes);
    end
    if (model.leaked > 0)
      fail($sformatf("audit_reclaim_full: %0d of %0d leaked cells allocated again after %0d audit passes",
                     leaked - model.leaked, leaked, passes - first_pass));
    else
      $display("audit_reclaim_full: %0d leaked cells allocated again within %0d audit passes", leaked,
               passes - first_pass);
    ingress_mode = IN_NONE;
    drain();
    model.audit_reclaimed();
    check_registers();
  endtask

  // The hold queue keeps all but eight cells with the auditor off. With the
  // prefetch queue full, every freed cell is appended to a free list, and the
  // first append takes the damaged link, so about half of the 601 cells freed
  // after it lie beyond the break.
  task automatic damage_free_list(int hold_queue, int position);
    localparam int KEPT = CELLS - 8;
    localparam int FREED = 601;

    // Eight cells free
    audit_enable(1'b0);
    fill_buffer(hold_queue, hold_queue, KEPT);
    wait_quiet();

    // Damaged append, then the rest of the frees
    axi_write(REG_INJ_NP, 32'h8000_0000 | 32'(position));
    request(hold_queue);
    wait_quiet();
    model.list_link_damaged();
    check_register(REG_INJ_NP);
    for (int i = 1; i < FREED; i++) request(hold_queue);
    wait_quiet();
  endtask

  // Every cell is handed out once before the list is damaged, so that every
  // freed cell is appended. Once the auditor has cut that list and returned
  // the cells beyond the break, the ingress alone must take a cell at every
  // edge, since no dequeue, memory test or shortage of cells can hold it off.
  task automatic audit_list_cut_rate(int hold_queue, int feed, int position);
    localparam int SPARE = 16;
    int cuts_before;
    int reclaims_before;
    int cuts;
    int reclaims;
    int free_cells;
    int cells;
    int accepted = 0;
    int low = 0;
    int run = 0;
    int longest = 0;
    longint base;
    logic [31:0] status;

    // Every cell handed out once
    core_reset(16);
    cycles(8);
    fill_buffer(9, 9, CELLS);
    drain();

    damage_free_list(hold_queue, position);

    // Cut and return
    cuts_before = model.counter[CNT_AUDIT_CUT];
    reclaims_before = model.counter[CNT_AUDIT_RECLAIM];
    audit_enable(1'b1);
    wait_passes(4);
    read_counter(CNT_AUDIT_CUT, cuts);
    read_counter(CNT_AUDIT_RECLAIM, reclaims);
    if (cuts != cuts_before + 1 || reclaims == reclaims_before)
      fail($sformatf("audit_list_cut_rate: audit cuts %0d and reclaims %0d, expected one cut and cells returned from %0d and %0d",
                     cuts, reclaims, cuts_before, reclaims_before));
    model.list_link_settled(cuts, reclaims);
    axi_read(REG_STATUS, status);
    free_cells = status[10:0];

    // Ingress alone, one cell offered at every edge. A few cells are left
    // free, so that the burst never reaches the end of the lists.
    cells = free_cells - SPARE;
    base = edge_count + 4;
    for (int i = 0; i < cells; i++) send(feed, i % 4 == 3 || i == cells - 1, i == 0 ? base : 0);
    wait_edge(base - 1);
    for (int i = 0; i < cells + 8; i++) begin
      @(posedge clk);
      if (in_accepted) accepted++;
      if (accepted == 0 || accepted == cells || ready_ring[edge_count % 64]) run = 0;
      else begin
        run++;
        low++;
      end
      if (run > longest) longest = run;
    end
    $display("audit_list_cut_rate: %0d of %0d cells accepted in %0d edges, in_ready low at %0d edges, longest low run %0d, %0d cells free before, %0d returned",
             accepted, cells, cells + 8, low, longest, free_cells, reclaims - reclaims_before);
    if (accepted < cells - 8 || longest > 1)
      fail($sformatf("audit_list_cut_rate: ingress alone after a free-list cut took %0d of %0d cells in %0d edges, expected at least %0d; in_ready low at %0d edges, longest low run %0d, with %0d cells free and no dequeue",
                     accepted, cells, cells + 8, cells - 8, low, longest, free_cells));
    wait_sent();
    wait_quiet();
    drain();
    check_registers();
  endtask

  // Once the walk has cut the damaged free list, and before the cells beyond
  // the break come back, the cut list holds a few cells, so the pops soon
  // take the other list alone, one every other cycle. A cell for the chase
  // queue or the queue after it is then offered at every edge, and bursts of
  // requests alternate between the hold queue and the chase queue. Both hold
  // cells, so every dequeue follows a link and holds next-pointer port B, and
  // greta_freeq's refill assertion meets waits with one list empty. The state
  // ends within a few hundred edges, once frees that the prefetch queue has
  // no room for are appended to the empty list, so the window is short and
  // the case runs twice.
  //
  // A read at every edge leaves the write buffers no cycle to drain, and
  // allocations and frees together can fill the auditor's traffic-mark
  // queue, so in_ready also falls for reasons that the pins do not tell apart
  // from the refill. The longest low run is printed and not judged.
  task automatic audit_cut_list_chase(int hold_queue, int chase_queue, int window);
    localparam int LEAD = 16;
    int cuts_before;
    int reclaims_before;
    int cuts;
    int reclaims;
    int free_cut;
    int free_end;
    longint walk_start;
    int accepted;
    int low;
    int run;
    int longest;
    int bursts;
    int requests;
    int length;
    int burst_left;
    int gap_left;
    bit hold_next;
    logic [31:0] status;

    // Every cell handed out once
    core_reset(16);
    cycles(8);
    fill_buffer(9, 9, CELLS);
    drain();

    for (int round = 1; round <= 2; round++) begin
      cuts_before = model.counter[CNT_AUDIT_CUT];
      reclaims_before = model.counter[CNT_AUDIT_RECLAIM];
      damage_free_list(hold_queue, $urandom_range(9));

      // Walk until the cut
      walk_start = edge_count;
      audit_enable(1'b1);
      poll_counter(CNT_AUDIT_CUT, cuts_before + 1, 2, "audit_cut_list_chase: cut of the damaged free list");
      read_counter(CNT_AUDIT_RECLAIM, reclaims);
      axi_read(REG_STATUS, status, 1'b0);
      free_cut = status[10:0];
      $display("%0d: audit_cut_list_chase round %0d: cut counted %0d edges after the auditor was enabled, FREE_COUNT %0d, %0d cells returned",
               edge_count, round, edge_count - walk_start, free_cut, reclaims - reclaims_before);
      if (reclaims != reclaims_before)
        fail($sformatf("audit_cut_list_chase: %0d cells returned before the cut was counted",
                       reclaims - reclaims_before));

      // A cell at every edge, and request bursts once the chase queue holds
      // cells. A burst starts only while both queues hold more cells than it
      // takes from them, so that no request meets a queue's last cell.
      accepted = 0;
      low = 0;
      run = 0;
      longest = 0;
      bursts = 0;
      requests = 0;
      length = 0;
      burst_left = 0;
      gap_left = LEAD;
      hold_next = 1'b1;
      for (int i = 0; i < window; i++) begin
        if (in_pending.size() == 0)
          send($urandom_range(3) == 0 ? chase_queue + 1 : chase_queue, 1'($urandom_range(1)));
        if (burst_left == 0 && gap_left == 0) begin
          if (length == 0) length = $urandom_range(12, 1);
          if (model.count(hold_queue) >= length / 2 + 2 && model.count(chase_queue) >= length / 2 + 2) begin
            burst_left = length;
            gap_left = $urandom_range(12);
            length = 0;
            bursts++;
          end
        end
        if (burst_left > 0) begin
          request_at(hold_next ? hold_queue : chase_queue, edge_count + 1);
          hold_next = !hold_next;
          burst_left--;
          requests++;
        end else if (gap_left > 0)
          gap_left--;

        @(posedge clk);
        if (in_accepted) accepted++;
        if (ready_ring[edge_count % 64]) run = 0;
        else begin
          run++;
          low++;
        end
        if (run > longest) longest = run;
      end
      wait_sent();
      read_counter(CNT_AUDIT_RECLAIM, reclaims);
      axi_read(REG_STATUS, status, 1'b0);
      free_end = status[10:0];
      $display("%0d: audit_cut_list_chase round %0d: %0d cells accepted in %0d edges, in_ready low at %0d edges, longest low run %0d, %0d requests in %0d bursts, FREE_COUNT %0d after the bursts",
               edge_count, round, accepted, window, low, longest, requests, bursts, free_end);
      if (reclaims != reclaims_before)
        fail($sformatf("audit_cut_list_chase: %0d cells returned by the end of the bursts, expected none so soon after the cut",
                       reclaims - reclaims_before));

      // Return of the cells beyond the break
      drain();
      wait_passes(4);
      read_counter(CNT_AUDIT_CUT, cuts);
      read_counter(CNT_AUDIT_RECLAIM, reclaims);
      if (cuts != cuts_before + 1 || reclaims == reclaims_before)
        fail($sformatf("audit_cut_list_chase: audit cuts %0d and reclaims %0d, expected one cut and cells returned from %0d and %0d",
                       cuts, reclaims, cuts_before, reclaims_before));
      model.list_link_settled(cuts, reclaims);
      check_registers();
    end
  endtask

  // Random mixed traffic with injections
  task automatic test_random();
    logic [31:0] data;
    int q;
    invalid_rate = 4;
    ingress_mode = IN_RANDOM;
    request_mode = DQ_RANDOM;
    axi_write(REG_IRQ_ENABLE, 32'($urandom_range(255)));
    for (int step = 0; step < 40; step++) begin
      int choice = $urandom_range(99);
      ingress_rate = 30 + $urandom_range(70);
      request_rate = model.queued() > 700 ? 95 : 30 + $urandom_range(70);
      cycles($urandom_range(400, 50));
      if (choice < 30) begin
        // Data injection with the ingress held
        ingress_mode = IN_NONE;
        wait_sent();
        if ($urandom_range(1)) inject_data($urandom_range(15, 1), 2 * $urandom_range(71) + $urandom_range(1), 0,
                                           1'b1, 1'b0);
        else begin
          int position = $urandom_range(63);
          inject_data($urandom_range(15, 1), 2 * position, 2 * ((position + 1 + $urandom_range(60)) % 64),
                      1'b1, 1'b1);
        end
        ingress_mode = IN_RANDOM;
      end else if (choice < 38 && edge_count > 3000 && model.leaked == 0) begin
        // Link injection with the auditor and dequeues stopped
        ingress_mode = IN_NONE;
        request_mode = DQ_NONE;
        wait_quiet();
        q = -1;
        for (int i = 0; i < 40; i++) if (model.count(i) > 0 && !model.dropping[i] && q < 0) q = i;
        if (q >= 0) begin
          audit_enable(1'b0);
          axi_write(REG_INJ_NP, 32'h8000_0000 | 32'($urandom_range(9)));
          send(q, frame_left[q] == 0 ? 1'($urandom_range(1)) : frame_left[q] == 1);
          if (frame_left[q] > 0) frame_left[q]--;
          wait_quiet();
          request_mode = DQ_RANDOM;
          ingress_mode = IN_RANDOM;
          while (model.count(q) > 0 && model.fifo[q][0].link_damaged == 0) @(posedge clk);
          while (model.count(q) > 0 && model.fifo[q][0].link_damaged == 1) @(posedge clk);
          cycles(20);
          audit_enable(1'b1);
        end
        request_mode = DQ_RANDOM;
        ingress_mode = IN_RANDOM;
      end else if (choice < 60) begin
        logic [11:0] list[] = '{REG_ID, REG_CTRL, REG_QSEL, REG_IRQ_ENABLE, REG_INJ_NP, REG_INJ_QT,
                                REG_BIST_RESULT, REG_BIST_CTRL};
        axi_read(list[$urandom_range(list.size() - 1)], data);
      end else if (choice < 70) begin
        axi_write(REG_IRQ_ENABLE, 32'($urandom_range(255)));
      end
    end
    stop_traffic();
    drain();
    if (model.leaked > 0) begin
      poll_counter(CNT_AUDIT_RECLAIM, model.counter[CNT_AUDIT_RECLAIM] + model.leaked, 4, "leaked cells");
      model.audit_reclaimed();
    end
    check_registers();
  endtask

  initial begin
    for (int q = 0; q < 40; q++) begin
      avoid_until[q] = 0;
      last_enq_edge[q] = 0;
      frame_left[q] = 0;
    end
    for (int p = 0; p < 10; p++) port_phase[p] = 0;
    clear_held_beat();
    wait (model != null);
    power_on();
    case (test_name)
      "latency": watchdog_edges = 10000;
      "saturate", "limits", "reset", "axi", "collide": watchdog_edges = 30000;
      "workload", "idle": watchdog_edges = 50000;
      "bist": watchdog_edges = 90000;
      "random": watchdog_edges = 100000;
      "audit": watchdog_edges = 400000;
      default: ;
    endcase
    case (test_name)
      "workload", "idle": test_workload();
      "saturate": test_saturate();
      "latency": test_latency();
      "collide": test_collide();
      "errors": test_errors();
      "limits": test_limits();
      "reset": test_reset();
      "bist": test_bist();
      "axi": test_axi();
      "random": test_random();
      "audit": test_audit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, failures);
    $finish;
  end

endmodule
