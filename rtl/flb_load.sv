// ----------------------------------------------------------------
// flb_load.sv
// Port load unit with least loaded pick
// ----------------------------------------------------------------

module flb_load
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        pick_valid,
  input  logic [1:0]  pick_group,
  input  logic [15:0] pick_mask,
  input  logic [13:0] pick_len,
  input  logic [3:0]  pick_id,
  output logic        pick_done,
  output logic [5:0]  pick_port,
  output logic        pick_none,
  output logic [3:0]  pick_rid,

  input  logic        upd_valid,
  input  logic [5:0]  upd_port,
  input  logic [13:0] upd_len,

  input  logic        cfg_we,
  input  logic        cfg_re,
  input  logic [7:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid
);

  localparam logic [7:0] ADDR_DECAY     = 8'd128;
  localparam logic [7:0] WEIGHT_RESET   = 8'd1;
  localparam logic [3:0] DECAY_RESET    = 4'd4;

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = '0;

  // ----------------------------------------------------------------
  // Reset input register
  // ----------------------------------------------------------------

  // The partition reset arrives from a register in the top; it is taken into a
  // register here as well, so that its fan-out tree starts inside the partition.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  logic        req_valid;
  logic [1:0]  req_group;
  logic [15:0] req_mask;
  logic [13:0] req_len;
  logic [3:0]  req_id;
  logic        upd_valid_q;
  logic [5:0]  upd_port_q;
  logic [13:0] upd_len_q;
  logic        cfg_we_q;
  logic        cfg_re_q;
  logic [7:0]  cfg_addr_q;
  logic [7:0]  cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid   <= 1'b0;
      upd_valid_q <= 1'b0;
      cfg_we_q    <= 1'b0;
      cfg_re_q    <= 1'b0;
    end else begin
      req_valid   <= pick_valid;
      upd_valid_q <= upd_valid;
      cfg_we_q    <= cfg_we;
      cfg_re_q    <= cfg_re;
    end
  end

  always_ff @(posedge clk) begin
    req_group   <= pick_group;
    req_mask    <= pick_mask;
    req_len     <= pick_len;
    req_id      <= pick_id;
    upd_port_q  <= upd_port;
    upd_len_q   <= upd_len;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  logic [63:0][7:0] weights;
  logic [3:0]       decay_shift;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (!reset_n) begin
        weights[p] <= WEIGHT_RESET;
      end else if (cfg_we_q && cfg_addr_q == 8'(p)) begin
        weights[p] <= cfg_wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decay_shift <= DECAY_RESET;
    end else if (cfg_we_q && cfg_addr_q == ADDR_DECAY) begin
      decay_shift <= cfg_wdata_q[3:0];
    end
  end

  // ----------------------------------------------------------------
  // Pick and counters
  // ----------------------------------------------------------------

  // A pick reads the counters in the cycle after its input register and its
  // add lands two edges later, so it sees every pick registered three or more
  // cycles before it. No stage can be added inside this loop.
  logic [63:0][31:0] counts;
  logic              win_valid;
  logic              win_none;
  logic [1:0]        win_group;
  logic [3:0]        win_index;
  logic [3:0]        win_id;
  logic [63:0]       win_hot;
  logic [21:0]       win_add;

  flb_load_pick u_pick (
    .clk       (clk),
    .rst_n     (reset_n),
    .req_valid (req_valid),
    .req_group (req_group),
    .req_mask  (req_mask),
    .req_len   (req_len),
    .req_id    (req_id),
    .counts    (counts),
    .weights   (weights),
    .win_valid (win_valid),
    .win_none  (win_none),
    .win_group (win_group),
    .win_index (win_index),
    .win_id    (win_id),
    .win_hot   (win_hot),
    .win_add   (win_add)
  );

  flb_load_counters u_counters (
    .clk         (clk),
    .rst_n       (reset_n),
    .pick_hot    (win_hot),
    .pick_add    (win_add),
    .upd_valid   (upd_valid_q),
    .upd_port    (upd_port_q),
    .upd_len     (upd_len_q),
    .weights     (weights),
    .decay_shift (decay_shift),
    .counts      (counts)
  );

  // ----------------------------------------------------------------
  // Pick result
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_done <= 1'b0;
    end else begin
      pick_done <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_port <= {win_group, win_none ? 4'd0 : win_index};
    pick_none <= win_none;
    pick_rid  <= win_id;
  end

  // ----------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    if (cfg_addr_q[7]) begin
      read_value = (cfg_addr_q == ADDR_DECAY) ? {28'd0, decay_shift} : 32'd0;
    end else if (cfg_addr_q[6]) begin
      read_value = counts[cfg_addr_q[5:0]];
    end else begin
      read_value = {24'd0, weights[cfg_addr_q[5:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= cfg_re_q;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule
