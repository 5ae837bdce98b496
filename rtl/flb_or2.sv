// ----------------------------------------------------------------
// flb_or2.sv
// Named two-input OR cell
// ----------------------------------------------------------------
module flb_or2 (
  input  logic a,
  input  logic b,
  output logic y
);

  // Kept as one library cell so that a metal-only change can rewire an input.
  OR2x2_ASAP7_75t_R u_or (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
