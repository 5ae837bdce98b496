// ----------------------------------------------------------------
// flb_bank.sv
// Flow-table bank partition
// ----------------------------------------------------------------

module flb_bank
  import flb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [1:0]   cfg_bank_id,
  input  logic [63:0]  cfg_seed,
  input  logic [6:0]   cfg_age_limit,
  input  logic [15:0]  cfg_age_period,

  input  logic         lk_valid,
  input  logic [63:0]  lk_sig,
  input  logic [7:0]   lk_base,

  output logic         rs_valid,
  output logic [7:0]   rs_row,
  output logic         rs_hit,
  output logic [2:0]   rs_slot,
  output logic [15:0]  rs_bind,
  output logic [7:0]   rs_free,
  output logic         rs_perr,
  output logic [2:0]   rs_perr_slot,

  input  logic         mt_valid,
  input  logic [1:0]   mt_bank,
  input  logic [2:0]   mt_op,
  input  logic [3:0]   mt_id,
  input  logic [7:0]   mt_row,
  input  logic [2:0]   mt_slot,
  input  logic [63:0]  mt_sig,
  input  logic [63:0]  mt_nsig,
  input  logic [15:0]  mt_bind,
  input  logic [7:0]   mt_mask,
  output logic         mt_ready,

  output logic         rs_m_valid,
  output logic [1:0]   rs_m_kind,
  output logic [3:0]   rs_m_id,
  output logic         rs_m_ok,
  output logic [7:0]   rs_m_row,
  output logic [2:0]   rs_m_slot,
  output logic [63:0]  rs_m_sig,
  output logic [15:0]  rs_m_bind,
  output logic         rs_ready
);

  typedef logic [SLOTS-1:0][79:0]               row_t;
  typedef logic [RB_DEPTH-1:0][SLOTS-1:0][79:0] rows_t;

  localparam int CMD_BITS = 170;

  function automatic row_t select_row(input rows_t rows, input logic [RB_DEPTH-1:0] pick);
    row_t result;
    result = '0;
    for (int e = 0; e < RB_DEPTH; e++) begin
      result = result | ({SLOTS*80{pick[e]}} & rows[e]);
    end
    return result;
  endfunction

  function automatic row_t apply_edit(input row_t row, input logic command, input logic [2:0] slot,
                                      input logic [79:0] slot_data, input logic [SLOTS-1:0][15:0] binding);
    row_t result;
    result = row;
    for (int s = 0; s < SLOTS; s++) begin
      if (command && slot == 3'(s)) begin
        result[s] = slot_data;
      end
      if (!command) begin
        result[s][15:0] = binding[s];
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] lowest(input logic [SLOTS-1:0] bits);
    logic [2:0] index;
    index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (bits[s]) begin
        index = 3'(s);
      end
    end
    return index;
  endfunction

  assign scan_out = 4'd0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  logic [1:0]          bank_id_q;
  logic [63:0]         seed_q;
  logic [6:0]          age_limit_q;
  logic [15:0]         age_period_q;
  logic                lk_valid_q;
  logic [63:0]         lk_sig_q;
  logic [7:0]          lk_base_q;
  logic                mt_valid_q;
  logic [1:0]          mt_bank_q;
  logic [CMD_BITS-1:0] mt_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_q <= 1'b0;
      mt_valid_q <= 1'b0;
    end else begin
      lk_valid_q <= lk_valid;
      mt_valid_q <= mt_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_id_q    <= cfg_bank_id;
    seed_q       <= cfg_seed;
    age_limit_q  <= cfg_age_limit;
    age_period_q <= cfg_age_period;
    lk_sig_q     <= lk_sig;
    lk_base_q    <= lk_base;
    mt_bank_q    <= mt_bank;
    mt_data_q    <= {mt_op, mt_id, mt_row, mt_slot, mt_sig, mt_nsig, mt_bind, mt_mask};
  end

  // ----------------------------------------------------------------
  // Command queue
  // ----------------------------------------------------------------

  logic                mq_push;
  logic                mq_pop;
  logic                head_valid;
  logic [CMD_BITS-1:0] head_data;
  logic [3:0]          mq_count;

  logic [2:0]  head_op;
  logic [3:0]  head_id;
  logic [7:0]  head_row;
  logic [2:0]  head_slot;
  logic [63:0] head_sig;
  logic [63:0] head_nsig;
  logic [15:0] head_bind;
  logic [7:0]  head_mask;

  assign mq_push = mt_valid_q && mt_bank_q == bank_id_q;

  flb_bank_mq u_mq (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (mq_push),
    .push_data  (mt_data_q),
    .pop        (mq_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (mq_count),
    .ready      (mt_ready)
  );

  assign {head_op, head_id, head_row, head_slot, head_sig, head_nsig, head_bind, head_mask} = head_data;

  // ----------------------------------------------------------------
  // Initialization
  // ----------------------------------------------------------------

  logic       init_busy;
  logic [7:0] init_row;
  logic       init_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row  <= '0;
      rs_ready  <= 1'b0;
    end else begin
      if (init_write) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'd255) begin
          init_busy <= 1'b0;
        end
      end
      rs_ready <= !init_busy;
    end
  end

  // ----------------------------------------------------------------
  // Row buffer
  // ----------------------------------------------------------------

  logic [7:0]          lookup_row;
  logic [7:0]          sweep_row;
  logic                sweep_pending;
  logic [RB_DEPTH-1:0] lookup_match;
  logic [RB_DEPTH-1:0] head_match;
  logic [RB_DEPTH-1:0] sweep_match;
  logic [RB_DEPTH-1:0] filling;
  logic [RB_DEPTH-1:0] hold;
  logic                victim_valid;
  logic [RB_DEPTH-1:0] victim;
  logic                alloc;
  logic [7:0]          alloc_row;
  row_t                sram_row;
  logic                touch;
  logic [RB_DEPTH-1:0] touch_entry;
  logic                edit;
  logic [RB_DEPTH-1:0] edit_entry;
  row_t                edit_data;
  logic                wb_pending;
  logic [RB_DEPTH-1:0] wb_entry;
  logic [7:0]          wb_row;
  logic                wb_done;
  rows_t               rb_data;

  flb_bank_index u_index (
    .seed (seed_q),
    .sig  (lk_sig_q),
    .base (lk_base_q),
    .row  (lookup_row)
  );

  flb_rowbuf u_rowbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_row   (lookup_row),
    .head_row     (head_row),
    .sweep_row    (sweep_row),
    .lookup_match (lookup_match),
    .head_match   (head_match),
    .sweep_match  (sweep_match),
    .filling      (filling),
    .hold         (hold),
    .victim_valid (victim_valid),
    .victim       (victim),
    .alloc        (alloc),
    .alloc_row    (alloc_row),
    .fill_data    (sram_row),
    .touch        (touch),
    .touch_entry  (touch_entry),
    .edit         (edit),
    .edit_entry   (edit_entry),
    .edit_data    (edit_data),
    .wb_pending   (wb_pending),
    .wb_entry     (wb_entry),
    .wb_row       (wb_row),
    .wb_done      (wb_done),
    .data         (rb_data)
  );

  // ----------------------------------------------------------------
  // Edit state
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    EDIT_IDLE,
    EDIT_CMD,
    EDIT_SWEEP
  } edit_state_t;

  edit_state_t            edit_state;
  logic [RB_DEPTH-1:0]    ed_entry;
  logic [2:0]             ed_slot;
  logic [79:0]            ed_slot_data;
  logic [SLOTS-1:0][15:0] ed_bind;
  logic [RB_DEPTH-1:0]    maint_pick;
  row_t                   maint_row;

  // ----------------------------------------------------------------
  // SRAM access choice
  // ----------------------------------------------------------------

  logic head_buffered;
  logic head_ready;
  logic sweep_buffered;
  logic sweep_ready;
  logic lookup_buffered;
  logic access_lookup;
  logic access_wb;
  logic access_head_fill;
  logic access_sweep_fill;

  assign head_buffered   = head_valid && |head_match;
  assign head_ready      = head_valid && |(head_match & ~filling) && !init_busy;
  assign sweep_buffered  = sweep_pending && |sweep_match;
  assign sweep_ready     = sweep_pending && |(sweep_match & ~filling);
  assign lookup_buffered = |lookup_match;

  // Write-back reads its entry through the maintenance port, so it waits
  // while an edit holds the port.
  assign access_lookup     = lk_valid_q;
  assign access_wb         = !access_lookup && wb_pending && edit_state == EDIT_IDLE;
  assign access_head_fill  = !access_lookup && !access_wb && head_valid && !head_buffered && !init_busy && victim_valid;
  assign access_sweep_fill = !access_lookup && !access_wb && !access_head_fill && sweep_pending && !sweep_buffered && victim_valid;
  assign init_write        = !access_lookup && !access_wb && !access_head_fill && !access_sweep_fill && init_busy;

  assign wb_done = access_wb;

  always_comb begin
    alloc     = 1'b0;
    alloc_row = lookup_row;
    if (access_lookup) begin
      alloc = !lookup_buffered && victim_valid;
    end else if (access_head_fill) begin
      alloc     = 1'b1;
      alloc_row = head_row;
    end else if (access_sweep_fill) begin
      alloc     = 1'b1;
      alloc_row = sweep_row;
    end
  end

  assign touch       = alloc || (access_lookup && lookup_buffered);
  assign touch_entry = alloc ? victim : lookup_match;

  // ----------------------------------------------------------------
  // SRAMs
  // ----------------------------------------------------------------

  logic                sram_ce;
  logic                sram_we;
  logic [7:0]          sram_addr;
  row_t                sram_wrow;
  logic [7:0][79:0]    wide_wrow;
  logic [7:0][79:0]    wide_rrow;
  logic [3:0][127:0]   sig_rdata;
  logic [1:0][63:0]    bind_rdata;

  assign sram_ce = access_lookup || access_wb || access_head_fill || access_sweep_fill || init_write;
  assign sram_we = access_wb || init_write;

  always_comb begin
    sram_addr = init_row;
    if (access_lookup) begin
      sram_addr = lookup_row;
    end else if (access_wb) begin
      sram_addr = wb_row;
    end else if (access_head_fill) begin
      sram_addr = head_row;
    end else if (access_sweep_fill) begin
      sram_addr = sweep_row;
    end
  end

  assign sram_wrow = access_wb ? maint_row : '0;

  for (genvar s = 0; s < 8; s++) begin : g_wide
    if (s < SLOTS) begin : g_used
      assign wide_wrow[s] = sram_wrow[s];
      assign sram_row[s]  = wide_rrow[s];
    end else begin : g_unused
      assign wide_wrow[s] = '0;
    end
    assign wide_rrow[s] = {sig_rdata[s/2][64*(s%2) +: 64], bind_rdata[s/4][16*(s%4) +: 16]};
  end

  for (genvar q = 0; q < 4; q++) begin : g_sig
    flb_sram_sig u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata ({wide_wrow[2*q+1][79:16], wide_wrow[2*q][79:16]}),
      .rdata (sig_rdata[q])
    );
  end

  for (genvar q = 0; q < 2; q++) begin : g_bind
    flb_sram_bind u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata ({wide_wrow[4*q+3][15:0], wide_wrow[4*q+2][15:0], wide_wrow[4*q+1][15:0], wide_wrow[4*q][15:0]}),
      .rdata (bind_rdata[q])
    );
  end

  // ----------------------------------------------------------------
  // Lookup, edge 4
  // ----------------------------------------------------------------

  logic                e4_valid;
  logic [63:0]         e4_sig;
  logic [7:0]          e4_row;
  logic                e4_buffered;
  logic [RB_DEPTH-1:0] e4_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= lk_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e4_sig      <= lk_sig_q;
    e4_row      <= lookup_row;
    e4_buffered <= lookup_buffered;
    e4_entry    <= lookup_match;
  end

  // ----------------------------------------------------------------
  // Lookup, edge 5
  // ----------------------------------------------------------------

  row_t                  lookup_data;
  logic [SLOTS-1:0]      slot_hit;
  logic [SLOTS-1:0]      slot_free;
  logic [SLOTS-1:0]      slot_perr;
  logic                  e5_valid;
  logic [7:0]            e5_row;
  logic [SLOTS-1:0]      e5_hit;
  logic [SLOTS-1:0]      e5_free;
  logic [SLOTS-1:0]      e5_perr;
  logic [SLOTS-1:0][15:0] e5_bind;

  row_t lookup_buffer;
  row_t lookup_edited;
  logic lookup_forward;

  // An edit that lands at edge 5 in the matched entry is forwarded by
  // applying it to the lookup's own copy, which keeps the maintenance port
  // out of this path. A fill never lands in the entry then, because it was
  // not filling at edge 4.
  assign lookup_buffer  = select_row(rb_data, e4_entry);
  assign lookup_edited  = apply_edit(lookup_buffer, edit_state == EDIT_CMD, ed_slot, ed_slot_data, ed_bind);
  assign lookup_forward = edit && |(edit_entry & e4_entry);
  assign lookup_data    = !e4_buffered ? sram_row : lookup_forward ? lookup_edited : lookup_buffer;

  flb_bank_cmp u_cmp (
    .row  (lookup_data),
    .sig  (e4_sig),
    .hit  (slot_hit),
    .free (slot_free),
    .perr (slot_perr)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    e5_row  <= e4_row;
    e5_hit  <= slot_hit;
    e5_free <= slot_free;
    e5_perr <= slot_perr;
    for (int s = 0; s < SLOTS; s++) begin
      e5_bind[s] <= lookup_data[s][15:0];
    end
  end

  // ----------------------------------------------------------------
  // Lookup result, edge 6
  // ----------------------------------------------------------------

  logic [2:0] hit_slot;

  assign hit_slot = lowest(e5_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= e5_valid;
    end
  end

  always_ff @(posedge clk) begin
    rs_row       <= e5_row;
    rs_hit       <= |e5_hit;
    rs_slot      <= hit_slot;
    rs_bind      <= |e5_hit ? e5_bind[hit_slot] : 16'd0;
    rs_free      <= 8'(e5_free);
    rs_perr      <= |e5_perr;
    rs_perr_slot <= lowest(e5_perr);
  end

  // ----------------------------------------------------------------
  // Maintenance read port
  // ----------------------------------------------------------------

  always_comb begin
    if (edit_state != EDIT_IDLE) begin
      maint_pick = ed_entry;
    end else if (access_wb) begin
      maint_pick = wb_entry;
    end else if (head_ready) begin
      maint_pick = head_match;
    end else begin
      maint_pick = sweep_match;
    end
  end

  assign maint_row = select_row(rb_data, maint_pick);

  // ----------------------------------------------------------------
  // Aging sweep
  // ----------------------------------------------------------------

  logic                   sweep_done;
  logic [SLOTS-1:0][15:0] sweep_bind;
  logic [SLOTS-1:0]       sweep_report;
  logic [SLOTS-1:0]       sweep_parity;

  flb_age_sweep u_sweep (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (!init_busy),
    .age_period (age_period_q),
    .age_limit  (age_limit_q),
    .done       (sweep_done),
    .pending    (sweep_pending),
    .row        (sweep_row),
    .row_data   (maint_row),
    .new_bind   (sweep_bind),
    .report     (sweep_report),
    .parity_bad (sweep_parity)
  );

  // ----------------------------------------------------------------
  // Command edit
  // ----------------------------------------------------------------

  logic        cmd_write;
  logic        cmd_ok;
  logic [2:0]  cmd_slot;
  logic [79:0] cmd_slot_data;
  logic [79:0] cmd_read_data;

  flb_bank_cmd u_cmd (
    .row       (maint_row),
    .op        (head_op),
    .slot      (head_slot),
    .sig       (head_sig),
    .nsig      (head_nsig),
    .binding   (head_bind),
    .mask      (head_mask),
    .write     (cmd_write),
    .ok        (cmd_ok),
    .slot_used (cmd_slot),
    .slot_data (cmd_slot_data),
    .read_data (cmd_read_data)
  );

  // ----------------------------------------------------------------
  // Buffer edits
  // ----------------------------------------------------------------

  // An edit is prepared from the entry in one cycle and written in the
  // next, so the written row is a short path from flops. The entry cannot
  // change in between because edits are serialized and the entry is held
  // against replacement.

  logic [7:0]             ed_row;
  logic [2:0]             ed_op;
  logic [3:0]             ed_id;
  logic                   ed_write;
  logic                   ed_ok;
  logic [79:0]            ed_read_data;
  logic [SLOTS-1:0]       ed_report;
  logic [SLOTS-1:0]       ed_parity;
  logic                   start_cmd;
  logic                   start_sweep;
  logic                   edit_go;
  logic [SLOTS-1:0]       report_next;
  logic [2:0]             report_slot;

  assign start_cmd   = edit_state == EDIT_IDLE && !access_wb && head_ready;
  assign start_sweep = edit_state == EDIT_IDLE && !access_wb && !head_ready && sweep_ready;

  // An edit waits while a fill lands, because both use the write bus
  assign edit_go = !(|filling);

  assign report_slot = lowest(ed_report);
  assign report_next = ed_report & (ed_report - 1'b1);
  assign sweep_done  = edit_state == EDIT_SWEEP && edit_go && report_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edit_state <= EDIT_IDLE;
      ed_report  <= '0;
    end else begin
      case (edit_state)
        EDIT_IDLE: begin
          if (start_cmd) begin
            edit_state <= EDIT_CMD;
          end else if (start_sweep) begin
            edit_state <= EDIT_SWEEP;
            ed_report  <= sweep_report;
          end
        end
        EDIT_CMD: begin
          if (edit_go) begin
            edit_state <= EDIT_IDLE;
          end
        end
        EDIT_SWEEP: begin
          if (edit_go) begin
            ed_report <= report_next;
          end
          if (sweep_done) begin
            edit_state <= EDIT_IDLE;
          end
        end
        default: begin
          edit_state <= EDIT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_cmd) begin
      ed_entry     <= head_match;
      ed_row       <= head_row;
      ed_op        <= head_op;
      ed_id        <= head_id;
      ed_write     <= cmd_write;
      ed_ok        <= cmd_ok;
      ed_slot      <= cmd_slot;
      ed_slot_data <= cmd_slot_data;
      ed_read_data <= cmd_read_data;
    end else if (start_sweep) begin
      ed_entry  <= sweep_match;
      ed_row    <= sweep_row;
      ed_bind   <= sweep_bind;
      ed_parity <= sweep_parity;
    end
  end

  // Sweep reports leave one per cycle from the row's report mask, and the
  // row is written with the last one, while the entry still holds every
  // evicted signature and binding.
  assign edit_data = apply_edit(maint_row, edit_state == EDIT_CMD, ed_slot, ed_slot_data, ed_bind);

  assign edit       = (edit_state == EDIT_CMD && edit_go && ed_write) || sweep_done;
  assign edit_entry = ed_entry;
  assign mq_pop     = edit_state == EDIT_CMD && edit_go;

  assign hold = ({RB_DEPTH{e4_valid && e4_buffered}} & e4_entry)
              | ({RB_DEPTH{edit_state != EDIT_IDLE}} & ed_entry)
              | ({RB_DEPTH{head_valid}} & head_match)
              | ({RB_DEPTH{sweep_pending}} & sweep_match);

  // ----------------------------------------------------------------
  // Replies and reports
  // ----------------------------------------------------------------

  logic [79:0] report_data;

  assign report_data = maint_row[report_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_m_valid <= 1'b0;
    end else begin
      rs_m_valid <= edit_go && (edit_state == EDIT_CMD || (edit_state == EDIT_SWEEP && ed_report != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (edit_state == EDIT_CMD) begin
      rs_m_kind <= RM_DONE;
      rs_m_id   <= ed_id;
      rs_m_ok   <= ed_ok;
      rs_m_row  <= ed_row;
      rs_m_slot <= ed_slot;
      rs_m_sig  <= ed_op == MT_READ ? ed_read_data[79:16] : 64'd0;
      rs_m_bind <= ed_op == MT_READ ? ed_read_data[15:0] : 16'd0;
    end else begin
      rs_m_kind <= ed_parity[report_slot] ? RM_PARITY : RM_AGED;
      rs_m_id   <= 4'd0;
      rs_m_ok   <= 1'b1;
      rs_m_row  <= ed_row;
      rs_m_slot <= report_slot;
      rs_m_sig  <= report_data[79:16];
      rs_m_bind <= report_data[15:0];
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  logic [4:0] access;

  assign access = {access_lookup, access_wb, access_head_fill, access_sweep_fill, init_write};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((access & (access - 1'b1)) == '0);
      assert (!(alloc && |(victim & hold)));
      assert (!(edit_state != EDIT_IDLE && (ed_entry & (ed_entry - 1'b1)) != '0));
    end
  end

endmodule
