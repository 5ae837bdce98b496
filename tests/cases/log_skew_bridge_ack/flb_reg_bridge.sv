// ----------------------------------------------------------------
// flb_reg_bridge.sv
// Bad case: discarded requests acknowledged at once
// ----------------------------------------------------------------
module flb_reg_bridge (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_clear_open,
  input  logic        start,
  input  logic        start_write,
  input  logic [10:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        idle,
  output logic [31:0] rdata,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        discard,
  input  logic        discard_ack,
  output logic        cr_req,
  output logic        cr_write,
  output logic [10:0] cr_addr,
  output logic [31:0] cr_wdata,
  input  logic        cr_done,
  input  logic [31:0] cr_rdata
);

  // ----------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------
  logic        req_toggle;
  logic        ack_toggle;
  logic        ack_toggle_ring;
  logic        held_write;
  logic [10:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;

  // The toggle is cleared from the second cycle of a ring reset on, once the
  // core is discarding requests, so the clear can never look like a new request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_clear_open) begin
        req_toggle <= 1'b0;
      end
    end else if (start) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_write <= start_write;
      held_addr  <= start_addr;
      held_wdata <= start_wdata;
    end
  end

  flb_sync u_sync_ack (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_toggle_ring)
  );

  assign idle  = (ack_toggle_ring == req_toggle);
  assign rdata = held_rdata;

  // ----------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------
  logic req_toggle_core;
  logic pending;
  logic busy;

  flb_sync u_sync_req (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_toggle_core)
  );

  assign pending = (req_toggle_core != ack_toggle);

  // While either log clear is open, requests are acknowledged without being
  // executed, and the ring side answers them with a NACK. During a core reset
  // the acknowledge waits until the ring has acknowledged the core's clear
  // request, so the ring never sees it before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      cr_req <= 1'b0;
    end else if (discard) begin
      if (discard) begin
        ack_toggle <= req_toggle_core;
      end
      busy       <= 1'b0;
      cr_req     <= 1'b0;
    end else begin
      cr_req <= pending && !busy;
      if (pending && !busy) begin
        busy <= 1'b1;
      end else if (busy && cr_done) begin
        busy       <= 1'b0;
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Held bus, stable for two core cycles before the toggle arrives
  always_ff @(posedge clk) begin
    if (pending && !busy) begin
      cr_write <= held_write;
      cr_addr  <= held_addr;
      cr_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && cr_done) begin
      held_rdata <= cr_rdata;
    end
  end

endmodule
