// ----------------------------------------------------------------
// flb_core_regs.sv
// Core-side settings, status and counters
// ----------------------------------------------------------------
module flb_core_regs
  import flb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Access from the bridge
  input  logic         cr_req,
  input  logic         cr_write,
  input  logic [10:0]  cr_addr,
  input  logic [31:0]  cr_wdata,
  output logic         cr_done,
  output logic [31:0]  cr_rdata,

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

  // Status and counter strobes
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
  input  logic [2:0]   inc_log_drop
);

  // ----------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------
  localparam logic [10:0] ADDR_CTRL       = 11'h100;
  localparam logic [10:0] ADDR_CSTATUS    = 11'h101;
  localparam logic [10:0] ADDR_ENABLE_LO  = 11'h102;
  localparam logic [10:0] ADDR_ENABLE_HI  = 11'h103;
  localparam logic [10:0] ADDR_AGE_LIMIT  = 11'h104;
  localparam logic [10:0] ADDR_AGE_PERIOD = 11'h105;
  localparam logic [10:0] ADDR_RSEED      = 11'h106;
  localparam logic [10:0] ADDR_SEED_BASE  = 11'h108;
  localparam logic [10:0] ADDR_CNT_BASE   = 11'h120;
  localparam logic [10:0] ADDR_DECAY      = 11'h280;
  localparam int          COUNTERS        = 9;

  logic write;
  logic seed_hit;
  logic count_hit;
  logic weight_hit;
  logic load_hit;
  logic decay_hit;
  logic [3:0] count_index;

  assign write       = cr_req && cr_write;
  assign seed_hit    = (cr_addr[10:3] == ADDR_SEED_BASE[10:3]);
  assign count_index = cr_addr[3:0];
  assign count_hit   = (cr_addr[10:4] == ADDR_CNT_BASE[10:4]) && (count_index < 4'(COUNTERS));
  assign weight_hit  = (cr_addr[10:6] == 5'b01000);
  assign load_hit    = (cr_addr[10:6] == 5'b01001);
  assign decay_hit   = (cr_addr == ADDR_DECAY);

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_run        <= 1'b0;
      cfg_enable     <= {64{1'b1}};
      cfg_age_limit  <= 7'd100;
      cfg_age_period <= 16'd64;
      cfg_rseed      <= 32'h9E3779B9;
      for (int b = 0; b < 4; b++) begin
        cfg_seed[64*b +: 64] <= default_seed(b);
      end
    end else if (write) begin
      case (cr_addr)
        ADDR_CTRL:       cfg_run               <= cr_wdata[0];
        ADDR_ENABLE_LO:  cfg_enable[31:0]      <= cr_wdata;
        ADDR_ENABLE_HI:  cfg_enable[63:32]     <= cr_wdata;
        ADDR_AGE_LIMIT:  cfg_age_limit         <= cr_wdata[6:0];
        ADDR_AGE_PERIOD: cfg_age_period        <= cr_wdata[15:0];
        ADDR_RSEED:      cfg_rseed             <= cr_wdata;
        default: begin
          // Seed words are written through constant part-selects, because the
          // netlist read from a variable-base select writes zero to words 1 to 7.
          for (int w = 0; w < 8; w++) begin
            if (seed_hit && cr_addr[2:0] == 3'(w)) begin
              cfg_seed[32*w +: 32] <= cr_wdata;
            end
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------
  logic [31:0] counter [0:COUNTERS-1];
  logic [2:0]  increment [0:COUNTERS-1];

  assign increment[0] = {2'd0, inc_learned};
  assign increment[1] = {2'd0, inc_not_learned};
  assign increment[2] = {2'd0, inc_move_ok};
  assign increment[3] = {2'd0, inc_move_fail};
  assign increment[4] = {2'd0, inc_failover};
  assign increment[5] = inc_aged;
  assign increment[6] = inc_parity;
  assign increment[7] = inc_log_drop;
  assign increment[8] = {2'd0, inc_desc};

  // Saturating at all ones
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if ({1'b0, counter[i]} + {30'd0, increment[i]} > 33'h0_FFFF_FFFF) begin
        counter[i] <= 32'hFFFF_FFFF;
      end else begin
        counter[i] <= counter[i] + {29'd0, increment[i]};
      end
    end
  end

  // ----------------------------------------------------------------
  // Load unit forwarding
  // ----------------------------------------------------------------
  // LOAD(p) is read only, so only WEIGHT and DECAY writes are passed on.
  logic load_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_cfg_we <= 1'b0;
      ld_cfg_re <= 1'b0;
    end else begin
      ld_cfg_we <= write && (weight_hit || decay_hit);
      ld_cfg_re <= cr_req && !cr_write && (weight_hit || load_hit || decay_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (cr_req) begin
      ld_cfg_addr  <= decay_hit ? 8'd128 : {1'b0, load_hit, cr_addr[5:0]};
      ld_cfg_wdata <= cr_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_wait <= 1'b0;
    end else if (ld_cfg_re) begin
      load_wait <= 1'b1;
    end else if (ld_cfg_rvalid) begin
      load_wait <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Read back
  // ----------------------------------------------------------------
  logic        local_done;
  logic [31:0] local_rdata;
  logic [31:0] read_mux;

  always_comb begin
    read_mux = 32'd0;
    case (cr_addr)
      ADDR_CTRL:       read_mux = {31'd0, cfg_run};
      ADDR_CSTATUS:    read_mux = {26'd0, st_trk_used, st_move_busy, st_init_done};
      ADDR_ENABLE_LO:  read_mux = cfg_enable[31:0];
      ADDR_ENABLE_HI:  read_mux = cfg_enable[63:32];
      ADDR_AGE_LIMIT:  read_mux = {25'd0, cfg_age_limit};
      ADDR_AGE_PERIOD: read_mux = {16'd0, cfg_age_period};
      ADDR_RSEED:      read_mux = cfg_rseed;
      default: begin
        if (seed_hit) begin
          for (int w = 0; w < 8; w++) begin
            if (cr_addr[2:0] == 3'(w)) begin
              read_mux = cfg_seed[32*w +: 32];
            end
          end
        end else if (count_hit) begin
          for (int i = 0; i < COUNTERS; i++) begin
            if (count_index == 4'(i)) begin
              read_mux = counter[i];
            end
          end
        end
      end
    endcase
  end

  // A load unit read answers with its own valid, two cycles after the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_done <= 1'b0;
    end else begin
      local_done <= cr_req && (cr_write || !(weight_hit || load_hit || decay_hit));
    end
  end

  always_ff @(posedge clk) begin
    if (cr_req) begin
      local_rdata <= cr_write ? cr_wdata : read_mux;
    end
  end

  assign cr_done  = local_done || (load_wait && ld_cfg_rvalid);
  assign cr_rdata = load_wait ? ld_cfg_rdata : local_rdata;

endmodule
