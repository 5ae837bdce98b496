// ----------------------------------------------------------------
// flb_filter.sv
// Signature filter of hash-decided flows
// ----------------------------------------------------------------
module flb_filter
  import flb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0]     look_sig,
  output logic [FILT-1:0] look_hit,

  input  logic            put,
  input  logic [63:0]     put_sig,
  output logic [3:0]      put_index
);

  logic [FILT-1:0]       valid;
  logic [FILT-1:0][63:0] sig;
  logic [3:0]            wr_index;

  // Match
  always_comb begin
    for (int i = 0; i < FILT; i++) begin
      look_hit[i] = valid[i] && (sig[i] == look_sig);
    end
  end

  assign put_index = wr_index;

  // Round-robin write, oldest overwritten
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      wr_index <= 4'd0;
    end else if (put) begin
      valid[wr_index] <= 1'b1;
      wr_index        <= wr_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (put) begin
      sig[wr_index] <= put_sig;
    end
  end

endmodule
