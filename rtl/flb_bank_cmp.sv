// ----------------------------------------------------------------
// flb_bank_cmp.sv
// Per-slot signature compare for lookups
// ----------------------------------------------------------------

module flb_bank_cmp
  import flb_pkg::*;
(
  input  logic [SLOTS-1:0][79:0] row,
  input  logic [SLOTS-1:0]       parity_ok,
  input  logic [63:0]            sig,
  input  logic [SLOTS-1:0]       force_slot,
  input  logic                   force_equal,
  output logic [SLOTS-1:0]       hit,
  output logic [SLOTS-1:0]       free,
  output logic [SLOTS-1:0]       perr
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic valid;
    logic sig_equal;

    assign valid     = row[s][15];
    assign sig_equal = force_slot[s] ? force_equal : row[s][79:16] == sig;

    assign hit[s]  = valid & parity_ok[s] & sig_equal;
    assign free[s] = ~valid | ~parity_ok[s];
    assign perr[s] = valid & ~parity_ok[s];
  end

endmodule
