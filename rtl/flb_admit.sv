// ----------------------------------------------------------------
// flb_admit.sv
// Descriptor input register and admission control
// ----------------------------------------------------------------
module flb_admit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [351:0] desc_data,

  input  logic         run,
  input  logic         init_done,
  input  logic         credit,

  output logic         in_valid,
  output logic [351:0] in_desc
);

  logic accept;
  logic rate_ok;
  logic ready_next;

  assign accept = desc_valid & desc_ready;

  // Admission rule
  // A third accept in a row is refused, so the banks keep one cycle in three for maintenance.
  assign rate_ok    = ~(in_valid & accept);
  assign ready_next = run & init_done & credit & rate_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

  // Edge-0 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_desc <= desc_data;
    end
  end

endmodule
