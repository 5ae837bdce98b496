// ----------------------------------------------------------------
// flb_key.sv
// Flow key fold and signature hash
// ----------------------------------------------------------------

module flb_key
  import flb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [351:0] in_desc,

  output logic         k_valid,
  output logic [63:0]  k_sig,
  output logic [7:0]   k_base,
  output logic [1:0]   k_group,
  output logic [13:0]  k_len,
  output logic         k_pin,
  output logic [15:0]  k_tag
);

  // ----------------------------------------------------------------
  // Descriptor fields
  // ----------------------------------------------------------------

  logic [127:0] src_addr;
  logic [127:0] dst_addr;
  logic [15:0]  src_port;
  logic [15:0]  dst_port;
  logic [7:0]   protocol;
  logic         ipv6;
  logic [1:0]   group;
  logic [13:0]  length;
  logic         pin;
  logic [15:0]  tag;

  assign src_addr = in_desc[127:0];
  assign dst_addr = in_desc[255:128];
  assign src_port = in_desc[271:256];
  assign dst_port = in_desc[287:272];
  assign protocol = in_desc[295:288];
  assign ipv6     = in_desc[296];
  assign group    = in_desc[298:297];
  assign length   = in_desc[312:299];
  assign pin      = in_desc[313];
  assign tag      = in_desc[329:314];

  logic unused_reserved;

  assign unused_reserved = ^in_desc[351:330];

  // ----------------------------------------------------------------
  // Endpoints
  // ----------------------------------------------------------------

  logic [127:0] src_masked;
  logic [127:0] dst_masked;
  logic [143:0] endpoint_a;
  logic [143:0] endpoint_b;

  assign src_masked = ipv6 ? src_addr : {96'd0, src_addr[31:0]};
  assign dst_masked = ipv6 ? dst_addr : {96'd0, dst_addr[31:0]};
  assign endpoint_a = {src_masked, src_port};
  assign endpoint_b = {dst_masked, dst_port};

  // ----------------------------------------------------------------
  // Endpoint order
  // ----------------------------------------------------------------

  // The 144-bit compare is built as 9-bit chunk compares merged by a
  // four-level tree, to keep the fold stage inside one cycle.
  logic [15:0] chunk_gt;
  logic [15:0] chunk_eq;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      chunk_gt[c] = endpoint_a[9*c +: 9] > endpoint_b[9*c +: 9];
      chunk_eq[c] = endpoint_a[9*c +: 9] == endpoint_b[9*c +: 9];
    end
  end

  logic [7:0] merge8_gt;
  logic [7:0] merge8_eq;
  logic [3:0] merge4_gt;
  logic [3:0] merge4_eq;
  logic [1:0] merge2_gt;
  logic       merge2_eq;
  logic       a_above_b;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      merge8_gt[c] = chunk_gt[2*c+1] | (chunk_eq[2*c+1] & chunk_gt[2*c]);
      merge8_eq[c] = chunk_eq[2*c+1] & chunk_eq[2*c];
    end
    for (int c = 0; c < 4; c++) begin
      merge4_gt[c] = merge8_gt[2*c+1] | (merge8_eq[2*c+1] & merge8_gt[2*c]);
      merge4_eq[c] = merge8_eq[2*c+1] & merge8_eq[2*c];
    end
    for (int c = 0; c < 2; c++) begin
      merge2_gt[c] = merge4_gt[2*c+1] | (merge4_eq[2*c+1] & merge4_gt[2*c]);
    end
    merge2_eq = merge4_eq[3] & merge4_eq[2];
    a_above_b = merge2_gt[1] | (merge2_eq & merge2_gt[0]);
  end

  logic [143:0] endpoint_lo;
  logic [143:0] endpoint_hi;

  assign endpoint_lo = a_above_b ? endpoint_b : endpoint_a;
  assign endpoint_hi = a_above_b ? endpoint_a : endpoint_b;

  // ----------------------------------------------------------------
  // Fold register (edge 1)
  // ----------------------------------------------------------------

  logic         fold_valid;
  logic [298:0] fold_key;
  logic [1:0]   fold_group;
  logic [13:0]  fold_len;
  logic         fold_pin;
  logic [15:0]  fold_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    fold_key   <= {group, ipv6, protocol, endpoint_lo, endpoint_hi};
    fold_group <= group;
    fold_len   <= length;
    fold_pin   <= pin;
    fold_tag   <= tag;
  end

  // ----------------------------------------------------------------
  // Hash register (edge 2)
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    k_sig   <= sig_hash(fold_key);
    k_base  <= base_hash(fold_key);
    k_group <= fold_group;
    k_len   <= fold_len;
    k_pin   <= fold_pin;
    k_tag   <= fold_tag;
  end

endmodule
