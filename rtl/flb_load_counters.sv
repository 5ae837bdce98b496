// ----------------------------------------------------------------
// flb_load_counters.sv
// Decayed port load counters and their update lanes
// ----------------------------------------------------------------

module flb_load_counters
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [63:0]       pick_hot,
  input  logic [21:0]       pick_add,

  input  logic              upd_valid,
  input  logic [5:0]        upd_port,
  input  logic [13:0]       upd_len,

  input  logic [63:0][7:0]  weights,
  input  logic [3:0]        decay_shift,

  output logic [63:0][31:0] counts
);

  // ----------------------------------------------------------------
  // Update weight select
  // ----------------------------------------------------------------

  logic [63:0] upd_hot_next;

  always_comb begin
    upd_hot_next = '0;
    upd_hot_next[upd_port] = upd_valid;
  end

  logic [63:0] weight_hot;
  logic [13:0] weight_len;
  logic [7:0]  weight_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_hot <= '0;
    end else begin
      weight_hot <= upd_hot_next;
    end
  end

  always_ff @(posedge clk) begin
    weight_len   <= upd_len;
    weight_value <= weights[upd_port];
  end

  // ----------------------------------------------------------------
  // Update scaled length
  // ----------------------------------------------------------------

  logic [63:0] upd_hot;
  logic [21:0] upd_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_hot <= '0;
    end else begin
      upd_hot <= weight_hot;
    end
  end

  always_ff @(posedge clk) begin
    upd_add <= weight_len * weight_value;
  end

  // ----------------------------------------------------------------
  // Decay pointer
  // ----------------------------------------------------------------

  logic [63:0] decay_hot;
  logic [63:0] decay_hot_next;

  assign decay_hot_next = {decay_hot[62:0], decay_hot[63]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_hot <= 64'd1;
    end else begin
      decay_hot <= decay_hot_next;
    end
  end

  // ----------------------------------------------------------------
  // Lane operands
  // ----------------------------------------------------------------

  logic [31:0] pick_old;
  logic [31:0] weight_old;
  logic [31:0] next_old;

  always_comb begin
    pick_old   = '0;
    weight_old = '0;
    next_old   = '0;
    for (int p = 0; p < 64; p++) begin
      pick_old   = pick_old | ({32{pick_hot[p]}} & counts[p]);
      weight_old = weight_old | ({32{weight_hot[p]}} & counts[p]);
      next_old   = next_old | ({32{decay_hot_next[p]}} & counts[p]);
    end
  end

  logic decay_on;
  logic decay_on_pick;
  logic decay_on_upd;
  logic upd_on_pick;

  assign decay_on      = |decay_shift;
  assign decay_on_pick = |(decay_hot & pick_hot);
  assign decay_on_upd  = |(decay_hot & upd_hot);
  assign upd_on_pick   = |(upd_hot & pick_hot);

  // The counter under the decay pointer is kept in its own register, loaded
  // one cycle ahead with the value it will hold. This takes the 64-way read
  // out of the decay term, which sits on the longest path of every lane.
  logic [31:0] decay_value;
  logic [31:0] decay_amount;

  assign decay_amount = decay_on ? (decay_value >> decay_shift) : 32'd0;

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------

  logic [31:0] upd_value;
  logic [32:0] pick_sum;
  logic [32:0] upd_sum;
  logic [31:0] pick_lane;
  logic [31:0] upd_lane;
  logic [31:0] decay_lane;

  assign pick_sum   = 33'(pick_old) - 33'(decay_on_pick ? decay_amount : 32'd0) + 33'(pick_add) + 33'(upd_on_pick ? upd_add : 22'd0);
  assign upd_sum    = 33'(upd_value) - 33'(decay_on_upd ? decay_amount : 32'd0) + 33'(upd_add);
  assign pick_lane  = pick_sum[32] ? 32'hFFFF_FFFF : pick_sum[31:0];
  assign upd_lane   = upd_sum[32] ? 32'hFFFF_FFFF : upd_sum[31:0];
  assign decay_lane = decay_value - decay_amount;

  // ----------------------------------------------------------------
  // Counter write
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (!rst_n) begin
        counts[p] <= '0;
      end else if (pick_hot[p]) begin
        counts[p] <= pick_lane;
      end else if (upd_hot[p]) begin
        counts[p] <= upd_lane;
      end else if (decay_on && decay_hot[p]) begin
        counts[p] <= decay_lane;
      end
    end
  end

  // ----------------------------------------------------------------
  // Preloaded operands
  // ----------------------------------------------------------------

  // The update target is read one cycle early into upd_value, with the value
  // that any lane writes to it at this edge, to take the 64-way read out of
  // the update lane.
  logic weight_on_pick;
  logic weight_on_upd;
  logic weight_on_decay;

  assign weight_on_pick  = |(weight_hot & pick_hot);
  assign weight_on_upd   = |(weight_hot & upd_hot);
  assign weight_on_decay = decay_on & |(weight_hot & decay_hot);

  always_ff @(posedge clk) begin
    if (weight_on_pick) begin
      upd_value <= pick_lane;
    end else if (weight_on_upd) begin
      upd_value <= upd_lane;
    end else if (weight_on_decay) begin
      upd_value <= decay_lane;
    end else begin
      upd_value <= weight_old;
    end
  end

  // The pointer never stays on one counter, so the next one can only be
  // written by the pick or update lane in this cycle.
  logic next_on_pick;
  logic next_on_upd;

  assign next_on_pick = |(decay_hot_next & pick_hot);
  assign next_on_upd  = |(decay_hot_next & upd_hot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_value <= '0;
    end else if (next_on_pick) begin
      decay_value <= pick_lane;
    end else if (next_on_upd) begin
      decay_value <= upd_lane;
    end else begin
      decay_value <= next_old;
    end
  end

endmodule
