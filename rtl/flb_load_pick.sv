// ----------------------------------------------------------------
// flb_load_pick.sv
// Least loaded port search over one group
// ----------------------------------------------------------------

module flb_load_pick
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req_valid,
  input  logic [1:0]        req_group,
  input  logic [15:0]       req_mask,
  input  logic [13:0]       req_len,
  input  logic [3:0]        req_id,

  input  logic [63:0][31:0] counts,
  input  logic [63:0][7:0]  weights,

  output logic              win_valid,
  output logic              win_none,
  output logic [1:0]        win_group,
  output logic [3:0]        win_index,
  output logic [3:0]        win_id,
  output logic [63:0]       win_hot,
  output logic [21:0]       win_add
);

  // Lowest of four 33-bit keys, ties to the lower position. Every pair is
  // compared at once so the result costs one compare and an AND.
  function automatic logic [3:0] least_of_four(input logic [3:0][32:0] keys);
    logic [3:0] winner;
    winner = 4'b1111;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        if (l < k && keys[l] <= keys[k]) begin
          winner[k] = 1'b0;
        end
        if (l > k && keys[l] < keys[k]) begin
          winner[k] = 1'b0;
        end
      end
    end
    return winner;
  endfunction

  function automatic logic [1:0] encode_four(input logic [3:0] onehot);
    logic [1:0] code;
    code = '0;
    for (int k = 0; k < 4; k++) begin
      code = code | ({2{onehot[k]}} & 2'(k));
    end
    return code;
  endfunction

  // ----------------------------------------------------------------
  // Group read and quad minimum (cycle A)
  // ----------------------------------------------------------------

  // An ineligible port gets key bit 32 set, so it loses to every eligible
  // port, including one whose counter has saturated at all ones.
  logic [15:0][32:0] candidate_key;
  logic [15:0][7:0]  candidate_weight;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      candidate_key[i]    = {~req_mask[i], counts[{req_group, 4'(i)}]};
      candidate_weight[i] = weights[{req_group, 4'(i)}];
    end
  end

  logic [3:0][3:0]  quad_hot_next;
  logic [3:0][32:0] quad_key_next;
  logic [3:0][7:0]  quad_weight_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_hot_next[q]    = least_of_four(candidate_key[4*q +: 4]);
      quad_key_next[q]    = '0;
      quad_weight_next[q] = '0;
      for (int k = 0; k < 4; k++) begin
        quad_key_next[q]    = quad_key_next[q] | ({33{quad_hot_next[q][k]}} & candidate_key[4*q+k]);
        quad_weight_next[q] = quad_weight_next[q] | ({8{quad_hot_next[q][k]}} & candidate_weight[4*q+k]);
      end
    end
  end

  logic             a_valid;
  logic             a_none;
  logic [1:0]       a_group;
  logic [13:0]      a_len;
  logic [3:0]       a_id;
  logic [3:0][3:0]  a_quad_hot;
  logic [3:0][32:0] a_quad_key;
  logic [3:0][7:0]  a_quad_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_none        <= ~|req_mask;
    a_group       <= req_group;
    a_len         <= req_len;
    a_id          <= req_id;
    a_quad_hot    <= quad_hot_next;
    a_quad_key    <= quad_key_next;
    a_quad_weight <= quad_weight_next;
  end

  // ----------------------------------------------------------------
  // Final minimum and scaled length (cycle B)
  // ----------------------------------------------------------------

  logic [3:0]       final_hot;
  logic [3:0][21:0] quad_product;
  logic [21:0]      add_next;
  logic [3:0]       port_hot;
  logic [63:0]      hot_next;

  always_comb begin
    final_hot = least_of_four(a_quad_key);
    add_next  = '0;
    port_hot  = '0;
    for (int q = 0; q < 4; q++) begin
      quad_product[q] = a_len * a_quad_weight[q];
      add_next        = add_next | ({22{final_hot[q]}} & quad_product[q]);
      port_hot        = port_hot | ({4{final_hot[q]}} & a_quad_hot[q]);
    end
  end

  always_comb begin
    hot_next = '0;
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        hot_next[{a_group, 2'(q), 2'(k)}] = a_valid & ~a_none & final_hot[q] & a_quad_hot[q][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_hot   <= '0;
    end else begin
      win_valid <= a_valid;
      win_hot   <= hot_next;
    end
  end

  always_ff @(posedge clk) begin
    win_none  <= a_none;
    win_group <= a_group;
    win_index <= {encode_four(final_hot), encode_four(port_hot)};
    win_id    <= a_id;
    win_add   <= add_next;
  end

endmodule
