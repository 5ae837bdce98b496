// ----------------------------------------------------------------
// flb_age_sweep.sv
// Aging sweep timer and per-slot age update
// ----------------------------------------------------------------

module flb_age_sweep
  import flb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    enable,
  input  logic [15:0]             age_period,
  input  logic [6:0]              age_limit,
  input  logic                    done,
  output logic                    pending,
  output logic [7:0]              row,
  output logic [7:0]              row_after,

  input  logic [SLOTS-1:0][15:0]  row_bind,
  input  logic [SLOTS-1:0]        row_parity_ok,
  output logic [SLOTS-1:0][15:0]  new_bind,
  output logic [SLOTS-1:0]        report,
  output logic [SLOTS-1:0]        parity_bad
);

  // ----------------------------------------------------------------
  // Period and row pointer
  // ----------------------------------------------------------------

  // The timer is loaded with the period when a row starts and runs while
  // that row is read and written, so the row's own cycles do not add to the
  // period. A row that is still open at the end of the period delays the
  // next start to the cycle after its write, and the count goes on from
  // that start.
  logic [15:0] left;
  logic        running;
  logic        due;
  logic        start;

  assign running = enable && age_period != 16'd0;
  assign due     = left[15:1] == 15'd0;
  assign start   = running && due && (!pending || done);

  // The row after the current one is kept in its own flops, because it
  // is compared with the row-buffer tags in the cycle the sweep ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left      <= '0;
      pending   <= 1'b0;
      row       <= '0;
      row_after <= 8'd1;
    end else begin
      if (start || !running) begin
        left <= age_period;
      end else if (!due) begin
        left <= left - 16'd1;
      end

      if (start) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end

      if (done) begin
        row       <= row_after;
        row_after <= row_after + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Slot update
  // ----------------------------------------------------------------

  // An incremented age reaches the limit when the stored age is at least
  // the limit less one, or is saturated, so the compare does not wait for
  // the increment. The limit less one is taken from flops.
  logic       aging_on;
  logic [6:0] limit_less;

  assign aging_on = age_limit != 7'd0;

  always_ff @(posedge clk) begin
    limit_less <= age_limit - 7'd1;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [15:0] binding;
    logic        valid;
    logic        pinned;
    logic        parity_ok;
    logic [6:0]  age;
    logic [6:0]  age_next;
    (* keep *)
    logic        evict_n;
    logic        evict;
    logic [15:0] bind_next;

    assign binding   = row_bind[s];
    assign valid     = binding[15];
    assign pinned    = binding[14];
    assign age       = binding[7:1];
    assign parity_ok = row_parity_ok[s];

    assign age_next = (!aging_on || age == 7'd127) ? age : age + 7'd1;

    // Kept active low beside pinned: stepping B gates it with one spare NOR2
    // per slot, evict = NOR2(evict_n, pinned), so that pinned slots stay.
    assign evict_n = ~(aging_on & valid & parity_ok & (age == 7'd127 || age >= limit_less));
    assign evict   = ~evict_n;

    assign parity_bad[s] = valid & ~parity_ok;
    assign report[s]     = evict | parity_bad[s];

    // Parity is updated by the bits that change, so a bad slot stays bad
    always_comb begin
      bind_next      = binding;
      bind_next[7:1] = (valid && parity_ok) ? age_next : age;
      if (report[s]) begin
        bind_next[15] = 1'b0;
      end
      bind_next[0] = binding[0] ^ (^(binding[15:1] ^ bind_next[15:1]));
    end

    assign new_bind[s] = bind_next;
  end

endmodule
