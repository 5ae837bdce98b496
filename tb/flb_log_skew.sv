// ----------------------------------------------------------------
// flb_log_skew.sv
// Event log crossing skew for RTL runs of the bench
// ----------------------------------------------------------------

`timescale 1ns/1ps

// In simulation the synchronizer of a clear request and that of its pointer
// take two edges each, while in silicon either one may land a cycle of its
// destination clock later. On the bench's request one crossing at a time is
// forced to its own synchronizer's output one cycle late. The model is bound
// into the event log, so it reaches inside the design, and the sign-off
// bench does not list it. Builds without it run the same phases unskewed.
module flb_log_skew
  import flb_ref_pkg::*;
(
  input logic       clk,
  input logic       ring_clk,
  input logic       core_request,
  input logic [6:0] write_pointer,
  input logic       ring_request,
  input logic [6:0] read_pointer,
  input logic [6:0] count
);

  logic       core_request_late;
  logic [6:0] write_pointer_late;
  logic       ring_request_late;
  logic [6:0] read_pointer_late;

  initial flb_tb.log_skew_bound = 1'b1;

  // ----------------------------------------------------------------
  // Late copies
  // ----------------------------------------------------------------

  always @(posedge ring_clk) begin
    core_request_late  <= core_request;
    write_pointer_late <= write_pointer;
  end

  always @(posedge clk) begin
    ring_request_late <= ring_request;
    read_pointer_late <= read_pointer;
  end

  // ----------------------------------------------------------------
  // Crossing held late
  // ----------------------------------------------------------------

  always @(flb_tb.log_skew) begin
    release flb_evlog.core_clear_req_ring;
    release flb_evlog.wptr_gray_ring;
    release flb_evlog.ring_clear_req_core;
    release flb_evlog.rptr_gray_core;
    case (flb_tb.log_skew)
      SKEW_CORE_REQUEST:  force flb_evlog.core_clear_req_ring = core_request_late;
      SKEW_WRITE_POINTER: force flb_evlog.wptr_gray_ring = write_pointer_late;
      SKEW_RING_REQUEST:  force flb_evlog.ring_clear_req_core = ring_request_late;
      SKEW_READ_POINTER:  force flb_evlog.rptr_gray_core = read_pointer_late;
      default: ;
    endcase
  end

  // ----------------------------------------------------------------
  // Ring-side count
  // ----------------------------------------------------------------

  always @(posedge ring_clk) begin
    if (flb_tb.judged && count > 7'd64)
      flb_tb.fail($sformatf("event log count %0d at ring cycle %0d, skew %0d", count, flb_tb.ring_cycle,
                            flb_tb.log_skew));
  end

endmodule

// The late copies come from the flops inside the synchronizers, which the
// forces leave alone
bind flb_evlog flb_log_skew u_log_skew (
  .clk           (clk),
  .ring_clk      (ring_clk),
  .core_request  (u_sync_core_req.sync),
  .write_pointer (u_sync_wptr.sync),
  .ring_request  (u_sync_ring_req.sync),
  .read_pointer  (u_sync_rptr.sync),
  .count         (log_count)
);
