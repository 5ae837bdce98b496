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
  output logic             next_valid_pop,
  output logic             next_valid_stay,
  output logic [WIDTH-1:0] second_data,
  output logic             pop_takes_push,
  output logic             stay_takes_push,
  output logic             ready
);

  // The top keeps at most five commands per bank outstanding, counted from
  // its bus register, so five entries never fill. The ready flag below also
  // holds off a full queue any sender that acts on mt_ready alone.
  localparam int DEPTH    = 5;
  localparam int PTR_BITS = 3;
  localparam int COPIES   = 5;
  localparam int SPAN     = (WIDTH + COPIES - 1) / COPIES;

  logic [PTR_BITS-1:0] write_ptr;
  logic [2:0]          count;
  logic [2:0]          count_next;
  logic [1:0]          ready_seen;

  // ----------------------------------------------------------------
  // Pointers and count
  // ----------------------------------------------------------------

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end
    if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // The top registers mt_ready before it acts on it, so a command sent on
  // a ready flag reaches the queue four edges after the flag. Each of the
  // last three flags that was high may still have a command on its way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      count      <= '0;
      ready      <= 1'b0;
      ready_seen <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      count      <= count_next;
      ready      <= 4'(count_next) + 4'(ready) + 4'(ready_seen[0]) + 4'(ready_seen[1]) + 4'd1 <= 4'(DEPTH);
      ready_seen <= {ready_seen[0], ready};
    end
  end

  assign head_valid = count != 3'd0;

  // ----------------------------------------------------------------
  // Storage, clock gated per entry
  // ----------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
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

  // ----------------------------------------------------------------
  // Head read, one-hot
  // ----------------------------------------------------------------

  // The read select is one-hot and kept in several copies, each driving a
  // slice of the word, so no flop drives the whole head word.
  logic [COPIES-1:0][DEPTH-1:0] read_sel;

  for (genvar c = 0; c < COPIES; c++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_sel[c] <= DEPTH'(1);
      end else if (pop) begin
        read_sel[c] <= {read_sel[c][DEPTH-2:0], read_sel[c][DEPTH-1]};
      end
    end
  end

  always_comb begin
    head_data   = '0;
    second_data = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int e = 0; e < DEPTH; e++) begin
        head_data[i]   = head_data[i]   | (read_sel[i / SPAN][e] & entry[e][i]);
        second_data[i] = second_data[i] | (read_sel[i / SPAN][(e + DEPTH - 1) % DEPTH] & entry[e][i]);
      end
    end
  end

  // Head after this edge with and without a pop: the entry after the
  // head, the head, or the command pushed now. The row-buffer match is
  // taken for all three, and pop and push select only at the end.
  assign next_valid_pop  = count > 3'd1 || push;
  assign next_valid_stay = count != 3'd0 || push;
  assign pop_takes_push  = push && count == 3'd1;
  assign stay_takes_push = push && count == 3'd0;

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
      assert (!(push && !pop && count == 3'(DEPTH)));
      assert (!(pop && count == 3'd0));
    end
  end

endmodule
