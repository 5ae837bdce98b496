// ----------------------------------------------------------------
// flb_bank_index.sv
// Bank row index from base and signature
// ----------------------------------------------------------------

module flb_bank_index
  import flb_pkg::*;
(
  input  logic [63:0] seed,
  input  logic [63:0] sig,
  input  logic [7:0]  base,
  output logic [7:0]  row
);

  assign row = base ^ bank_hash(seed, sig);

endmodule
