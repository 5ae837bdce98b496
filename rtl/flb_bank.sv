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
  input  logic         mt_hold,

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
  typedef logic [RB_DEPTH-1:0][SLOTS-1:0]       flags_t;

  localparam int CMD_BITS   = 170;
  localparam int QUEUE_BITS = CMD_BITS + 2;

  // Row hold. The insert reaches the queue head about 5 cycles after its
  // hold is taken, and HOLD_TIME leaves 4 more for commands ahead of it.
  // The top sends at most two holds in any three cycles, so no more than
  // HOLD_LIMIT entries are held at once.
  localparam int HOLD_DELAY     = 4;
  localparam int HOLD_TIME      = 9;
  localparam int HOLD_TIME_BITS = 4;
  localparam int HOLD_LIMIT     = 2 * HOLD_TIME / 3;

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
  // Reset register
  // ----------------------------------------------------------------

  // The partition's reset pin drives this one flop, and the bank's own
  // logic is reset from its output.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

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
  logic                mt_hold_q;
  logic [1:0]          mt_bank_q;
  logic [CMD_BITS-1:0] mt_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_valid_q <= 1'b0;
      mt_valid_q <= 1'b0;
      mt_hold_q  <= 1'b0;
    end else begin
      lk_valid_q <= lk_valid;
      mt_valid_q <= mt_valid;
      mt_hold_q  <= mt_hold;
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
  logic                next_valid_pop;
  logic                next_valid_stay;
  logic [QUEUE_BITS-1:0] head_data;
  logic [QUEUE_BITS-1:0] second_data;
  logic                  pop_takes_push;
  logic                  stay_takes_push;
  logic                  head_sig_parity;
  logic                  head_nsig_parity;

  logic [2:0]  head_op;
  logic [3:0]  head_id;
  logic [7:0]  head_row;
  logic [2:0]  head_slot;
  logic [63:0] head_sig;
  logic [63:0] head_nsig;
  logic [15:0] head_bind;
  logic [7:0]  head_mask;

  assign mq_push = mt_valid_q && mt_bank_q == bank_id_q;

  flb_bank_mq #(
    .WIDTH (QUEUE_BITS)
  ) u_mq (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push            (mq_push),
    .push_data       ({mt_data_q, ^mt_data_q[151:88], ^mt_data_q[87:24]}),
    .pop             (mq_pop),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .next_valid_pop  (next_valid_pop),
    .next_valid_stay (next_valid_stay),
    .second_data     (second_data),
    .pop_takes_push  (pop_takes_push),
    .stay_takes_push (stay_takes_push),
    .ready           (mt_ready)
  );

  assign {head_op, head_id, head_row, head_slot, head_sig, head_nsig, head_bind, head_mask,
          head_sig_parity, head_nsig_parity} = head_data;

  // ----------------------------------------------------------------
  // Initialization
  // ----------------------------------------------------------------

  logic       init_busy;
  logic [7:0] init_row;
  logic       init_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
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

  logic [7:0]             lookup_row;
  logic [7:0]             sweep_row;
  logic [7:0]             sweep_row_step;
  logic                   sweep_done;
  logic                   sweep_pending;
  logic [RB_DEPTH-1:0]    lookup_match;
  logic [RB_DEPTH-1:0]    head_match;
  logic [RB_DEPTH-1:0]    sweep_match;
  logic [RB_DEPTH-1:0]    head_match_pop;
  logic [RB_DEPTH-1:0]    head_match_stay;
  logic [RB_DEPTH-1:0]    sweep_match_next;
  logic [RB_DEPTH-1:0]    filling;
  logic [RB_DEPTH-1:0]    hold;
  logic                   victim_valid;
  logic [RB_DEPTH-1:0]    victim;
  logic                   alloc;
  logic [7:0]             alloc_row;
  row_t                   sram_row;
  logic [SLOTS-1:0]       sram_parity_ok;
  logic                   edit;
  logic [SLOTS-1:0]       edit_slots;
  logic                   wb_pending;
  logic [RB_DEPTH-1:0]    dirty;
  logic [RB_DEPTH-1:0]    wb_entry;
  logic [7:0]             wb_row;
  logic                   wb_done;
  rows_t                  rb_data;
  flags_t                 rb_parity_ok;

  // Edit stage registers, loaded from the maintenance port
  logic                   ed_valid;
  logic                   ed_sweep;
  logic [RB_DEPTH-1:0]    ed_entry;
  logic [7:0]             ed_row;
  logic [2:0]             ed_op;
  logic [3:0]             ed_id;
  logic                   ed_write;
  logic                   ed_write_sig;
  logic                   ed_ok;
  logic [2:0]             ed_slot;
  logic [63:0]            ed_sig;
  logic [SLOTS-1:0][15:0] ed_bind;
  logic [SLOTS-1:0]       ed_report;
  logic [SLOTS-1:0]       ed_parity;

  // Lookup state at edge 4, and the SRAM access choice
  logic                e4_valid;
  logic [63:0]         e4_sig;
  logic [7:0]          e4_row;
  logic                e4_buffered;
  logic [RB_DEPTH-1:0] e4_entry;
  logic                head_buffered;
  logic                head_ready;
  logic                head_fill_want;
  logic                sweep_buffered;
  logic                sweep_ready;
  logic                lookup_buffered;
  logic                access_lookup;
  logic                access_wb;
  logic                access_head_fill;
  logic                access_sweep_fill;

  flb_bank_index u_index (
    .seed (seed_q),
    .sig  (lk_sig_q),
    .base (lk_base_q),
    .row  (lookup_row)
  );

  flb_rowbuf u_rowbuf (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .lookup_row       (lookup_row),
    .head_row         (head_row),
    .second_row       (second_data[164:157]),
    .push_row         (mt_data_q[162:155]),
    .pop_takes_push   (pop_takes_push),
    .stay_takes_push  (stay_takes_push),
    .head_pop         (mq_pop),
    .sweep_row_stay   (sweep_row),
    .sweep_row_step   (sweep_row_step),
    .sweep_step       (sweep_done),
    .lookup_match     (lookup_match),
    .head_match       (head_match),
    .sweep_match      (sweep_match),
    .head_match_pop   (head_match_pop),
    .head_match_stay  (head_match_stay),
    .sweep_match_next (sweep_match_next),
    .filling          (filling),
    .hold             (hold),
    .victim_valid     (victim_valid),
    .victim           (victim),
    .lookup_fill      (e4_valid && !e4_buffered),
    .maint_fill       (access_head_fill || access_sweep_fill),
    .alloc_row        (alloc_row),
    .fill_data        (sram_row),
    .fill_parity_ok   (sram_parity_ok),
    .lookup_touch     ({RB_DEPTH{e4_valid && e4_buffered}} & e4_entry),
    .edit             (edit),
    .edit_entry       (ed_entry),
    .edit_slots       (edit_slots),
    .edit_sig_en      (ed_write_sig),
    .edit_sig         (ed_sig),
    .edit_bind        (ed_bind),
    .dirty            (dirty),
    .wb_entry         (wb_entry),
    .wb_row           (wb_row),
    .wb_done          (wb_done),
    .data             (rb_data),
    .parity_ok        (rb_parity_ok)
  );

  // ----------------------------------------------------------------
  // Edit stage progress
  // ----------------------------------------------------------------

  // The edit stage waits while a fill lands, because both use the write
  // bus. A sweep leaves one report per cycle and writes its row with the
  // last one, so the port stays on its entry while reports are left.
  logic             ed_go;
  logic             ed_last;
  logic             ed_free;
  logic             reporting;
  logic [SLOTS-1:0] report_next;
  logic [2:0]       report_slot;

  assign report_slot = lowest(ed_report);
  assign report_next = ed_report & (ed_report - 1'b1);

  assign ed_go      = ed_valid && !(|filling);
  assign ed_last    = ed_go && (!ed_sweep || report_next == '0);
  assign ed_free    = !ed_valid || ed_last;
  assign reporting  = ed_valid && ed_sweep && ed_report != '0;
  assign sweep_done = ed_sweep && ed_last;

  // ----------------------------------------------------------------
  // Maintenance port
  // ----------------------------------------------------------------

  // The port select is chosen one cycle ahead and held in flops, one copy
  // per slot of the row. Whether the next cycle carries a lookup is known
  // only at the edge, so two choices are kept: write-back may take the port
  // only in a maintenance cycle. A prepared sweep keeps the port on its
  // entry until its row is written, for the reports.
  typedef enum logic [1:0] {
    PORT_SWEEP,
    PORT_HEAD,
    PORT_WB,
    PORT_REPORT
  } port_user_t;

  port_user_t                     port_user;
  port_user_t                     lookup_user;
  port_user_t                     maint_user;
  port_user_t                     lookup_user_next;
  port_user_t                     maint_user_next;
  logic [RB_DEPTH-1:0]            lookup_pick_next;
  logic [RB_DEPTH-1:0]            maint_pick_next;
  logic [SLOTS-1:0][RB_DEPTH-1:0] lookup_pick;
  logic [SLOTS-1:0][RB_DEPTH-1:0] maint_pick;
  logic [SLOTS-1:0]               lookup_cycle;
  logic                           sweep_held;
  logic                           cmd_go;
  logic                           sweep_go;

  // Choice for the head that follows with and without a pop this cycle,
  // so that cmd_go and sweep_go select only at the end
  function automatic port_user_t free_user(input logic claim, input logic maint);
    if (claim) begin
      return PORT_HEAD;
    end else if (maint) begin
      return PORT_WB;
    end
    return PORT_SWEEP;
  endfunction

  function automatic logic [RB_DEPTH-1:0] free_pick(input logic claim, input logic [RB_DEPTH-1:0] head,
                                                     input logic maint, input logic [RB_DEPTH-1:0] wb,
                                                     input logic [RB_DEPTH-1:0] sweep);
    if (claim) begin
      return head;
    end else if (maint) begin
      return wb;
    end
    return sweep;
  endfunction

  function automatic logic [RB_DEPTH-1:0] first(input logic [RB_DEPTH-1:0] bits);
    logic [RB_DEPTH-1:0] pick;
    pick = '0;
    for (int e = RB_DEPTH - 1; e >= 0; e--) begin
      if (bits[e]) begin
        pick    = '0;
        pick[e] = 1'b1;
      end
    end
    return pick;
  endfunction

  // Write-back takes any dirty entry but the one it writes now. An entry
  // dirtied in this cycle waits one more cycle to be chosen.
  logic                claim_pop;
  logic                claim_stay;
  logic                wb_claim;
  logic [RB_DEPTH-1:0] wb_entry_next;
  logic [RB_DEPTH-1:0] wb_rest;

  assign wb_rest       = dirty & ~wb_entry;
  assign wb_claim      = access_wb ? |wb_rest : |dirty;
  assign wb_entry_next = access_wb ? first(wb_rest) : first(dirty);

  assign claim_pop  = next_valid_pop && |head_match_pop;
  assign claim_stay = next_valid_stay && |head_match_stay;
  assign sweep_held = ed_valid && ed_sweep && !ed_last;

  always_comb begin
    if (sweep_go || sweep_held) begin
      lookup_user_next = PORT_REPORT;
      maint_user_next  = PORT_REPORT;
      lookup_pick_next = sweep_go ? sweep_match : ed_entry;
      maint_pick_next  = lookup_pick_next;
    end else if (cmd_go) begin
      lookup_user_next = free_user(claim_pop, 1'b0);
      maint_user_next  = free_user(claim_pop, wb_claim);
      lookup_pick_next = free_pick(claim_pop, head_match_pop, 1'b0, wb_entry_next, sweep_match_next);
      maint_pick_next  = free_pick(claim_pop, head_match_pop, wb_claim, wb_entry_next, sweep_match_next);
    end else begin
      lookup_user_next = free_user(claim_stay, 1'b0);
      maint_user_next  = free_user(claim_stay, wb_claim);
      lookup_pick_next = free_pick(claim_stay, head_match_stay, 1'b0, wb_entry_next, sweep_match_next);
      maint_pick_next  = free_pick(claim_stay, head_match_stay, wb_claim, wb_entry_next, sweep_match_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_user <= PORT_SWEEP;
      maint_user  <= PORT_SWEEP;
      wb_entry    <= '0;
    end else begin
      lookup_user <= lookup_user_next;
      maint_user  <= maint_user_next;
      wb_entry    <= maint_pick_next;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_port_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lookup_pick[s]  <= '0;
        maint_pick[s]   <= '0;
        lookup_cycle[s] <= 1'b0;
      end else begin
        lookup_pick[s]  <= lookup_pick_next;
        maint_pick[s]   <= maint_pick_next;
        lookup_cycle[s] <= lk_valid;
      end
    end
  end

  assign port_user = lk_valid_q ? lookup_user : maint_user;

  row_t             maint_row;
  logic [SLOTS-1:0] maint_parity_ok;

  always_comb begin
    maint_row       = '0;
    maint_parity_ok = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < RB_DEPTH; e++) begin
        if (lookup_cycle[s] ? lookup_pick[s][e] : maint_pick[s][e]) begin
          maint_row[s]       = maint_row[s] | rb_data[e][s];
          maint_parity_ok[s] = maint_parity_ok[s] | rb_parity_ok[e][s];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // SRAM access choice
  // ----------------------------------------------------------------

  assign head_buffered   = head_valid && |head_match;
  assign head_ready      = head_valid && |(head_match & ~filling) && !init_busy;
  assign sweep_buffered  = sweep_pending && |sweep_match;
  assign sweep_ready     = sweep_pending && |(sweep_match & ~filling) && !(ed_valid && ed_sweep);
  assign lookup_buffered = |lookup_match;
  assign wb_pending      = |dirty;

  // A prepare that reads the entry the edit stage is writing waits one
  // cycle, so no data is forwarded into the port. The port is never given
  // to the head or the sweep while the edit stage holds a sweep, so the
  // edit stage is free once it can write.
  assign cmd_go   = port_user == PORT_HEAD && head_ready
                 && (!ed_valid || (!(|filling) && !(|(ed_entry & head_match))));
  assign sweep_go = port_user == PORT_SWEEP && sweep_ready
                 && (!ed_valid || (!(|filling) && !(|(ed_entry & sweep_match))));

  // Under lookup misses the cycle after a free one is the only cycle
  // without a fill landing, so a sweep fill there stalls a waiting command
  // edit. The sweep read yields once to that edit and is delayed by at
  // most one free cycle. The flag is also cleared by the sweep's write,
  // because the next row can start in the following cycle without a gap.
  logic sweep_yield;
  logic sweep_yielded;

  assign sweep_yield = ed_valid && !ed_sweep && !sweep_yielded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_yielded <= 1'b0;
    end else if (!sweep_pending || access_sweep_fill || sweep_done) begin
      sweep_yielded <= 1'b0;
    end else if (!access_lookup && !access_wb && !access_head_fill && !sweep_buffered && victim_valid && sweep_yield) begin
      sweep_yielded <= 1'b1;
    end
  end

  assign access_lookup     = lk_valid_q;
  assign access_wb         = !access_lookup && port_user == PORT_WB && wb_pending;
  assign head_fill_want    = head_valid && !head_buffered && !init_busy;
  assign access_head_fill  = !access_lookup && !access_wb && head_fill_want && victim_valid;
  assign access_sweep_fill = !access_lookup && !access_wb && !access_head_fill && sweep_pending && !sweep_buffered && victim_valid
                          && !sweep_yield;
  assign init_write        = !access_lookup && !access_wb && init_busy;

  assign wb_done = access_wb;
  assign mq_pop  = cmd_go;

  always_comb begin
    alloc     = 1'b0;
    alloc_row = lookup_row;
    if (access_lookup) begin
      alloc = !lookup_buffered && victim_valid;
    end else begin
      alloc     = access_head_fill || access_sweep_fill;
      alloc_row = head_fill_want ? head_row : sweep_row;
    end
  end

  // ----------------------------------------------------------------
  // SRAMs
  // ----------------------------------------------------------------

  logic              sram_ce;
  logic              sram_we;
  logic [7:0]        sram_addr;
  row_t              sram_wrow;
  logic [7:0][79:0]  wide_wrow;
  logic [7:0][79:0]  wide_rrow;
  logic [3:0][127:0] sig_rdata;
  logic [1:0][63:0]  bind_rdata;

  // The SRAM pins do not wait for the replacement choice: a fill that
  // finds no victim still reads its row, and the data is not used.
  assign sram_ce = access_lookup || access_wb || init_busy || head_fill_want || (sweep_pending && !sweep_buffered);
  assign sram_we = access_wb || init_write;

  always_comb begin
    sram_addr = sweep_row;
    if (access_lookup) begin
      sram_addr = lookup_row;
    end else if (access_wb) begin
      sram_addr = wb_row;
    end else if (init_busy) begin
      sram_addr = init_row;
    end else if (head_fill_want) begin
      sram_addr = head_row;
    end
  end

  assign sram_wrow = access_wb ? maint_row : '0;

  for (genvar s = 0; s < 8; s++) begin : g_wide
    if (s < SLOTS) begin : g_used
      assign wide_wrow[s]      = sram_wrow[s];
      assign sram_row[s]       = wide_rrow[s];
      assign sram_parity_ok[s] = ~^wide_rrow[s];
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

  logic [SLOTS-1:0][RB_DEPTH-1:0] e4_pick;
  logic [SLOTS-1:0]               e4_from_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= lk_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e4_sig   <= lk_sig_q;
    e4_row   <= lookup_row;
    e4_entry <= lookup_match;
  end

  // Kept apart from the per-slot copies below, because it steers the
  // row-buffer state
  (* keep *)
  always_ff @(posedge clk) begin
    e4_buffered <= lookup_buffered;
  end

  // Copies per slot of the buffer select and the source choice, because
  // each drives 80 bits of the lookup port and single flops would see a
  // fan-out of over 600. The keep attribute stops synthesis from merging
  // them back.
  for (genvar s = 0; s < SLOTS; s++) begin : g_e4_copy
    (* keep *)
    always_ff @(posedge clk) begin
      e4_pick[s]        <= lookup_match;
      e4_from_buffer[s] <= lookup_buffered;
    end
  end

  // ----------------------------------------------------------------
  // Lookup, edge 5
  // ----------------------------------------------------------------

  // A buffered row carries a parity flag per slot, taken when the row was
  // filled, so only the SRAM side needs the parity trees. An edit that
  // lands at edge 5 in the matched entry is forwarded per slot, after the
  // compare.
  row_t                   lookup_buffer;
  row_t                   lookup_data;
  logic [SLOTS-1:0]       buffer_parity_ok;
  logic [SLOTS-1:0]       lookup_parity_ok;
  logic                   forward;
  logic [SLOTS-1:0]       forward_slot;
  logic [SLOTS-1:0]       forward_sig;
  logic                   forward_equal;
  logic [SLOTS-1:0]       slot_hit;
  logic [SLOTS-1:0]       slot_free;
  logic [SLOTS-1:0]       slot_perr;

  always_comb begin
    lookup_buffer    = '0;
    buffer_parity_ok = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < RB_DEPTH; e++) begin
        lookup_buffer[s]    = lookup_buffer[s] | ({80{e4_pick[s][e]}} & rb_data[e][s]);
        buffer_parity_ok[s] = buffer_parity_ok[s] | (e4_pick[s][e] & rb_parity_ok[e][s]);
      end
    end
  end
  assign forward       = edit && |(ed_entry & e4_entry);
  assign forward_slot  = {SLOTS{forward}} & edit_slots;
  assign forward_sig   = {SLOTS{ed_write_sig}} & forward_slot;
  assign forward_equal = ed_sig == e4_sig;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lookup_data[s]      = e4_from_buffer[s] ? lookup_buffer[s] : sram_row[s];
      lookup_parity_ok[s] = e4_from_buffer[s] ? buffer_parity_ok[s] | forward_sig[s] : sram_parity_ok[s];
      if (forward_slot[s]) begin
        lookup_data[s][15:0] = ed_bind[s];
      end
    end
  end

  flb_bank_cmp u_cmp (
    .row         (lookup_data),
    .parity_ok   (lookup_parity_ok),
    .sig         (e4_sig),
    .force_slot  (forward_sig),
    .force_equal (forward_equal),
    .hit         (slot_hit),
    .free        (slot_free),
    .perr        (slot_perr)
  );

  logic                   e5_valid;
  logic [7:0]             e5_row;
  logic [SLOTS-1:0]       e5_hit;
  logic [SLOTS-1:0]       e5_free;
  logic [SLOTS-1:0]       e5_perr;
  logic [SLOTS-1:0][15:0] e5_bind;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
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
    if (!reset_n) begin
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
  // Aging sweep
  // ----------------------------------------------------------------

  logic [SLOTS-1:0][15:0] maint_bind;
  logic [SLOTS-1:0][15:0] sweep_bind;
  logic [SLOTS-1:0]       sweep_report;
  logic [SLOTS-1:0]       sweep_parity;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      maint_bind[s] = maint_row[s][15:0];
    end
  end

  flb_age_sweep u_sweep (
    .clk           (clk),
    .rst_n         (reset_n),
    .enable        (!init_busy),
    .age_period    (age_period_q),
    .age_limit     (age_limit_q),
    .done          (sweep_done),
    .pending       (sweep_pending),
    .row           (sweep_row),
    .row_after     (sweep_row_step),
    .row_bind      (maint_bind),
    .row_parity_ok (maint_parity_ok),
    .new_bind      (sweep_bind),
    .report        (sweep_report),
    .parity_bad    (sweep_parity)
  );

  // ----------------------------------------------------------------
  // Command prepare
  // ----------------------------------------------------------------

  logic        cmd_write;
  logic        cmd_write_sig;
  logic        cmd_ok;
  logic [2:0]  cmd_slot;
  logic [63:0] cmd_sig;
  logic [15:0] cmd_bind;

  flb_bank_cmd u_cmd (
    .row         (maint_row),
    .parity_ok   (maint_parity_ok),
    .op          (head_op),
    .slot        (head_slot),
    .sig         (head_sig),
    .nsig        (head_nsig),
    .sig_parity  (head_sig_parity),
    .nsig_parity (head_nsig_parity),
    .binding     (head_bind),
    .mask        (head_mask),
    .write       (cmd_write),
    .write_sig   (cmd_write_sig),
    .ok          (cmd_ok),
    .slot_used   (cmd_slot),
    .new_sig     (cmd_sig),
    .new_bind    (cmd_bind)
  );

  // ----------------------------------------------------------------
  // Edit stage
  // ----------------------------------------------------------------

  // Commands and sweeps are prepared from the port in one cycle and
  // written here in the next, one per cycle. The entry is held from the
  // prepare until the write. A READ leaves its slot in ed_sig and ed_bind
  // for the reply.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ed_valid  <= 1'b0;
      ed_report <= '0;
    end else begin
      if (cmd_go) begin
        ed_valid  <= 1'b1;
        ed_report <= '0;
      end else if (sweep_go) begin
        ed_valid  <= 1'b1;
        ed_report <= sweep_report;
      end else begin
        if (ed_last) begin
          ed_valid <= 1'b0;
        end
        if (ed_go) begin
          ed_report <= report_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_go) begin
      ed_sweep     <= 1'b0;
      ed_entry     <= head_match;
      ed_row       <= head_row;
      ed_op        <= head_op;
      ed_id        <= head_id;
      ed_write     <= cmd_write;
      ed_write_sig <= cmd_write_sig;
      ed_ok        <= cmd_ok;
      ed_slot      <= cmd_slot;
      ed_sig       <= cmd_sig;
      ed_bind      <= {SLOTS{cmd_bind}};
    end else if (sweep_go) begin
      ed_sweep     <= 1'b1;
      ed_entry     <= sweep_match;
      ed_row       <= sweep_row;
      ed_write     <= 1'b1;
      ed_write_sig <= 1'b0;
      ed_bind      <= sweep_bind;
      ed_parity    <= sweep_parity;
    end
  end

  always_comb begin
    edit_slots = '0;
    if (ed_sweep) begin
      edit_slots = '1;
    end else begin
      edit_slots[ed_slot] = 1'b1;
    end
  end

  assign edit = ed_last && ed_write;

  // ----------------------------------------------------------------
  // Row hold for learned inserts
  // ----------------------------------------------------------------

  // The entry each lookup used or allocated is kept until the top's
  // decision on it at edge 9. The lookup's own flops are copied first and
  // the fills are taken one cycle late, to keep loads off e4_buffered and
  // filling. An entry that is filled again on the way holds another row by
  // then, so it is dropped from the line.
  logic                                    line_lookup;
  logic                                    line_valid;
  logic [RB_DEPTH-1:0]                     line_match;
  logic [RB_DEPTH-1:0]                     line_fill;
  logic [RB_DEPTH-1:0]                     fill_seen;
  logic [RB_DEPTH-1:0]                     lookup_entry;
  logic [HOLD_DELAY-1:0][RB_DEPTH-1:0]     entry_line;
  logic [RB_DEPTH-1:0]                     hold_entry;
  logic [RB_DEPTH-1:0]                     hold_take;
  logic [RB_DEPTH-1:0]                     held;
  logic [RB_DEPTH-1:0][HOLD_TIME_BITS-1:0] held_time;
  logic [RB_DEPTH-1:0]                     held_release;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_lookup <= 1'b0;
      line_valid  <= 1'b0;
      entry_line  <= '0;
    end else begin
      line_lookup   <= lk_valid_q;
      line_valid    <= line_lookup;
      entry_line[0] <= lookup_entry;
      for (int k = 1; k < HOLD_DELAY; k++) begin
        entry_line[k] <= entry_line[k-1] & ~fill_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    line_match <= e4_entry;
    line_fill  <= filling;
    fill_seen  <= filling;
  end

  assign lookup_entry = {RB_DEPTH{line_valid}} & (|line_match ? line_match : line_fill);

  assign hold_entry   = {RB_DEPTH{mt_hold_q}} & entry_line[HOLD_DELAY-1];
  assign hold_take    = hold_entry & ~fill_seen & ~filling;
  assign held_release = {RB_DEPTH{ed_last && !ed_sweep}} & ed_entry;

  // The timeout counts down from HOLD_TIME. A new hold on a held entry
  // starts it again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held      <= '0;
      held_time <= '0;
    end else begin
      for (int e = 0; e < RB_DEPTH; e++) begin
        if (hold_take[e]) begin
          held[e]      <= 1'b1;
          held_time[e] <= HOLD_TIME_BITS'(HOLD_TIME - 1);
        end else if (held_release[e] || held_time[e] == '0) begin
          held[e] <= 1'b0;
        end else begin
          held_time[e] <= held_time[e] - 1'b1;
        end
      end
    end
  end

  logic [1:0] hold_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_seen <= '0;
    end else begin
      hold_seen <= {hold_seen[0], mt_hold_q};
    end
  end

  assign hold = ({RB_DEPTH{e4_valid && e4_buffered}} & e4_entry)
              | ({RB_DEPTH{ed_valid}} & ed_entry)
              | ({RB_DEPTH{head_valid}} & head_match)
              | ({RB_DEPTH{sweep_pending}} & sweep_match)
              | held
              | hold_entry;

  // ----------------------------------------------------------------
  // Replies and reports
  // ----------------------------------------------------------------

  logic [79:0] report_data;

  assign report_data = maint_row[report_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rs_m_valid <= 1'b0;
    end else begin
      rs_m_valid <= ed_go && (!ed_sweep || ed_report != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!ed_sweep) begin
      rs_m_kind <= RM_DONE;
      rs_m_id   <= ed_id;
      rs_m_ok   <= ed_ok;
      rs_m_row  <= ed_row;
      rs_m_slot <= ed_slot;
      rs_m_sig  <= ed_op == MT_READ ? ed_sig : 64'd0;
      rs_m_bind <= ed_op == MT_READ ? ed_bind[0] : 16'd0;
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

  // The checks start once the synchronized reset has been seen low: from a
  // random or all-ones start it reads high for the first two edges, while the
  // state it would clear is still arbitrary. Simulation alone reads this flag.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert ((access & (access - 1'b1)) == '0);
      assert (!(alloc && |(victim & hold)));
      assert (!(ed_valid && (ed_entry & (ed_entry - 1'b1)) != '0));
      assert (!(cmd_go && sweep_go));
      assert (!((cmd_go || sweep_go) && !ed_free));
      assert (!(reporting && port_user != PORT_REPORT));
      assert (!(cmd_go && (lookup_cycle[0] ? lookup_pick[0] : maint_pick[0]) != head_match));
      assert (!(sweep_go && (lookup_cycle[0] ? lookup_pick[0] : maint_pick[0]) != sweep_match));
      assert (!(access_wb && maint_pick[0] != wb_entry));
      assert ($countones(held) <= HOLD_LIMIT);
      assert (!(mt_hold_q && &hold_seen));
      assert (!(alloc && |(victim & held)));
    end
  end

endmodule
