// ----------------------------------------------------------------
// flb_outbuf.sv
// Decision output buffer and descriptor credit
// ----------------------------------------------------------------
module flb_outbuf
  import flb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        accept,

  input  logic        dr_valid,
  input  logic [31:0] dr_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,

  output logic        credit
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  // The output pair holds two of the OB_DEPTH entries and the store the rest.
  // Pointers are 5 bits wide, which covers OB_DEPTH up to 33.
  localparam int         STORE_DEPTH = OB_DEPTH - 2;
  localparam logic [4:0] STORE_LAST  = 5'(STORE_DEPTH - 1);
  localparam logic [4:0] STORE_FULL  = 5'(STORE_DEPTH);

  // The accept strobe reaches the owed count two edges after acceptance and desc_ready
  // follows credit one edge later, so up to three accepts (two in any three cycles) are
  // not yet counted when desc_ready rises. Three entries are held back for them.
  localparam logic [4:0] OWED_LIMIT  = 5'(OB_DEPTH - 3);

  logic [31:0] store [STORE_DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [4:0]  store_count;
  logic        store_empty;
  logic        push;
  logic        pop;

  logic        head_valid;
  logic [31:0] head_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        head_load;
  logic        refill;
  logic [31:0] refill_data;
  logic [31:0] store_head;

  logic        accept_q;
  logic        transfer_q;
  logic [4:0]  owed;
  logic [4:0]  owed_next;

  // ----------------------------------------------------------------
  // Refill of the output pair
  // ----------------------------------------------------------------

  // Store head
  always_comb begin
    store_head = 32'd0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (read_ptr == 5'(i)) begin
        store_head = store[i];
      end
    end
  end

  // Refill depends on registered state only. A decision bypasses the store while the
  // store is empty, so an idle buffer shows it on dec_valid one edge after dr_valid.
  assign store_empty = (store_count == 5'd0);
  assign refill      = ~skid_valid & (~store_empty | dr_valid);
  assign refill_data = store_empty ? dr_data : store_head;
  assign pop         = ~skid_valid & ~store_empty;
  assign push        = dr_valid & (skid_valid | ~store_empty);

  // ----------------------------------------------------------------
  // Entry store
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= dr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
    end else if (push) begin
      write_ptr <= (write_ptr == STORE_LAST) ? 5'd0 : write_ptr + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 5'd0;
    end else if (pop) begin
      read_ptr <= (read_ptr == STORE_LAST) ? 5'd0 : read_ptr + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= 5'd0;
    end else begin
      store_count <= store_count + 5'(push) - 5'(pop);
    end
  end

  // ----------------------------------------------------------------
  // Output pair
  // ----------------------------------------------------------------

  // dec_ready reaches only the load enables and valid bits of this pair and the transfer
  // flop of the credit count. The skid entry loads refill_data whenever it is empty.
  assign head_load = ~head_valid | dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= skid_valid | refill;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : refill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= head_valid & ~dec_ready & (skid_valid | refill);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= refill_data;
    end
  end

  assign dec_valid = head_valid;
  assign dec_data  = head_data;

  // ----------------------------------------------------------------
  // Credit
  // ----------------------------------------------------------------

  // Descriptors accepted and not yet taken by the sink
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q   <= 1'b0;
      transfer_q <= 1'b0;
    end else begin
      accept_q   <= accept;
      transfer_q <= head_valid & dec_ready;
    end
  end

  assign owed_next = owed + 5'(accept_q) - 5'(transfer_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= 5'd0;
      credit <= 1'b0;
    end else begin
      owed   <= owed_next;
      credit <= (owed_next <= OWED_LIMIT);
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
      assert (!(push && store_count == STORE_FULL));
      assert (!(skid_valid && !head_valid));
      assert (owed <= 5'(OB_DEPTH));
      assert (!(owed == 5'd0 && transfer_q && !accept_q));
    end
  end

endmodule
