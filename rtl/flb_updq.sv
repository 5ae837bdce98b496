// ----------------------------------------------------------------
// flb_updq.sv
// Load-update queue to the load unit
// ----------------------------------------------------------------
module flb_updq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        u8_valid,
  input  logic [5:0]  u8_port,
  input  logic [13:0] u8_len,
  input  logic        u13_valid,
  input  logic [5:0]  u13_port,
  input  logic [13:0] u13_len,

  output logic        upd_valid,
  output logic [5:0]  upd_port,
  output logic [13:0] upd_len
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][19:0] data;
  logic [1:0]             wr_index;
  logic [1:0]             rd_index;
  logic [2:0]             count;

  // ----------------------------------------------------------------
  // Head selection
  // ----------------------------------------------------------------

  // The queue drains first, then edge-13 entries, then edge-8 entries.
  logic        take_queue;
  logic        take_u13;
  logic        take_u8;
  logic        push_u13;
  logic        push_u8;
  logic [2:0]  next_count;

  always_comb begin
    take_queue = count != 3'd0;
    take_u13   = !take_queue && u13_valid;
    take_u8    = !take_queue && !u13_valid && u8_valid;
    push_u13   = u13_valid && !take_u13;
    push_u8    = u8_valid && !take_u8;
    next_count = count + 3'(push_u13) + 3'(push_u8) - 3'(take_queue);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_index  <= 2'd0;
      rd_index  <= 2'd0;
      count     <= 3'd0;
      upd_valid <= 1'b0;
    end else begin
      wr_index  <= wr_index + 2'(push_u13) + 2'(push_u8);
      rd_index  <= rd_index + 2'(take_queue);
      count     <= next_count;
      upd_valid <= take_queue || u13_valid || u8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_u13) begin
      data[wr_index] <= {u13_port, u13_len};
    end
    if (push_u8) begin
      data[wr_index + 2'(push_u13)] <= {u8_port, u8_len};
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      {upd_port, upd_len} <= data[rd_index];
    end else if (take_u13) begin
      {upd_port, upd_len} <= {u13_port, u13_len};
    end else begin
      {upd_port, upd_len} <= {u8_port, u8_len};
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // The checks start once the synchronized reset has been seen low: from a
  // random or all-ones start it reads high for the first two edges, while the
  // state it would clear is still arbitrary. Simulation alone reads this flag.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (32'(count) + 32'(push_u13) + 32'(push_u8) - 32'(take_queue) <= DEPTH);
    end
  end

endmodule
