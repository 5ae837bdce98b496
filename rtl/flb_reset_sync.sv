// ----------------------------------------------------------------
// flb_reset_sync.sv
// Synchronous reset synchronizer, active low
// ----------------------------------------------------------------
module flb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // The kit's scan flops have no asynchronous clear, so the raw reset is sampled
  // at D. Assertion and release both take two edges, and the clock must be running
  // for the reset to reach the logic.
  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  assign rst_n_out = sync;

endmodule
