// Reference model of greta_pb for the testbench scoreboard

package greta_pb_model_pkg;

  localparam int QUEUES = 40;
  localparam int CELLS = 1024;
  localparam int LATENCY = 7;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_QSEL = 12'h00C;
  localparam logic [11:0] REG_QCOUNT = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_BIST_CTRL = 12'h030;
  localparam logic [11:0] REG_BIST_RESULT = 12'h034;
  localparam logic [11:0] REG_INJ_DATA = 12'h040;
  localparam logic [11:0] REG_INJ_NP = 12'h044;
  localparam logic [11:0] REG_INJ_QT = 12'h048;
  localparam logic [11:0] REG_COUNTER = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h4750_4201;
  localparam logic [31:0] INJ_DATA_MASK = 32'h80F3_FFFF;
  localparam logic [31:0] INJ_LINK_MASK = 32'h8000_001F;

  // Counters, in address order
  localparam int CNT_ECC_CORR = 0;
  localparam int CNT_ECC_UNCORR = 1;
  localparam int CNT_NP_PARITY = 2;
  localparam int CNT_QT_PARITY = 3;
  localparam int CNT_AUDIT_CUT = 4;
  localparam int CNT_AUDIT_RECLAIM = 5;
  localparam int CNT_DROP_INVALID = 6;
  localparam int CNT_DROP_CUT = 7;
  localparam int CNT_DEQ_EMPTY = 8;
  localparam int CNT_DEQ_INVALID = 9;
  localparam int CNT_AUDIT_PASS = 10;
  localparam int COUNTERS = 11;

  // IRQ_STATUS bits
  localparam int IRQ_ECC_CORR = 0;
  localparam int IRQ_ECC_UNCORR = 1;
  localparam int IRQ_NP_PARITY = 2;
  localparam int IRQ_QT_PARITY = 3;
  localparam int IRQ_AUDIT_CUT = 4;
  localparam int IRQ_AUDIT_RECLAIM = 5;
  localparam int IRQ_DROP = 6;
  localparam int IRQ_BIST = 7;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    logic [511:0] data;
    bit eop;
    bit error;
    bit corrected;
    bit link_damaged;
    bit cut;
  } cell_t;

  typedef struct {
    longint due;
    longint accepted;
    logic [511:0] data;
    logic [5:0] queue;
    bit eop;
    bit error;
  } beat_t;

  class greta_pb_model;

    // List state. The array of queues is sized to a power of two, because
    // pushes into the queues of an array of any other size are lost in the
    // 5.046 release of the simulator.
    cell_t fifo[64][$];
    bit last_in_eop[QUEUES];
    bit dropping[QUEUES];
    longint leak_until[QUEUES];
    longint drop_decision[QUEUES];
    int leaked;

    // Egress and request timing
    beat_t beats[$];
    longint now;
    bit last_deq;
    logic [5:0] last_deq_queue;
    bit stall_next;
    bit pend_valid;
    logic [5:0] pend_queue;
    bit [QUEUES-1:0] nonempty_now;
    bit [QUEUES-1:0] nonempty_prev;
    longint queue_settle[QUEUES];

    // Registers
    bit audit_en;
    logic [5:0] qsel;
    logic [7:0] irq_status;
    logic [7:0] irq_enable;
    logic [31:0] inj_data;
    logic [31:0] inj_np;
    logic [31:0] inj_qt;
    int counter[COUNTERS];
    bit bist_busy;
    bit bist_done;
    longint irq_changed;

    // Events whose time only the hardware knows
    bit [COUNTERS-1:0] counter_open;
    bit [7:0] irq_open;
    bit free_open;
    int qt_pending;

    string error_text;

    function new();
      now = 0;
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        fifo[q].delete();
        last_in_eop[q] = 1'b1;
        dropping[q] = 1'b0;
        queue_settle[q] = 0;
        leak_until[q] = -1;
        drop_decision[q] = -1;
      end
      leaked = 0;
      beats.delete();
      last_deq = 1'b0;
      last_deq_queue = '0;
      stall_next = 1'b0;
      pend_valid = 1'b0;
      nonempty_now = '0;
      nonempty_prev = '0;
      audit_en = 1'b1;
      qsel = '0;
      irq_status = '0;
      irq_enable = '0;
      inj_data = '0;
      inj_np = '0;
      inj_qt = '0;
      foreach (counter[i]) counter[i] = 0;
      bist_busy = 1'b0;
      bist_done = 1'b0;
      irq_changed = now;
      counter_open = '0;
      counter_open[CNT_AUDIT_PASS] = 1'b1;
      irq_open = '0;
      free_open = 1'b0;
      qt_pending = 0;
      error_text = "";
    endfunction

    // Occupancy

    function int queued();
      int total = 0;
      for (int q = 0; q < QUEUES; q++) total += fifo[q].size();
      return total;
    endfunction

    function int held();
      return queued() + leaked;
    endfunction

    function int count(int q);
      if (q >= QUEUES) return 0;
      return fifo[q].size();
    endfunction

    // Counter and interrupt events

    function void event_count(int index, int irq_bit);
      if (counter[index] < 16'hFFFF) counter[index]++;
      if (irq_bit >= 0) set_irq(irq_bit);
    endfunction

    function void set_irq(int irq_bit);
      if (!irq_status[irq_bit]) irq_changed = now;
      irq_status[irq_bit] = 1'b1;
    endfunction

    function bit irq_expected();
      return |(irq_status & irq_enable);
    endfunction

    function bit irq_known();
      return (irq_open & irq_enable) == '0;
    endfunction

    // Stored-bit flips of INJ_DATA, as seen after the decoder
    function void apply_data_injection(ref cell_t entry);
      logic [7:0] position[2];
      bit enable[2];
      int flips[2];
      bit corrected = 1'b0;
      bit uncorrectable = 1'b0;
      position[0] = inj_data[7:0];
      position[1] = inj_data[15:8];
      enable[0] = inj_data[16];
      enable[1] = inj_data[17];
      if (enable[0] && enable[1] && position[0] == position[1]) enable[1] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (!inj_data[20 + bank]) continue;
        flips[0] = 0;
        flips[1] = 0;
        for (int i = 0; i < 2; i++)
          if (enable[i]) flips[position[i] % 2]++;
        for (int word = 0; word < 2; word++) begin
          if (flips[word] == 1) corrected = 1'b1;
          if (flips[word] == 2) begin
            uncorrectable = 1'b1;
            for (int i = 0; i < 2; i++)
              if (enable[i] && position[i] % 2 == word && position[i] / 2 < 64)
                entry.data[128 * bank + 64 * word + position[i] / 2] ^= 1'b1;
          end
        end
      end
      entry.corrected = corrected && !uncorrectable;
      entry.error = uncorrectable;
    endfunction

    // Queue-table record written: consumes an armed INJ_QT
    function void record_written();
      if (inj_qt[31]) begin
        inj_qt[31] = 1'b0;
        qt_pending++;
        counter_open[CNT_QT_PARITY] = 1'b1;
        irq_open[IRQ_QT_PARITY] = 1'b1;
      end
    endfunction

    function void settle(int q, int cycles);
      if (queue_settle[q] < now + cycles) queue_settle[q] = now + cycles;
    endfunction

    function void leak(int cells);
      leaked += cells;
      if (leaked > 0) begin
        free_open = 1'b1;
        counter_open[CNT_AUDIT_RECLAIM] = 1'b1;
        irq_open[IRQ_AUDIT_RECLAIM] = 1'b1;
      end
    endfunction

    // A chase that meets a damaged link empties the queue behind the cell in
    // hand. The cut lands two edges after the head select, after the links
    // of the cells accepted up to the select edge, which are lost with the
    // rest. The drop flag follows the last of them.
    function void cut_behind(int q, ref cell_t entry, input longint select);
      leak(fifo[q].size());
      fifo[q].delete();
      entry.cut = !entry.eop;
      leak_until[q] = select;
      drop_decision[q] = select + 1;
    endfunction

    function void dequeue(logic [5:0] q, int latency);
      cell_t entry;
      beat_t beat;
      if (q >= QUEUES) begin
        event_count(CNT_DEQ_INVALID, -1);
        return;
      end
      if (fifo[q].size() == 0) begin
        event_count(CNT_DEQ_EMPTY, -1);
        return;
      end
      entry = fifo[q].pop_front();
      record_written();
      if (entry.link_damaged) begin
        event_count(CNT_NP_PARITY, IRQ_NP_PARITY);
        cut_behind(q, entry, now + latency - LATENCY + 1);
        settle(q, 9);
      end
      if (entry.corrected) event_count(CNT_ECC_CORR, IRQ_ECC_CORR);
      if (entry.error) event_count(CNT_ECC_UNCORR, IRQ_ECC_UNCORR);
      beat.due = now + latency;
      beat.accepted = now;
      beat.data = entry.data;
      beat.queue = q;
      beat.eop = entry.eop || entry.cut;
      beat.error = entry.error || entry.cut;
      beats.push_back(beat);
    endfunction

    function void enqueue(logic [5:0] q, logic [511:0] data, bit eop);
      cell_t entry;
      if (q >= QUEUES) begin
        event_count(CNT_DROP_INVALID, IRQ_DROP);
        return;
      end
      if (leak_until[q] >= now) begin
        if (inj_data[31]) inj_data[31] = 1'b0;
        leak(1);
        last_in_eop[q] = eop;
        return;
      end
      if (dropping[q]) begin
        event_count(CNT_DROP_CUT, IRQ_DROP);
        if (eop) begin
          dropping[q] = 1'b0;
          last_in_eop[q] = 1'b1;
        end
        return;
      end
      // With every cell held, a cell can only be taken after the auditor has
      // returned a leaked one
      if (held() >= CELLS && leaked > 0 && audit_en) begin
        leaked--;
        event_count(CNT_AUDIT_RECLAIM, IRQ_AUDIT_RECLAIM);
      end
      if (held() >= CELLS && error_text == "")
        $sformat(error_text, "cell for queue %0d accepted with all %0d cells held", q, CELLS);
      entry.data = data;
      entry.eop = eop;
      entry.error = 1'b0;
      entry.corrected = 1'b0;
      entry.link_damaged = 1'b0;
      entry.cut = 1'b0;
      if (inj_data[31]) begin
        apply_data_injection(entry);
        inj_data[31] = 1'b0;
      end
      if (inj_np[31] && fifo[q].size() > 0) begin
        cell_t tail = fifo[q][fifo[q].size() - 1];
        tail.link_damaged = 1'b1;
        fifo[q][fifo[q].size() - 1] = tail;
        inj_np[31] = 1'b0;
      end
      record_written();
      fifo[q].push_back(entry);
      last_in_eop[q] = eop;
    endfunction

    // One rising edge of clk with the transfers accepted at it. The dequeue
    // is applied ahead of the enqueue, as for one queue at one edge.
    function void step(bit enq, logic [5:0] enq_queue, logic [511:0] enq_data, bit enq_eop,
                       bit deq, logic [5:0] deq_queue);
      bit stalled;
      now++;
      for (int q = 0; q < QUEUES; q++)
        if (drop_decision[q] == now) begin
          dropping[q] = !last_in_eop[q];
          drop_decision[q] = -1;
        end
      // A request waits a cycle if its queue had its head selected in the
      // cycle before, by the previous request or by a delayed one
      stalled = deq && last_deq && deq_queue == last_deq_queue;
      if (deq) dequeue(deq_queue, stalled ? LATENCY + 1 : LATENCY);
      if (enq) enqueue(enq_queue, enq_data, enq_eop);
      stall_next = stalled;
      if (pend_valid) begin
        last_deq = 1'b1;
        last_deq_queue = pend_queue;
        pend_valid = 1'b0;
      end else begin
        last_deq = deq && !stalled;
        last_deq_queue = deq_queue;
      end
      if (stalled) begin
        pend_valid = 1'b1;
        pend_queue = deq_queue;
      end
      nonempty_prev = nonempty_now;
      for (int q = 0; q < QUEUES; q++) nonempty_now[q] = fifo[q].size() > 0;
    endfunction

    // Edge at which the core runs no traffic (reset held, memory test)
    function void idle_step();
      now++;
      stall_next = 1'b0;
      pend_valid = 1'b0;
      last_deq = 1'b0;
      nonempty_prev = nonempty_now;
    endfunction

    function bit beat_due(longint at, output beat_t beat);
      if (beats.size() > 0 && beats[0].due == at) begin
        beat = beats.pop_front();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [QUEUES-1:0] nonempty_care();
      bit [QUEUES-1:0] care;
      for (int q = 0; q < QUEUES; q++) care[q] = queue_settle[q] <= now;
      return care;
    endfunction

    // Auditor outcomes, applied once the testbench has seen them

    function void audit_cut(int q);
      int index = -1;
      cell_t entry;
      for (int i = 0; i < fifo[q].size(); i++)
        if (fifo[q][i].link_damaged) begin
          index = i;
          break;
        end
      if (index < 0) return;
      leak(fifo[q].size() - index - 1);
      while (fifo[q].size() > index + 1) void'(fifo[q].pop_back());
      entry = fifo[q][index];
      entry.link_damaged = 1'b0;
      entry.cut = !entry.eop;
      fifo[q][index] = entry;
      if (!last_in_eop[q]) dropping[q] = 1'b1;
      event_count(CNT_AUDIT_CUT, IRQ_AUDIT_CUT);
    endfunction

    function void audit_reclaimed();
      for (int i = 0; i < leaked; i++) event_count(CNT_AUDIT_RECLAIM, IRQ_AUDIT_RECLAIM);
      leaked = 0;
      free_open = 1'b0;
      counter_open[CNT_AUDIT_RECLAIM] = 1'b0;
      irq_open[IRQ_AUDIT_RECLAIM] = 1'b0;
    endfunction

    // A free-list append took an armed INJ_NP. The walk cuts that list, and
    // the cells behind the break come back through the auditor in numbers
    // that only the hardware knows.
    function void list_link_damaged();
      inj_np[31] = 1'b0;
      free_open = 1'b1;
      counter_open[CNT_AUDIT_CUT] = 1'b1;
      counter_open[CNT_AUDIT_RECLAIM] = 1'b1;
      irq_open[IRQ_AUDIT_CUT] = 1'b1;
      irq_open[IRQ_AUDIT_RECLAIM] = 1'b1;
    endfunction

    function void list_link_settled(int cuts, int reclaims);
      if (cuts != counter[CNT_AUDIT_CUT]) set_irq(IRQ_AUDIT_CUT);
      if (reclaims != counter[CNT_AUDIT_RECLAIM]) set_irq(IRQ_AUDIT_RECLAIM);
      counter[CNT_AUDIT_CUT] = cuts;
      counter[CNT_AUDIT_RECLAIM] = reclaims;
      counter_open[CNT_AUDIT_CUT] = 1'b0;
      counter_open[CNT_AUDIT_RECLAIM] = 1'b0;
      irq_open[IRQ_AUDIT_CUT] = 1'b0;
      irq_open[IRQ_AUDIT_RECLAIM] = 1'b0;
      free_open = leaked > 0;
    endfunction

    // A link that the walk and the chase may each find first. The egress is
    // the same either way, and only the counters tell them apart.
    logic [7:0] race_irq;

    function void race_open();
      race_irq = irq_status;
      counter_open[CNT_NP_PARITY] = 1'b1;
      counter_open[CNT_AUDIT_CUT] = 1'b1;
      irq_open[IRQ_NP_PARITY] = 1'b1;
      irq_open[IRQ_AUDIT_CUT] = 1'b1;
    endfunction

    function void race_settled(int parity, int cuts);
      irq_status[IRQ_NP_PARITY] = race_irq[IRQ_NP_PARITY];
      irq_status[IRQ_AUDIT_CUT] = race_irq[IRQ_AUDIT_CUT];
      if (parity != counter[CNT_NP_PARITY] - 1) set_irq(IRQ_NP_PARITY);
      if (cuts != counter[CNT_AUDIT_CUT]) set_irq(IRQ_AUDIT_CUT);
      counter[CNT_NP_PARITY] = parity;
      counter[CNT_AUDIT_CUT] = cuts;
      counter_open[CNT_NP_PARITY] = 1'b0;
      counter_open[CNT_AUDIT_CUT] = 1'b0;
      irq_open[IRQ_NP_PARITY] = 1'b0;
      irq_open[IRQ_AUDIT_CUT] = 1'b0;
    endfunction

    function void qt_parity_seen();
      for (int i = 0; i < qt_pending; i++) event_count(CNT_QT_PARITY, IRQ_QT_PARITY);
      qt_pending = 0;
      counter_open[CNT_QT_PARITY] = 1'b0;
      irq_open[IRQ_QT_PARITY] = 1'b0;
    endfunction

    // Memory test

    function void bist_start();
      if (bist_busy) return;
      bist_busy = 1'b1;
      free_open = 1'b1;
      irq_open[IRQ_BIST] = 1'b1;
    endfunction

    function void bist_end();
      for (int q = 0; q < QUEUES; q++) begin
        fifo[q].delete();
        last_in_eop[q] = 1'b1;
        dropping[q] = 1'b0;
        leak_until[q] = -1;
        drop_decision[q] = -1;
      end
      leaked = 0;
      free_open = 1'b0;
      bist_busy = 1'b0;
      bist_done = 1'b1;
      irq_open[IRQ_BIST] = 1'b0;
      set_irq(IRQ_BIST);
      irq_changed = now;
      for (int q = 0; q < QUEUES; q++) nonempty_now[q] = 1'b0;
    endfunction

    // Registers

    function bit mapped(logic [11:0] addr);
      case (addr)
        REG_ID, REG_CTRL, REG_STATUS, REG_QSEL, REG_QCOUNT, REG_IRQ_STATUS, REG_IRQ_ENABLE,
        REG_BIST_CTRL, REG_BIST_RESULT, REG_INJ_DATA, REG_INJ_NP, REG_INJ_QT:
          return 1'b1;
        default:
          return addr >= REG_COUNTER && addr < REG_COUNTER + 4 * COUNTERS && addr[1:0] == 2'b00;
      endcase
    endfunction

    function bit read_only(logic [11:0] addr);
      return addr == REG_ID || addr == REG_STATUS || addr == REG_QCOUNT || addr == REG_BIST_RESULT;
    endfunction

    function logic [1:0] write_response(logic [11:0] addr);
      return mapped(addr) ? RESP_OKAY : RESP_SLVERR;
    endfunction

    function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
      logic [31:0] result = old;
      for (int i = 0; i < 4; i++)
        if (strb[i]) result[8 * i +: 8] = data[8 * i +: 8];
      return result;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [7:0] previous = irq_status & irq_enable;
      case (addr)
        REG_CTRL: if (strb[0]) audit_en = data[0];
        REG_QSEL: if (strb[0]) qsel = data[5:0];
        REG_IRQ_STATUS: if (strb[0]) irq_status &= ~data[7:0];
        REG_IRQ_ENABLE: if (strb[0]) irq_enable = data[7:0];
        REG_BIST_CTRL: if (strb[0] && data[0]) bist_start();
        REG_INJ_DATA: inj_data = merge(inj_data, data, strb) & INJ_DATA_MASK;
        REG_INJ_NP: inj_np = merge(inj_np, data, strb) & INJ_LINK_MASK;
        REG_INJ_QT: inj_qt = merge(inj_qt, data, strb) & INJ_LINK_MASK;
        default:
          if (mapped(addr) && addr >= REG_COUNTER) counter[(addr - REG_COUNTER) / 4] = 0;
      endcase
      if ((irq_status & irq_enable) != previous || addr == REG_IRQ_ENABLE) irq_changed = now;
    endfunction

    // Value and the bits of it that are defined now
    function void read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care,
                       output logic [1:0] resp);
      value = '0;
      care = '1;
      resp = RESP_OKAY;
      case (addr)
        REG_ID: value = ID_VALUE;
        REG_CTRL: value[0] = audit_en;
        REG_STATUS: begin
          value[10:0] = CELLS - held();
          value[16] = bist_busy;
          value[17] = bist_done;
          if (free_open) care[10:0] = '0;
          if (bist_busy) care[17:16] = '0;
        end
        REG_QSEL: value[5:0] = qsel;
        REG_QCOUNT: value[10:0] = count(qsel);
        REG_IRQ_STATUS: begin
          value[7:0] = irq_status;
          care[7:0] = ~irq_open;
        end
        REG_IRQ_ENABLE: value[7:0] = irq_enable;
        REG_BIST_CTRL: value = '0;
        REG_BIST_RESULT: value = '0;
        REG_INJ_DATA: value = inj_data;
        REG_INJ_NP: value = inj_np;
        REG_INJ_QT: value = inj_qt;
        default:
          if (mapped(addr)) begin
            int index = (addr - REG_COUNTER) / 4;
            value[15:0] = counter[index];
            if (counter_open[index]) care = '0;
          end else begin
            resp = RESP_SLVERR;
            care = '0;
          end
      endcase
    endfunction

    // A register value read back after a write of undefined outcome
    function void force_register(logic [11:0] addr, logic [31:0] value);
      write(addr, value, 4'hF);
    endfunction

  endclass

endpackage
