// ----------------------------------------------------------------
// flb_merge.sv
// Hit merge and decision kind at edge 8
// ----------------------------------------------------------------
module flb_merge
  import flb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Edge-7 registers
  input  logic                  d6_valid,
  input  logic [63:0]           d6_sig,
  input  logic                  d7_valid,
  input  logic [63:0]           d7_sig,
  input  logic [1:0]            d7_group,
  input  logic [13:0]           d7_len,
  input  logic                  d7_pin,
  input  logic [15:0]           d7_tag,
  input  logic [BANKS-1:0]      rs_hit_q,
  input  logic [3*BANKS-1:0]    rs_slot_q,
  input  logic [16*BANKS-1:0]   rs_bind_q,
  input  logic [8*BANKS-1:0]    rs_free_q,
  input  logic [8*BANKS-1:0]    rs_row_q,

  // Port state and settings
  input  logic [63:0]           link_up_q,
  input  logic [63:0]           cfg_enable,
  input  logic [31:0]           cfg_rseed,

  // Tracker
  input  logic [TRK-1:0]        trk_valid,
  input  logic [TRK-1:0][63:0]  trk_sig,
  input  logic [TRK-1:0][5:0]   trk_port,
  input  logic [TRK-1:0]        trk_port_valid,
  input  logic [8*BANKS-1:0]    res_mask,
  input  logic                  al_ok,
  input  logic [3:0]            al_index,
  output logic                  al_valid,
  output logic [1:0]            al_kind,
  output logic [5:0]            al_port,
  output logic                  al_port_valid,
  output logic                  al_has_slot,
  output logic [1:0]            al_bank,
  output logic [7:0]            al_row,
  output logic [2:0]            al_slot,
  output logic                  al_send,
  input  logic                  mv_alloc,
  input  logic [3:0]            mv_index,
  input  logic [63:0]           mv_sig,
  output logic                  v_tracked,
  input  logic [5:0]            mv_port,
  input  logic                  pick_done,
  input  logic [3:0]            pick_rid,
  input  logic [5:0]            pick_port,

  // Filter
  input  logic                  filt_match,
  output logic                  filt_put,

  // Command path state
  input  logic [4*BANKS-1:0]    bank_load,
  input  logic                  move_busy,
  input  logic                  move_take,

  // Edge-8 registers: load unit
  output logic                  pick_valid,
  output logic [1:0]            pick_group,
  output logic [15:0]           pick_mask,
  output logic [13:0]           pick_len,
  output logic [3:0]            pick_id,

  // Edge-8 registers: decision record
  output logic                  d8_valid,
  output logic [15:0]           d8_tag,
  output logic [5:0]            d8_flags,
  output logic [5:0]            d8_port,
  output logic [1:0]            d8_src,
  output logic [3:0]            d8_entry,
  output logic [13:0]           d8_len,

  // Edge-8 registers: load update
  output logic                  u8_valid,
  output logic [5:0]            u8_port,
  output logic [13:0]           u8_len,

  // Edge-8 registers: refresh and move search start
  output logic                  rf_valid,
  output logic [1:0]            rf_bank,
  output logic [7:0]            rf_row,
  output logic [2:0]            rf_slot,
  output logic [63:0]           rf_sig,
  output logic                  ms_start,
  output logic [63:0]           ms_sig,
  output logic [3:0]            ms_entry,
  output logic [5:0]            ms_port,
  output logic                  ms_pin,
  output logic [8*BANKS-1:0]    ms_rows,

  // Edge-8 registers: records and counters
  output logic                  ev_valid,
  output logic [63:0]           ev_data,
  output logic                  inc_failover,
  output logic                  inc_not_learned,

  // Row hold for the bank of a learned insert, edge 8
  output logic [BANKS-1:0]      mt_hold
);

  localparam logic [1:0] K_INSERT = 2'd0;
  localparam logic [1:0] K_REBIND = 2'd1;

  localparam logic [1:0] SRC_FIXED = 2'd0;
  localparam logic [1:0] SRC_PICK  = 2'd1;
  localparam logic [1:0] SRC_ENTRY = 2'd2;

  // ----------------------------------------------------------------
  // Eligible ports and rendezvous port
  // ----------------------------------------------------------------

  logic [63:0] up;
  logic [15:0] eligible;
  logic        any_eligible;
  logic [5:0]  rdv_port;

  assign up           = link_up_q & cfg_enable;
  assign eligible     = up[16*d7_group +: 16];
  assign any_eligible = rendezvous_any(eligible);
  assign rdv_port     = {d7_group, rendezvous(d7_sig, eligible, cfg_rseed)};

  // ----------------------------------------------------------------
  // Tracker match
  // ----------------------------------------------------------------

  // Signatures are compared one cycle ahead, from the edge-6 register. An
  // entry written at edge 7 is matched through the compare with the
  // previous descriptor or the move search's victim instead.
  logic [TRK-1:0]  t_early;
  logic            same_prev;
  logic            same_victim;
  logic            alloc_q;
  logic [3:0]      alloc_index_q;
  logic            victim_q;
  logic [3:0]      victim_index_q;

  // The matched entry's port is registered with the match, as it will
  // stand after this edge, so the link check at edge 8 starts from a flop.
  // A cycle without a lookup at edge 6 lends the compare to the move
  // search's victim. The port of the entry that the edge-7 descriptor
  // allocates is taken only when that descriptor allocates one: an empty
  // edge-7 stage or a plain table hit there leaves the victim's port.
  logic [63:0]    cmp_sig;
  logic [TRK-1:0] t_match;
  logic [5:0]     match_port;
  logic           match_prev;
  logic [5:0]     t_port_q;

  always_comb begin
    cmp_sig    = d6_valid ? d6_sig : mv_sig;
    match_port = 6'd0;
    for (int e = 0; e < TRK; e++) begin
      t_match[e] = trk_valid[e] && trk_sig[e] == cmp_sig;
      if (t_match[e]) begin
        match_port = match_port | ((pick_done && pick_rid == 4'(e)) ? pick_port : trk_port[e]);
      end
    end
    match_prev = d6_sig == d7_sig;
    v_tracked  = |t_match;
  end

  always_ff @(posedge clk) begin
    t_early        <= t_match;
    t_port_q       <= |t_match ? match_port : (match_prev && al_valid) ? al_port : mv_port;
    same_prev      <= match_prev;
    same_victim    <= d6_sig == mv_sig;
    alloc_index_q  <= al_index;
    victim_index_q <= mv_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q  <= 1'b0;
      victim_q <= 1'b0;
    end else begin
      alloc_q  <= al_valid;
      victim_q <= mv_alloc;
    end
  end

  logic [TRK-1:0]  t_hit;
  logic            t_any;
  logic            t_known;
  logic [3:0]      t_id;
  logic [5:0]      t_port;

  always_comb begin
    for (int e = 0; e < TRK; e++) begin
      t_hit[e] = trk_valid[e]
              && (t_early[e]
               || (alloc_q && alloc_index_q == 4'(e) && same_prev)
               || (victim_q && victim_index_q == 4'(e) && same_victim));
    end
  end

  // At most one entry holds a signature, so the index is ORed together.
  always_comb begin
    t_any   = |t_hit;
    t_known = |(t_hit & trk_port_valid);
    t_port  = t_port_q;
    t_id    = 4'd0;
    for (int e = 0; e < TRK; e++) begin
      if (t_hit[e]) begin
        t_id = t_id | 4'(e);
      end
    end
  end

  // ----------------------------------------------------------------
  // Table hit, lowest bank first
  // ----------------------------------------------------------------

  logic        h_any;
  logic [1:0]  h_bank;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] h_bind;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  h_row;
  logic [2:0]  h_slot;

  always_comb begin
    h_any  = |rs_hit_q;
    h_bank = 2'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (rs_hit_q[b]) begin
        h_bank = 2'(b);
      end
    end
    h_bind = rs_bind_q[16*h_bank +: 16];
    h_row  = rs_row_q[8*h_bank +: 8];
    h_slot = rs_slot_q[3*h_bank +: 3];
  end

  // ----------------------------------------------------------------
  // Rebind select on the bound port
  // ----------------------------------------------------------------

  logic       hit_link_down;
  logic       hit_disabled;
  logic       rebind_sel;

  // Every candidate port is looked up before the match and the bank
  // priority settle
  logic [5:0]       h_port;
  logic             t_port_down;
  logic             t_port_off;
  logic             h_port_down;
  logic             h_port_off;
  logic [BANKS-1:0] bank_port_down;
  logic [BANKS-1:0] bank_port_off;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_port_down[b] = !link_up_q[rs_bind_q[16*b+8 +: 6]];
      bank_port_off[b]  = !cfg_enable[rs_bind_q[16*b+8 +: 6]];
    end
  end

  assign h_port        = h_bind[13:8];
  assign t_port_down   = !link_up_q[t_port];
  assign t_port_off    = !cfg_enable[t_port];
  assign h_port_down   = bank_port_down[h_bank];
  assign h_port_off    = bank_port_off[h_bank];
  assign hit_link_down = t_any ? t_port_down : h_port_down;
  assign hit_disabled  = t_any ? t_port_off : h_port_off;

  // The only source of the rebind select. Stepping B ties hit_disabled off
  // at this cell.
  flb_or2 u_rebind_or (
    .a (hit_link_down),
    .b (hit_disabled),
    .y (rebind_sel)
  );

  // ----------------------------------------------------------------
  // Free slots and bank choice
  // ----------------------------------------------------------------

  logic [BANKS-1:0][7:0] free_slots;
  logic [BANKS-1:0]      bank_free;
  logic                  any_free;
  logic [1:0]            ins_bank;
  logic [2:0]            ins_slot;
  logic [7:0]            ins_row;
  logic [1:0]            rotate;
  logic [BANKS-1:0][BANKS-1:0] prefer;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      free_slots[b] = rs_free_q[8*b +: 8] & ~res_mask[8*b +: 8];
      bank_free[b]  = |free_slots[b];
    end
    any_free = |bank_free;
  end

  // Bank order by queued commands, ties from the rotating pointer. The
  // queue counts lag one allocation, which is added back here, so that two
  // inserts in consecutive cycles do not pick the same bank. The choice only
  // steers entry data and stays off the allocation path.
  logic [BANKS-1:0]      sent_last;
  logic [BANKS-1:0][4:0] load_now;
  logic [BANKS-1:0]      best;
  logic [BANKS-1:0][2:0] low_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        sent_last[b] <= al_valid && al_send && (h_any ? h_bank == 2'(b) : best[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_now[b] = 5'(bank_load[4*b +: 4]) + 5'(sent_last[b]);
    end
    for (int a = 0; a < BANKS; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        prefer[a][b] = (load_now[a] < load_now[b])
                    || (load_now[a] == load_now[b] && 2'(a - 32'(rotate)) < 2'(b - 32'(rotate)));
      end
    end
  end

  // Lowest free slot of every bank, selected by the one-hot bank choice

  always_comb begin
    for (int a = 0; a < BANKS; a++) begin
      best[a] = bank_free[a];
      for (int b = 0; b < BANKS; b++) begin
        if (b != a && bank_free[b] && !prefer[a][b]) begin
          best[a] = 1'b0;
        end
      end
      low_slot[a] = 3'd0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (free_slots[a][s]) begin
          low_slot[a] = 3'(s);
        end
      end
    end
    ins_bank = 2'd0;
    ins_slot = 3'd0;
    ins_row  = 8'd0;
    for (int a = 0; a < BANKS; a++) begin
      if (best[a]) begin
        ins_bank = ins_bank | 2'(a);
        ins_slot = ins_slot | low_slot[a];
        ins_row  = ins_row | rs_row_q[8*a +: 8];
      end
    end
  end

  // ----------------------------------------------------------------
  // Allocation data
  // ----------------------------------------------------------------

  // These depend only on the case, never on the rebind select or the free
  // entry, because the tracker writes them into its lowest free entry every
  // cycle. Only a table hit takes a REBIND entry.
  always_comb begin
    al_kind       = h_any ? K_REBIND : K_INSERT;
    al_port       = rdv_port;
    al_port_valid = h_any || filt_match || !any_free;
    al_has_slot   = h_any || any_free;
    al_send       = h_any || any_free;
    al_bank       = h_any ? h_bank : ins_bank;
    al_row        = h_any ? h_row : ins_row;
    al_slot       = h_any ? h_slot : ins_slot;
  end

  // ----------------------------------------------------------------
  // Decision kind
  // ----------------------------------------------------------------

  logic       c_hit;
  logic       c_learned;
  logic       c_pending;
  logic       c_not_learned;
  logic       c_rebound;
  logic       c_no_port;
  logic [5:0] c_port;
  logic [1:0] c_src;
  logic       c_update;
  logic       c_pick;
  logic       c_refresh;
  logic       c_start;
  logic       c_failover;
  logic       c_hashed;

  always_comb begin
    c_hit         = 1'b0;
    c_learned     = 1'b0;
    c_pending     = 1'b0;
    c_not_learned = 1'b0;
    c_rebound     = 1'b0;
    c_no_port     = 1'b0;
    c_port        = 6'd0;
    c_src         = SRC_FIXED;
    c_update      = 1'b0;
    c_pick        = 1'b0;
    c_refresh     = 1'b0;
    c_start       = 1'b0;
    c_failover    = 1'b0;
    c_hashed      = 1'b0;
    al_valid      = 1'b0;
    filt_put      = 1'b0;

    if (!d7_valid) begin
      c_src = SRC_FIXED;
    end else if (t_any) begin
      // tracker match: never rebound by a write
      if (!t_known) begin
        c_hit = 1'b1;
        c_src = SRC_ENTRY;
      end else if (!rebind_sel) begin
        c_hit    = 1'b1;
        c_port   = t_port;
        c_update = 1'b1;
      end else if (any_eligible) begin
        c_hit     = 1'b1;
        c_rebound = 1'b1;
        c_port    = rdv_port;
        c_update  = 1'b1;
      end else begin
        c_no_port = 1'b1;
      end
    end else if (h_any) begin
      // table hit
      if (!rebind_sel) begin
        c_hit     = 1'b1;
        c_port    = h_port;
        c_update  = 1'b1;
        c_refresh = h_bind[7:1] != 7'd0;
      end else if (any_eligible) begin
        c_hit     = 1'b1;
        c_rebound = 1'b1;
        c_port    = rdv_port;
        c_update  = 1'b1;
        // No REBIND entry while the move search takes its victim entry, so
        // that a flow never holds two entries.
        if (al_ok && !move_take) begin
          c_failover = 1'b1;
          al_valid   = 1'b1;
        end
      end else begin
        c_no_port = 1'b1;
      end
    end else if (!any_eligible) begin
      c_no_port = 1'b1;
    end else if (filt_match) begin
      // hash-decided flow seen before
      c_port   = rdv_port;
      c_update = 1'b1;
      if (any_free && al_ok) begin
        c_learned = 1'b1;
        al_valid  = 1'b1;
      end else begin
        c_not_learned = 1'b1;
        filt_put      = 1'b1;
      end
    end else if (any_free && al_ok) begin
      c_learned     = 1'b1;
      c_pick        = 1'b1;
      c_src         = SRC_PICK;
      al_valid      = 1'b1;
    end else if (!any_free && al_ok && !move_busy) begin
      c_pending   = 1'b1;
      c_port      = rdv_port;
      c_update    = 1'b1;
      c_start     = 1'b1;
      filt_put    = 1'b1;
      al_valid    = 1'b1;
    end else begin
      c_not_learned = 1'b1;
      c_port        = rdv_port;
      c_update      = 1'b1;
      c_hashed      = 1'b1;
      filt_put      = 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Rotating pointer
  // ----------------------------------------------------------------

  // Moved one cycle after the insert, while the added-back queue count
  // already steers the next choice away from the same bank.
  logic       rotate_go;
  logic [1:0] rotate_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_go <= 1'b0;
      rotate    <= 2'd0;
    end else begin
      rotate_go <= al_valid && !h_any;
      if (rotate_go) begin
        rotate <= rotate_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rotate_bank <= ins_bank;
  end

  // ----------------------------------------------------------------
  // Row hold
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_hold <= '0;
    end else begin
      mt_hold <= {BANKS{c_learned}} & best;
    end
  end

  // ----------------------------------------------------------------
  // Edge-8 registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid      <= 1'b0;
      d8_valid        <= 1'b0;
      u8_valid        <= 1'b0;
      rf_valid        <= 1'b0;
      ms_start        <= 1'b0;
      ev_valid        <= 1'b0;
      inc_failover    <= 1'b0;
      inc_not_learned <= 1'b0;
    end else begin
      pick_valid      <= c_pick;
      d8_valid        <= d7_valid;
      u8_valid        <= c_update;
      rf_valid        <= c_refresh;
      ms_start        <= c_start;
      ev_valid        <= c_failover || c_hashed;
      inc_failover    <= c_failover;
      inc_not_learned <= c_hashed;
    end
  end

  always_ff @(posedge clk) begin
    pick_group <= d7_group;
    pick_mask  <= eligible;
    pick_len   <= d7_len;
    pick_id    <= al_index;

    d8_tag   <= d7_tag;
    d8_flags <= {c_no_port, c_rebound, c_not_learned, c_pending, c_learned, c_hit};
    d8_port  <= c_port;
    d8_src   <= c_src;
    d8_entry <= c_src == SRC_ENTRY ? t_id : al_index;
    d8_len   <= d7_len;

    u8_port <= c_port;
    u8_len  <= d7_len;

    rf_bank <= h_bank;
    rf_row  <= h_row;
    rf_slot <= h_slot;
    rf_sig  <= d7_sig;

    ms_sig   <= d7_sig;
    ms_entry <= al_index;
    ms_port  <= rdv_port;
    ms_pin   <= d7_pin;
    ms_rows  <= rs_row_q;

    if (c_failover) begin
      ev_data <= {REC_FAILOVER, h_bank, h_row, h_slot, rdv_port, h_bind[13:8], 3'd0, d7_sig[31:0]};
    end else begin
      ev_data <= {REC_NOT_LEARNED, 2'd0, 8'd0, 3'd0, rdv_port, 6'd0, 3'd0, d7_sig[31:0]};
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // The checks start once the synchronized reset has been seen low: from a
  // random or all-ones start it reads high for the first two edges, while the
  // state it would clear is still arbitrary. Simulation alone reads this flag.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && d7_valid) begin
      assert ((t_hit & (t_hit - 1'b1)) == '0);
      assert (!t_any || t_port == trk_port[t_id]);
      for (int e = 0; e < TRK; e++) begin
        assert (t_hit[e] == (trk_valid[e] && trk_sig[e] == d7_sig));
      end
      assert (32'(c_hit) + 32'(c_learned) + 32'(c_pending) + 32'(c_not_learned) + 32'(c_no_port) == 1);
      assert (!c_rebound || c_hit);
      assert ((best & (best - 1'b1)) == '0);
    end
  end

endmodule
