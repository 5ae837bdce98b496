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

  // A put is held in a stage register for one cycle and then written, so
  // the late put decision drives four flops instead of a whole entry. The
  // stage stands in for the entry it will overwrite.
  logic        stage_valid;
  logic [3:0]  stage_index;
  logic [63:0] stage_sig;

  // Match
  always_comb begin
    for (int i = 0; i < FILT; i++) begin
      if (stage_valid && stage_index == 4'(i)) begin
        look_hit[i] = stage_sig == look_sig;
      end else begin
        look_hit[i] = valid[i] && sig[i] == look_sig;
      end
    end
  end

  assign put_index = wr_index;

  // Round-robin write, oldest overwritten
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      wr_index    <= 4'd0;
      valid       <= '0;
    end else begin
      stage_valid <= put;
      if (put) begin
        wr_index <= wr_index + 4'd1;
      end
      if (stage_valid) begin
        valid[stage_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= wr_index;
    stage_sig   <= put_sig;
    if (stage_valid) begin
      sig[stage_index] <= stage_sig;
    end
  end

endmodule
