// AXI4-Lite slave on axi_clk
//
// The slave takes one transaction at a time, a write (address and data
// together) ahead of a read. It holds the access as a word for greta_regs and
// raises a request flag, then answers with the core's response once the core
// domain acknowledges, or with SLVERR and read data 0 if it sees the core in
// reset first. The flags that the core samples are cleared through D, so a
// reset of this side changes them only at an axi_clk edge and never in the
// core's setup window.

module greta_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Register access, to and from the core domain
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ready,
  input  logic        irq_pending
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t state;
  logic   accept;
  logic   write_pending;
  logic   bresp_error;
  logic   rresp_error;

  // Transaction choice
  assign accept = reg_ready & ~reg_ack;
  assign write_pending = s_axi_awvalid | s_axi_wvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      bresp_error <= 1'b0;
      s_axi_rvalid <= 1'b0;
      rresp_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && s_axi_awvalid && s_axi_wvalid) begin
            state <= TAKE_WRITE;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (accept && s_axi_arvalid && !write_pending) begin
            state <= TAKE_READ;
            s_axi_arready <= 1'b1;
          end
        end

        TAKE_WRITE: begin
          state <= WAIT_CORE;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
        end

        TAKE_READ: begin
          state <= WAIT_CORE;
          s_axi_arready <= 1'b0;
        end

        WAIT_CORE: begin
          if (reg_ack || !reg_ready) begin
            state <= RESPOND;
            if (reg_write) begin
              s_axi_bvalid <= 1'b1;
              bresp_error <= ~reg_ack | reg_error;
            end else begin
              s_axi_rvalid <= 1'b1;
              rresp_error <= ~reg_ack | reg_error;
              s_axi_rdata <= reg_ack ? reg_rdata : 32'd0;
            end
          end
        end

        RESPOND: begin
          if (s_axi_bready && s_axi_bvalid) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
          if (s_axi_rready && s_axi_rvalid) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  // Held access word, stable from the request until the next transaction.
  // It has no reset, so a reset of this side can never disturb it.
  always_ff @(posedge axi_clk) begin
    if (state == TAKE_WRITE) begin
      reg_write <= 1'b1;
      reg_addr <= s_axi_awaddr;
      reg_wdata <= s_axi_wdata;
      reg_wstrb <= s_axi_wstrb;
    end else if (state == TAKE_READ) begin
      reg_write <= 1'b0;
      reg_addr <= s_axi_araddr;
    end
  end

  // Request flag, cleared through D
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      reg_req <= 1'b0;
    end else if ((state == TAKE_WRITE) || (state == TAKE_READ)) begin
      reg_req <= 1'b1;
    end else if ((state == WAIT_CORE) && (reg_ack || !reg_ready)) begin
      reg_req <= 1'b0;
    end
  end
  // verilator lint_on SYNCASYNCNET

  // Interrupt output register
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
