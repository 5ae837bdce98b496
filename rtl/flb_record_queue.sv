// ----------------------------------------------------------------
// flb_record_queue.sv
// Four-entry event record queue
// ----------------------------------------------------------------
module flb_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        empty,
  output logic [63:0] head,
  output logic        drop
);

  logic [63:0] entry [0:3];
  logic [1:0]  wr_index;
  logic [1:0]  rd_index;
  logic [2:0]  count;
  logic        full;
  logic        accept;
  logic        take;

  assign empty  = (count == 3'd0);
  assign full   = (count == 3'd4);
  assign take   = pop && !empty;
  assign accept = push && (!full || take);
  assign drop   = push && !accept;
  assign head   = entry[rd_index];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_index <= 2'd0;
      rd_index <= 2'd0;
      count    <= 3'd0;
    end else begin
      if (accept) begin
        wr_index <= wr_index + 2'd1;
      end
      if (take) begin
        rd_index <= rd_index + 2'd1;
      end
      count <= count + {2'd0, accept} - {2'd0, take};
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[wr_index] <= push_data;
    end
  end

endmodule
