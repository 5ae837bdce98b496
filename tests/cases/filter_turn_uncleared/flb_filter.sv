// ----------------------------------------------------------------
// flb_filter.sv
// Bad case: a turn clears neither array
// ----------------------------------------------------------------
module flb_filter
  import flb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [6:0]        cfg_age_limit,
  input  logic [15:0]       cfg_age_period,

  // Signature bytes 7:4 at edges 3 to 7
  input  logic              look_valid,
  input  logic [4:0][31:0]  stage_sig,

  // Decision at edge 8
  output logic              match,
  input  logic              put
);

  localparam int WAYS = 4;
  localparam int BITS = 256;

  localparam logic [6:0]  LIMIT_RESET  = 7'd100;
  localparam logic [15:0] PERIOD_RESET = 16'd64;
  localparam logic [15:0] ROW_RESET    = (PERIOD_RESET > 16'(SWEEP_ROW) ? PERIOD_RESET : 16'(SWEEP_ROW)) - 16'd1;

  // ----------------------------------------------------------------
  // Turn timer
  // ----------------------------------------------------------------

  // One row time is max(AGE_PERIOD, SWEEP_ROW) cycles, so a turn comes
  // every (AGE_LIMIT + 1) x 256 row times. The settings are taken at each
  // turn, and the reset values stand in while aging is off.
  logic        aging_off;
  logic [6:0]  limit_cfg;
  logic [15:0] period_cfg;
  logic [6:0]  limit_next;
  logic [15:0] row_next;
  logic [15:0] row_last;
  logic [15:0] row_left;
  logic [7:0]  row_count;
  logic [6:0]  limit_q;
  logic [6:0]  pass_count;
  logic        turn;
  logic        current;

  assign turn = row_left == 16'd0 && row_count == 8'hff && pass_count == limit_q;

  // Settings are registered twice on their way in, to keep the compares
  // off the long wires from the register block
  always_ff @(posedge clk) begin
    limit_cfg  <= cfg_age_limit;
    period_cfg <= cfg_age_period;
    aging_off  <= cfg_age_limit == 7'd0 || cfg_age_period == 16'd0;
    if (aging_off) begin
      limit_next <= LIMIT_RESET;
      row_next   <= ROW_RESET;
    end else begin
      limit_next <= limit_cfg;
      row_next   <= period_cfg > 16'(SWEEP_ROW) ? period_cfg - 16'd1 : 16'(SWEEP_ROW) - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_last   <= ROW_RESET;
      row_left   <= ROW_RESET;
      row_count  <= 8'd0;
      limit_q    <= LIMIT_RESET;
      pass_count <= 7'd0;
      current    <= 1'b0;
    end else if (turn) begin
      row_last   <= row_next;
      row_left   <= row_next;
      row_count  <= 8'd0;
      limit_q    <= limit_next;
      pass_count <= 7'd0;
      current    <= !current;
    end else if (row_left == 16'd0) begin
      row_left  <= row_last;
      row_count <= row_count + 8'd1;
      if (row_count == 8'hff) begin
        pass_count <= pass_count + 7'd1;
      end
    end else begin
      row_left <= row_left - 16'd1;
    end
  end

  // ----------------------------------------------------------------
  // Bit arrays
  // ----------------------------------------------------------------

  // The put decided at edge 8 is registered and written one edge later,
  // so the late decision drives a few flops instead of 1,024 enables.
  logic        put_q;
  logic [31:0] put_sig;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_q <= 1'b0;
    end else begin
      put_q <= put;
    end
  end

  always_ff @(posedge clk) begin
    put_sig <= stage_sig[4];
  end

  logic [1:0][WAYS-1:0][BITS-1:0] bits;

  for (genvar a = 0; a < 2; a++) begin : g_array
    logic clear;
    logic write;

    assign clear = !rst_n;
    assign write = put_q && current == 1'(a);

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      always_ff @(posedge clk) begin
        for (int i = 0; i < BITS; i++) begin
          if (clear) begin
            bits[a][w][i] <= 1'b0;
          end else if (write && put_sig[8*w +: 8] == 8'(i)) begin
            bits[a][w][i] <= 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Early read and bypass
  // ----------------------------------------------------------------

  // The bits are read at edge 3, five edges ahead of the decision. Each
  // stage then adds the put that is in flight to the array, and drops the
  // array that a turn clears, so the decision sees every put made by an
  // earlier decision. The last put is added at edge 8 from a byte compare
  // made one cycle earlier against the descriptor ahead.
  function automatic logic [1:0][WAYS-1:0] add_put(input logic [1:0][WAYS-1:0] seen,
                                                   input logic [31:0] sig);
    logic [1:0][WAYS-1:0] next;
    next = seen;
    for (int a = 0; a < 2; a++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (put_q && current == 1'(a) && put_sig[8*w +: 8] == sig[8*w +: 8]) begin
          next[a][w] = 1'b1;
        end
      end
    end
    return next;
  endfunction

  logic [1:0][WAYS-1:0] read_bits;
  logic [3:0][1:0][WAYS-1:0] seen;
  logic [WAYS-1:0]      same_next;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int w = 0; w < WAYS; w++) begin
        read_bits[a][w] = look_valid && bits[a][w][stage_sig[0][8*w +: 8]];
      end
    end
  end

  always_ff @(posedge clk) begin
    seen[0] <= add_put(read_bits, stage_sig[0]);
    for (int k = 1; k < 4; k++) begin
      seen[k] <= add_put(seen[k-1], stage_sig[k]);
    end
    for (int w = 0; w < WAYS; w++) begin
      same_next[w] <= stage_sig[3][8*w +: 8] == stage_sig[4][8*w +: 8];
    end
  end

  always_comb begin
    logic [1:0] hit;
    for (int a = 0; a < 2; a++) begin
      hit[a] = &(seen[3][a] | ({WAYS{put_q && current == 1'(a)}} & same_next));
    end
    match = |hit;
  end

endmodule
