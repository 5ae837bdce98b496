// ----------------------------------------------------------------
// flb_ctrl.sv
// Ring station, registers and event log
// ----------------------------------------------------------------
module flb_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic [2:0]   ring_id,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  output logic         irq,

  // No clock gates in this block, so scan_en is not used
  input  logic         scan_en,

  // Settings
  output logic         cfg_run,
  output logic [63:0]  cfg_enable,
  output logic [6:0]   cfg_age_limit,
  output logic [15:0]  cfg_age_period,
  output logic [31:0]  cfg_rseed,
  output logic [255:0] cfg_seed,

  // Load unit registers
  output logic         ld_cfg_we,
  output logic         ld_cfg_re,
  output logic [7:0]   ld_cfg_addr,
  output logic [7:0]   ld_cfg_wdata,
  input  logic [31:0]  ld_cfg_rdata,
  input  logic         ld_cfg_rvalid,

  // Status and counters
  input  logic         st_init_done,
  input  logic         st_move_busy,
  input  logic [3:0]   st_trk_used,
  input  logic         inc_learned,
  input  logic         inc_not_learned,
  input  logic         inc_move_ok,
  input  logic         inc_move_fail,
  input  logic         inc_failover,
  input  logic         inc_desc,
  input  logic [2:0]   inc_aged,
  input  logic [2:0]   inc_parity,

  // Event records
  input  logic [5:0]   ev_valid,
  input  logic [383:0] ev_data
);

  localparam int SOURCES = 6;

  // ----------------------------------------------------------------
  // Record queues
  // ----------------------------------------------------------------
  logic [SOURCES-1:0] queue_empty;
  logic [SOURCES-1:0] queue_pop;
  logic [SOURCES-1:0] queue_drop;
  logic [63:0]        queue_head [0:SOURCES-1];

  for (genvar i = 0; i < SOURCES; i++) begin : g_queue
    flb_record_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (ev_valid[i]),
      .push_data (ev_data[64*i +: 64]),
      .pop       (queue_pop[i]),
      .empty     (queue_empty[i]),
      .head      (queue_head[i]),
      .drop      (queue_drop[i])
    );
  end

  // ----------------------------------------------------------------
  // Round robin drain
  // ----------------------------------------------------------------
  logic [2:0]  turn;
  logic [2:0]  grant;
  logic        grant_valid;
  logic [63:0] record;
  logic        record_drop;

  logic [3:0] source;

  // Scan from the far end so the nearest source after the turn wins
  always_comb begin
    grant       = turn;
    grant_valid = 1'b0;
    source      = 4'd0;
    for (int k = SOURCES - 1; k >= 0; k--) begin
      source = {1'b0, turn} + 4'(k);
      if (source >= 4'(SOURCES)) begin
        source = source - 4'(SOURCES);
      end
      for (int i = 0; i < SOURCES; i++) begin
        if (source == 4'(i) && !queue_empty[i]) begin
          grant       = 3'(i);
          grant_valid = 1'b1;
        end
      end
    end
  end

  always_comb begin
    queue_pop = '0;
    record    = 64'd0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant == 3'(i)) begin
        queue_pop[i] = grant_valid;
        record       = queue_head[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 3'd0;
    end else if (grant_valid) begin
      turn <= (grant == 3'(SOURCES - 1)) ? 3'd0 : grant + 3'd1;
    end
  end

  // Drops this cycle, at most one per queue plus one at the log
  logic [2:0] drop_count;

  always_comb begin
    drop_count = {2'd0, record_drop};
    for (int i = 0; i < SOURCES; i++) begin
      drop_count = drop_count + {2'd0, queue_drop[i]};
    end
  end

  // ----------------------------------------------------------------
  // Event log
  // ----------------------------------------------------------------
  logic        core_discard;
  logic        core_discard_ack;
  logic        log_pop;
  logic        log_empty;
  logic [6:0]  log_count;
  logic [63:0] log_head;
  logic        core_reset_busy;
  logic        ring_clear_open;
  logic        ring_hold;

  flb_evlog u_evlog (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (grant_valid),
    .rec_data         (record),
    .rec_drop         (record_drop),
    .core_discard     (core_discard),
    .core_discard_ack (core_discard_ack),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .pop              (log_pop),
    .log_empty        (log_empty),
    .log_count        (log_count),
    .log_head         (log_head),
    .core_reset_busy  (core_reset_busy),
    .ring_clear_open  (ring_clear_open),
    .ring_hold        (ring_hold)
  );

  // ----------------------------------------------------------------
  // Ring station and ring-side registers
  // ----------------------------------------------------------------
  logic        reg_access;
  logic        reg_write;
  logic [10:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        core_start;
  logic        core_idle;
  logic [31:0] core_rdata;

  flb_ring_station u_station (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_id          (ring_id),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .core_start       (core_start),
    .core_idle        (core_idle),
    .core_rdata       (core_rdata),
    .core_reset_busy  (core_reset_busy),
    .core_path_closed (!ring_hold)
  );

  flb_ring_regs u_ring_regs (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .access          (reg_access),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .log_empty       (log_empty),
    .log_count       (log_count),
    .log_head        (log_head),
    .log_pop         (log_pop),
    .core_reset_busy (core_reset_busy),
    .irq             (irq)
  );

  // ----------------------------------------------------------------
  // Core-side registers
  // ----------------------------------------------------------------
  logic        cr_req;
  logic        cr_write;
  logic [10:0] cr_addr;
  logic [31:0] cr_wdata;
  logic        cr_done;
  logic [31:0] cr_rdata;

  flb_reg_bridge u_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_clear_open (ring_clear_open),
    .start           (core_start),
    .start_write     (reg_write),
    .start_addr      (reg_addr),
    .start_wdata     (reg_wdata),
    .idle            (core_idle),
    .rdata           (core_rdata),
    .clk             (clk),
    .rst_n           (rst_n),
    .discard         (core_discard),
    .discard_ack     (core_discard_ack),
    .cr_req          (cr_req),
    .cr_write        (cr_write),
    .cr_addr         (cr_addr),
    .cr_wdata        (cr_wdata),
    .cr_done         (cr_done),
    .cr_rdata        (cr_rdata)
  );

  flb_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .cr_req          (cr_req),
    .cr_write        (cr_write),
    .cr_addr         (cr_addr),
    .cr_wdata        (cr_wdata),
    .cr_done         (cr_done),
    .cr_rdata        (cr_rdata),
    .cfg_run         (cfg_run),
    .cfg_enable      (cfg_enable),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_age_period  (cfg_age_period),
    .cfg_rseed       (cfg_rseed),
    .cfg_seed        (cfg_seed),
    .ld_cfg_we       (ld_cfg_we),
    .ld_cfg_re       (ld_cfg_re),
    .ld_cfg_addr     (ld_cfg_addr),
    .ld_cfg_wdata    (ld_cfg_wdata),
    .ld_cfg_rdata    (ld_cfg_rdata),
    .ld_cfg_rvalid   (ld_cfg_rvalid),
    .st_init_done    (st_init_done),
    .st_move_busy    (st_move_busy),
    .st_trk_used     (st_trk_used),
    .inc_learned     (inc_learned),
    .inc_not_learned (inc_not_learned),
    .inc_move_ok     (inc_move_ok),
    .inc_move_fail   (inc_move_fail),
    .inc_failover    (inc_failover),
    .inc_desc        (inc_desc),
    .inc_aged        (inc_aged),
    .inc_parity      (inc_parity),
    .inc_log_drop    (drop_count)
  );

endmodule
