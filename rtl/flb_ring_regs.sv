// ----------------------------------------------------------------
// flb_ring_regs.sv
// Ring-side registers and interrupt
// ----------------------------------------------------------------
module flb_ring_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Access from the station
  input  logic        access,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // Event log read side
  input  logic        log_empty,
  input  logic [6:0]  log_count,
  input  logic [63:0] log_head,
  output logic        log_pop,
  input  logic        core_reset_busy,

  output logic        irq
);

  localparam logic [10:0] ADDR_ID     = 11'h000;
  localparam logic [10:0] ADDR_STATUS = 11'h001;
  localparam logic [10:0] ADDR_IRQ_EN = 11'h002;
  localparam logic [10:0] ADDR_LOG_LO = 11'h003;
  localparam logic [10:0] ADDR_LOG_HI = 11'h004;
  localparam logic [31:0] ID_VALUE    = 32'h5F1B_0001;

  logic irq_en;
  logic core_reset_seen;

  // Sticky core reset flag, set wins over the clear
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (core_reset_busy) begin
      core_reset_seen <= 1'b1;
    end else if (access && write && (addr == ADDR_STATUS) && wdata[0]) begin
      core_reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      irq_en <= 1'b0;
    end else if (access && write && (addr == ADDR_IRQ_EN)) begin
      irq_en <= wdata[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_en && (!log_empty || core_reset_seen);
    end
  end

  assign log_pop = access && !write && (addr == ADDR_LOG_HI);

  // Read back
  always_comb begin
    case (addr)
      ADDR_ID:     rdata = ID_VALUE;
      ADDR_STATUS: rdata = {21'd0, log_count, 1'b0, core_reset_busy, !log_empty, core_reset_seen};
      ADDR_IRQ_EN: rdata = {31'd0, irq_en};
      ADDR_LOG_LO: rdata = log_head[31:0];
      ADDR_LOG_HI: rdata = log_head[63:32];
      default:     rdata = 32'd0;
    endcase
  end

endmodule
