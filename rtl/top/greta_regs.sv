// Configuration, status, error counters and interrupt in the core domain
//
// An access arrives from greta_axi as a held word with a request flag. We act
// on it only when the flag has been high at three core edges in a row, which
// always spans two axi_clk periods. An AXI reset near the edge that loaded the
// word clears the flag at the next axi_clk edge, so a word that may have been
// loaded only in part is never used. The flops that greta_axi samples are
// cleared through D, so an assertion of rst_n moves them only at an edge, and
// the acknowledge follows the access by one cycle so that it proves the access
// was made before any core reset.

module greta_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register access from greta_axi
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  reg_wstrb,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        reg_ready,
  output logic        irq_pending,

  // Configuration
  output logic        cfg_audit_en,
  output logic [5:0]  qsel,
  output logic        bist_start,

  // Error injection
  output logic        inj_data_arm,
  output logic        inj_data_write,
  output logic [7:0]  inj_data_pos_a,
  output logic [7:0]  inj_data_pos_b,
  output logic        inj_data_en_a,
  output logic        inj_data_en_b,
  output logic [3:0]  inj_data_bank_mask,
  input  logic        inj_data_done,
  output logic        inj_np_arm,
  output logic [4:0]  inj_np_pos,
  input  logic        inj_np_done,
  output logic        inj_qt_arm,
  output logic [4:0]  inj_qt_pos,
  input  logic        inj_qt_done,

  // Status
  input  logic [10:0] free_count,
  input  logic [10:0] qcount,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [5:0]  bist_result,

  // Events
  input  logic        ev_ecc_corr,
  input  logic        ev_ecc_uncorr,
  input  logic        ev_np_parity,
  input  logic        ev_qt_parity,
  input  logic        ev_audit_cut,
  input  logic        ev_audit_reclaim,
  input  logic        ev_drop_invalid,
  input  logic        ev_drop_cut,
  input  logic        ev_deq_empty,
  input  logic        ev_deq_invalid,
  input  logic        ev_audit_pass,
  input  logic        ev_bist
);

  localparam logic [31:0] ID_VALUE = 32'h4750_4201;
  localparam int COUNTERS = 11;

  logic                 seen_1;
  logic                 seen_2;
  logic                 seen_3;
  logic                 taken;
  logic                 strobe;
  logic                 write_strobe;
  logic                 read_strobe;
  logic                 mapped;
  logic [31:0]          read_value;
  logic [10:0]          qcount_shown;

  logic [7:0]           irq_status;
  logic [7:0]           irq_enable;
  logic [7:0]           irq_events;
  logic                 status_write;
  logic [7:0]           status_clear;

  logic [15:0]          count [COUNTERS];
  logic [COUNTERS-1:0]  count_event;
  logic [COUNTERS-1:0]  count_clear;

  // Request qualifier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_1 <= 1'b0;
      seen_2 <= 1'b0;
      seen_3 <= 1'b0;
    end else begin
      seen_1 <= reg_req;
      seen_2 <= seen_1;
      seen_3 <= seen_2;
    end
  end

  assign strobe = seen_1 & seen_2 & seen_3 & ~taken;
  assign write_strobe = strobe & reg_write;
  assign read_strobe = strobe & ~reg_write;

  // Read decode
  assign qcount_shown = (qsel < 6'd40) ? qcount : 11'd0;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (reg_addr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value[0] = cfg_audit_en;
      12'h008: read_value = {13'd0, bist_fail, bist_done, bist_busy, 5'd0, free_count};
      12'h00C: read_value[5:0] = qsel;
      12'h010: read_value[10:0] = qcount_shown;
      12'h020: read_value[7:0] = irq_status;
      12'h024: read_value[7:0] = irq_enable;
      12'h030: read_value = '0;
      12'h034: read_value[5:0] = bist_result;
      12'h040: read_value = {inj_data_arm, 7'd0, inj_data_bank_mask, 2'd0, inj_data_en_b, inj_data_en_a, inj_data_pos_b, inj_data_pos_a};
      12'h044: read_value = {inj_np_arm, 26'd0, inj_np_pos};
      12'h048: read_value = {inj_qt_arm, 26'd0, inj_qt_pos};
      12'h080: read_value[15:0] = count[0];
      12'h084: read_value[15:0] = count[1];
      12'h088: read_value[15:0] = count[2];
      12'h08C: read_value[15:0] = count[3];
      12'h090: read_value[15:0] = count[4];
      12'h094: read_value[15:0] = count[5];
      12'h098: read_value[15:0] = count[6];
      12'h09C: read_value[15:0] = count[7];
      12'h0A0: read_value[15:0] = count[8];
      12'h0A4: read_value[15:0] = count[9];
      12'h0A8: read_value[15:0] = count[10];
      default: mapped = 1'b0;
    endcase
  end

  // Handshake, cleared through D. reg_ack rises one cycle after the access,
  // so an acknowledge made with rst_n high shows that the access was made
  // cleanly. taken is cleared through D too, so the strobe stays low at the
  // acknowledge's edge even while rst_n falls.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      taken <= 1'b0;
      reg_ack <= 1'b0;
      irq_pending <= 1'b0;
    end else begin
      reg_ready <= 1'b1;
      taken <= seen_1 & seen_2 & seen_3;
      reg_ack <= taken;
      irq_pending <= |(irq_status & irq_enable);
    end
  end
  // verilator lint_on SYNCASYNCNET

  // Response and read data, cleared from reg_ready one edge after the rest.
  // They must not sample rst_n at the edge at which reg_ack does, or the two
  // could resolve differently and pair an acknowledge with cleared data.
  always_ff @(posedge clk) begin
    if (!reg_ready) begin
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (strobe) begin
        reg_error <= ~mapped;
      end
      if (read_strobe) begin
        reg_rdata <= read_value;
      end
    end
  end

  assign inj_data_write = write_strobe & (reg_addr == 12'h040) & (|reg_wstrb);

  // Configuration and injection registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_audit_en <= 1'b1;
      qsel <= '0;
      irq_enable <= '0;
      bist_start <= 1'b0;
      inj_data_pos_a <= '0;
      inj_data_pos_b <= '0;
      inj_data_en_a <= 1'b0;
      inj_data_en_b <= 1'b0;
      inj_data_bank_mask <= '0;
      inj_data_arm <= 1'b0;
      inj_np_pos <= '0;
      inj_np_arm <= 1'b0;
      inj_qt_pos <= '0;
      inj_qt_arm <= 1'b0;
    end else begin
      bist_start <= write_strobe & (reg_addr == 12'h030) & reg_wstrb[0] & reg_wdata[0];

      if (write_strobe && reg_addr == 12'h004 && reg_wstrb[0]) begin
        cfg_audit_en <= reg_wdata[0];
      end

      if (write_strobe && reg_addr == 12'h00C && reg_wstrb[0]) begin
        qsel <= reg_wdata[5:0];
      end

      if (write_strobe && reg_addr == 12'h024 && reg_wstrb[0]) begin
        irq_enable <= reg_wdata[7:0];
      end

      // INJ_DATA
      if (write_strobe && reg_addr == 12'h040 && reg_wstrb[0]) begin
        inj_data_pos_a <= reg_wdata[7:0];
      end
      if (write_strobe && reg_addr == 12'h040 && reg_wstrb[1]) begin
        inj_data_pos_b <= reg_wdata[15:8];
      end
      if (write_strobe && reg_addr == 12'h040 && reg_wstrb[2]) begin
        inj_data_en_a <= reg_wdata[16];
        inj_data_en_b <= reg_wdata[17];
        inj_data_bank_mask <= reg_wdata[23:20];
      end
      if (write_strobe && reg_addr == 12'h040 && reg_wstrb[3]) begin
        inj_data_arm <= reg_wdata[31];
      end else if (inj_data_done) begin
        inj_data_arm <= 1'b0;
      end

      // INJ_NP
      if (write_strobe && reg_addr == 12'h044 && reg_wstrb[0]) begin
        inj_np_pos <= reg_wdata[4:0];
      end
      if (write_strobe && reg_addr == 12'h044 && reg_wstrb[3]) begin
        inj_np_arm <= reg_wdata[31];
      end else if (inj_np_done) begin
        inj_np_arm <= 1'b0;
      end

      // INJ_QT
      if (write_strobe && reg_addr == 12'h048 && reg_wstrb[0]) begin
        inj_qt_pos <= reg_wdata[4:0];
      end
      if (write_strobe && reg_addr == 12'h048 && reg_wstrb[3]) begin
        inj_qt_arm <= reg_wdata[31];
      end else if (inj_qt_done) begin
        inj_qt_arm <= 1'b0;
      end
    end
  end

  // Interrupt status, an event wins over a write-one-to-clear
  assign irq_events = {ev_bist, ev_drop_invalid | ev_drop_cut, ev_audit_reclaim, ev_audit_cut, ev_qt_parity, ev_np_parity, ev_ecc_uncorr, ev_ecc_corr};

  assign status_write = write_strobe & (reg_addr == 12'h020) & reg_wstrb[0];
  assign status_clear = status_write ? reg_wdata[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | irq_events;
    end
  end

  // Error counters, a write of any value wins over an event
  assign count_event = {ev_audit_pass, ev_deq_invalid, ev_deq_empty, ev_drop_cut, ev_drop_invalid, ev_audit_reclaim, ev_audit_cut, ev_qt_parity, ev_np_parity, ev_ecc_uncorr, ev_ecc_corr};

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_clear[i] = write_strobe && (reg_addr == 12'h080 + 12'(4 * i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_clear[i]) begin
          count[i] <= '0;
        end else if (count_event[i] && count[i] != 16'hFFFF) begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

endmodule
