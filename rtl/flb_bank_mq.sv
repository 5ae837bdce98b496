// ----------------------------------------------------------------
// flb_bank_mq.sv
// Bank maintenance command queue
// ----------------------------------------------------------------

module flb_bank_mq
  import flb_pkg::*;
#(
  parameter int WIDTH = 170
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [3:0]       count,
  output logic             ready
);

  localparam int PTR_BITS = 3;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [3:0]          count_next;

  // ----------------------------------------------------------------
  // Pointers and count
  // ----------------------------------------------------------------

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end
    if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  // One command may sit in the bank's entry register and one more may be on
  // the bus, besides the one the top sends on seeing ready, so three free
  // entries are needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      ready     <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      ready <= count_next <= 4'(MQ_DEPTH - 3);
    end
  end

  assign head_valid = count != 4'd0;

  // ----------------------------------------------------------------
  // Storage, clock gated per entry
  // ----------------------------------------------------------------

  logic [MQ_DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar e = 0; e < MQ_DEPTH; e++) begin : g_entry
    logic             load;
    logic             gclk;
    logic [WIDTH-1:0] stored;

    assign load = push && write_ptr == PTR_BITS'(e);

    flb_icg u_icg (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  assign head_data = entry[read_ptr];

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == 4'(MQ_DEPTH)));
      assert (!(pop && count == 4'd0));
    end
  end

endmodule
