// ----------------------------------------------------------------
// flb_evlog.sv
// Bad case: a core reset clears the write pointer at once
// ----------------------------------------------------------------
module flb_evlog (
  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_drop,
  output logic        core_discard,
  output logic        core_discard_ack,

  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pop,
  output logic        log_empty,
  output logic [6:0]  log_count,
  output logic [63:0] log_head,
  output logic        core_reset_busy,
  output logic        ring_clear_open,
  output logic        ring_hold
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Crossings
  // ----------------------------------------------------------------
  logic [6:0] wptr_gray;
  logic [6:0] rptr_gray;
  logic [6:0] wptr_gray_ring;
  logic [6:0] rptr_gray_core;
  logic       core_clear_req;
  logic       core_clear_ack;
  logic       ring_clear_req;
  logic       ring_clear_ack;
  logic       core_clear_req_ring;
  logic       core_clear_ack_ring;
  logic       ring_clear_req_core;
  logic       ring_clear_ack_core;

  flb_sync #(.WIDTH(7)) u_sync_wptr (
    .clk (ring_clk),
    .d   (wptr_gray),
    .q   (wptr_gray_ring)
  );

  flb_sync #(.WIDTH(7)) u_sync_rptr (
    .clk (clk),
    .d   (rptr_gray),
    .q   (rptr_gray_core)
  );

  flb_sync u_sync_core_req (
    .clk (ring_clk),
    .d   (core_clear_req),
    .q   (core_clear_req_ring)
  );

  flb_sync u_sync_core_ack (
    .clk (ring_clk),
    .d   (core_clear_ack),
    .q   (core_clear_ack_ring)
  );

  flb_sync u_sync_ring_req (
    .clk (clk),
    .d   (ring_clear_req),
    .q   (ring_clear_req_core)
  );

  flb_sync u_sync_ring_ack (
    .clk (clk),
    .d   (ring_clear_ack),
    .q   (ring_clear_ack_core)
  );

  // ----------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------
  logic [6:0] wptr;
  logic [6:0] wptr_next;
  logic       core_hold;
  logic       wptr_clear;
  logic       log_full;
  logic       write_record;

  // A pointer that jumps by several steps crosses only while the other
  // side is known to hold: each side clears its own pointer once it has
  // seen the other side's answer (the ring's acknowledge or request, the
  // core's acknowledge or request), never at its reset, and drops its own
  // request only in a later cycle, once the cleared pointer stands.

  // Own clear request, set by reset and held until the ring acknowledges
  // and the write pointer has been cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_clear_req <= 1'b1;
    end else if (ring_clear_ack_core && wptr == 7'd0) begin
      core_clear_req <= 1'b0;
    end
  end

  // Answer to the ring's clear request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_clear_ack <= 1'b0;
    end else begin
      core_clear_ack <= ring_clear_req_core;
    end
  end

  // The read pointer is ignored until both handshakes have closed.
  assign core_hold = core_clear_req | ring_clear_ack_core | ring_clear_req_core | core_clear_ack;
  assign core_discard = core_clear_req | ring_clear_req_core | core_clear_ack;

  // Discarded register requests are acknowledged only while the ring holds,
  // so that during a core reset the ring sees the reset before the answer.
  assign core_discard_ack = (core_clear_req & ring_clear_ack_core) | ring_clear_req_core | core_clear_ack;

  // The ring holds while its acknowledge of the core's request or its own
  // request is seen here.
  assign wptr_clear   = ring_clear_ack_core | ring_clear_req_core;
  assign log_full     = ((wptr ^ from_gray(rptr_gray_core)) == 7'b1000000);
  assign write_record = rec_valid && !core_hold && !log_full;
  assign rec_drop     = rec_valid && !write_record;
  assign wptr_next    = !rst_n ? 7'd0 : wptr_clear ? 7'd0 : wptr + {6'd0, write_record};

  // No reset: a core reset keeps the pointer until the ring holds.
  always_ff @(posedge clk) begin
    wptr      <= wptr_next;
    wptr_gray <= to_gray(wptr_next);
  end

  // ----------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------
  logic [6:0] rptr;
  logic [6:0] rptr_next;
  logic       rptr_clear;
  logic       core_req_seen;
  logic [6:0] fill;

  // Own clear request, set by reset and held until the core acknowledges
  // and the read pointer has been cleared
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_clear_req <= 1'b1;
    end else if (core_clear_ack_ring && rptr == 7'd0) begin
      ring_clear_req <= 1'b0;
    end
  end

  // The acknowledge waits one extra ring cycle. A register access toggled just before
  // the core reset was seen then reaches the core while it still discards requests.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_req_seen  <= 1'b0;
      ring_clear_ack <= 1'b0;
    end else begin
      core_req_seen  <= core_clear_req_ring;
      ring_clear_ack <= core_req_seen;
    end
  end

  assign core_reset_busy = core_clear_req_ring | core_req_seen | ring_clear_ack;
  assign ring_hold       = ring_clear_req | core_clear_ack_ring | core_reset_busy;
  assign ring_clear_open = ring_clear_req;

  // The core holds while its acknowledge of the ring's request or its own
  // request is seen here.
  assign rptr_clear = core_clear_ack_ring | core_clear_req_ring;
  assign fill       = ring_hold ? 7'd0 : from_gray(wptr_gray_ring) - rptr;
  assign log_empty  = (fill == 7'd0);
  assign log_count  = fill;
  assign rptr_next  = rptr_clear ? 7'd0 : !ring_rst_n ? rptr : rptr + {6'd0, pop && !log_empty};

  // No reset: a ring reset keeps the pointer until the core holds.
  always_ff @(posedge ring_clk) begin
    rptr      <= rptr_next;
    rptr_gray <= to_gray(rptr_next);
  end

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------
  // The read address is the next pointer, so the new head record is already on
  // rdata in the cycle after a pop.
  logic [63:0] head_word;

  flb_sram_event u_sram (
    .wclk  (clk),
    .we    (write_record),
    .waddr (wptr[5:0]),
    .wdata (rec_data),
    .rclk  (ring_clk),
    .re    (ring_rst_n),
    .raddr (rptr_next[5:0]),
    .rdata (head_word)
  );

  assign log_head = log_empty ? 64'd0 : head_word;

endmodule
