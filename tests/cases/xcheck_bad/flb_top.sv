// ----------------------------------------------------------------
// flb_top.sv
// Bad case: desc_ready from a flop never reset
// ----------------------------------------------------------------

module flb_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [351:0] desc_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data,
  input  logic [63:0]  link_up,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic [2:0]   ring_id,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  output logic         irq,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic ready_q;

  always_ff @(posedge clk) ready_q <= ready_q;

  assign desc_ready     = ready_q;
  assign dec_valid      = 1'b0;
  assign dec_data       = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;
  assign irq            = 1'b0;
  assign scan_out       = '0;

endmodule
