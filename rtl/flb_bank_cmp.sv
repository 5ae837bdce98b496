// ----------------------------------------------------------------
// flb_bank_cmp.sv
// Per-slot signature compare and parity check
// ----------------------------------------------------------------

module flb_bank_cmp
  import flb_pkg::*;
(
  input  logic [SLOTS-1:0][79:0] row,
  input  logic [63:0]            sig,
  output logic [SLOTS-1:0]       hit,
  output logic [SLOTS-1:0]       free,
  output logic [SLOTS-1:0]       perr
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic valid;
    logic parity_ok;
    logic sig_equal;

    assign valid     = row[s][15];
    assign parity_ok = ~^row[s];
    assign sig_equal = row[s][79:16] == sig;

    assign hit[s]  = valid & parity_ok & sig_equal;
    assign free[s] = ~valid | ~parity_ok;
    assign perr[s] = valid & ~parity_ok;
  end

endmodule
