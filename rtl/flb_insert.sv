// ----------------------------------------------------------------
// flb_insert.sv
// Maintenance command sender and move search
// ----------------------------------------------------------------
module flb_insert
  import flb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Settings
  input  logic [255:0]          cfg_seed,

  // Bank state from the top-side registers
  input  logic [BANKS-1:0]      ready_q,
  input  logic [BANKS-1:0]      done_valid,
  input  logic [4*BANKS-1:0]    done_id,
  input  logic [BANKS-1:0]      done_ok,
  input  logic [3*BANKS-1:0]    done_slot,
  input  logic [64*BANKS-1:0]   done_sig,
  input  logic [16*BANKS-1:0]   done_bind,

  // Tracker
  input  logic [TRK-1:0][1:0]   trk_kind,
  input  logic [TRK-1:0][63:0]  trk_sig,
  input  logic [TRK-1:0][5:0]   trk_port,
  input  logic [TRK-1:0]        trk_port_valid,
  input  logic [TRK-1:0]        trk_send,
  input  logic [TRK-1:0]        trk_fresh,
  input  logic [TRK-1:0][1:0]   trk_bank,
  input  logic [TRK-1:0][7:0]   trk_row,
  input  logic [TRK-1:0][2:0]   trk_slot,
  input  logic [TRK-1:0]        trk_pin,
  output logic [TRK-1:0]        sent,

  // Pick result from the load unit's output register
  input  logic                  pick_done,
  input  logic [3:0]            pick_rid,
  input  logic [5:0]            pick_port,
  output logic                  mv_take,
  output logic                  mv_alloc,
  output logic [63:0]           mv_sig,
  output logic [5:0]            mv_port,
  input  logic                  mv_free,
  input  logic [3:0]            mv_index,
  output logic                  mv_set,
  output logic [3:0]            mv_set_id,
  output logic                  mv_set_has,
  output logic                  mv_set_whole,
  output logic [1:0]            mv_set_bank,
  output logic [7:0]            mv_set_row,
  output logic [2:0]            mv_set_slot,
  output logic [TRK-1:0]        mv_release,
  output logic [1:0]            f_bank,
  output logic [7:0]            f_row,
  output logic [TRK-1:0]        f_skip,
  input  logic [7:0]            f_mask,
  input  logic [7:0]            f_mask_other,
  output logic [1:0]            c_bank,
  output logic [7:0]            c_row,
  output logic [TRK-1:0]        c_skip,
  input  logic [7:0]            c_mask,
  input  logic                  v_compare,
  input  logic                  v_tracked,

  // Requests from the hit merge (edge-8 registers)
  input  logic                  rf_valid,
  input  logic [1:0]            rf_bank,
  input  logic [7:0]            rf_row,
  input  logic [2:0]            rf_slot,
  input  logic [63:0]           rf_sig,
  input  logic                  ms_start,
  input  logic [63:0]           ms_sig,
  input  logic [3:0]            ms_entry,
  input  logic [5:0]            ms_port,
  input  logic                  ms_pin,
  input  logic [8*BANKS-1:0]    ms_rows,

  // State for the hit merge
  output logic [4*BANKS-1:0]    bank_load,
  output logic                  move_busy,

  // Move search results
  output logic                  mv_ev_valid,
  output logic [63:0]           mv_ev_data,
  output logic                  mv_ok,
  output logic                  mv_fail,

  // Command bus
  output logic                  mt_valid,
  output logic [1:0]            mt_bank,
  output logic [2:0]            mt_op,
  output logic [3:0]            mt_id,
  output logic [7:0]            mt_row,
  output logic [2:0]            mt_slot,
  output logic [63:0]           mt_sig,
  output logic [63:0]           mt_nsig,
  output logic [15:0]           mt_bind,
  output logic [7:0]            mt_mask
);

  localparam logic [1:0] K_INSERT = 2'd0;
  localparam logic [1:0] K_REBIND = 2'd1;

  // At most five commands per bank wait for a reply, so the bank queue never
  // fills behind the late mt_ready.
  localparam int          OUT_LIMIT  = 5;
  localparam logic [3:0]  REFRESH_ID = 4'hF;

  typedef enum logic [4:0] {
    S_IDLE,
    S_ATTEMPT,
    S_READ_SEND,
    S_READ_WAIT,
    S_TAKE,
    S_ROW,
    S_COPY_RSV,
    S_COPY_HOLD,
    S_COPY_SEND,
    S_COPY_WAIT,
    S_REPL_SEND,
    S_REPL_WAIT,
    S_DIRECT_RSV,
    S_DIRECT_HOLD,
    S_DIRECT_CHK,
    S_DIRECT_SEND,
    S_DIRECT_WAIT,
    S_NEXT,
    S_ALLOC
  } state_t;

  state_t state;

  // ----------------------------------------------------------------
  // Commands per bank
  // ----------------------------------------------------------------

  // A command is counted from the bus register on, so the count never
  // waits for the sender's own choice. The room flag is registered and
  // assumes that the bus register takes a command for its bank, which
  // costs one command of the limit in some cycles.
  logic [BANKS-1:0][2:0] outstanding;
  logic [BANKS-1:0][2:0] in_flight;
  logic [BANKS-1:0]      room;
  logic [BANKS-1:0]      bank_ok;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      in_flight[b] = outstanding[b] + 3'(mt_valid && mt_bank == 2'(b));
      bank_ok[b]   = ready_q[b] && room[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] count;
      count = in_flight[b] - 3'(done_valid[b]);
      if (!rst_n) begin
        outstanding[b] <= 3'd0;
        room[b]        <= 1'b0;
      end else begin
        outstanding[b] <= count;
        room[b]        <= count < 3'(OUT_LIMIT - 1);
      end
    end
  end

  // Queued commands per bank for the insert bank choice
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [4:0] total;
      total = 5'(in_flight[b]);
      for (int e = 0; e < TRK; e++) begin
        total = total + 5'(trk_send[e] && trk_bank[e] == 2'(b));
      end
      bank_load[4*b +: 4] <= total > 5'd15 ? 4'd15 : total[3:0];
    end
  end

  // ----------------------------------------------------------------
  // Refresh queue
  // ----------------------------------------------------------------

  localparam int RQ_BITS = CQ_DEPTH > 4 ? 3 : CQ_DEPTH > 2 ? 2 : 1;

  logic [CQ_DEPTH-1:0][76:0] rq_data;
  logic [RQ_BITS-1:0]        rq_wr;
  logic [RQ_BITS-1:0]        rq_rd;
  logic [RQ_BITS:0]          rq_count;
  logic                      rq_push;
  logic                      rq_pop;
  logic [76:0]               rq_head;

  assign rq_push = rf_valid && rq_count != (RQ_BITS + 1)'(CQ_DEPTH);
  assign rq_head = rq_data[rq_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_wr    <= '0;
      rq_rd    <= '0;
      rq_count <= '0;
    end else begin
      if (rq_push) begin
        rq_wr <= rq_wr + 1'b1;
      end
      if (rq_pop) begin
        rq_rd <= rq_rd + 1'b1;
      end
      rq_count <= rq_count + (RQ_BITS + 1)'(rq_push) - (RQ_BITS + 1)'(rq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rq_push) begin
      rq_data[rq_wr] <= {rf_bank, rf_row, rf_slot, rf_sig};
    end
  end

  // ----------------------------------------------------------------
  // Move search registers
  // ----------------------------------------------------------------

  logic [63:0]           n_sig;
  logic [3:0]            n_entry;
  logic [5:0]            n_port;
  logic                  n_pin;
  logic [BANKS-1:0][7:0] n_rows;
  logic [1:0]            attempt;
  logic [2:0]            victim_slot;
  logic [7:0]            src_row;
  logic [63:0]           v_sig;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]           v_bind;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]            v_entry;
  logic [1:0]            copy_step;
  logic [1:0]            copy_bank;
  logic [7:0]            copy_row;

  assign move_busy   = state != S_IDLE || ms_start;
  assign mv_take     = state == S_TAKE || state == S_ALLOC;

  // Replies awaited by the move search
  logic        src_done;
  logic        src_ok;
  logic [63:0] src_sig;
  logic [15:0] src_bind;
  logic        copy_done;
  logic        copy_ok;
  logic [2:0]  copy_slot;

  assign src_done  = done_valid[attempt] && done_id[4*attempt +: 4] == n_entry;
  assign src_ok    = done_ok[attempt];
  assign src_sig   = done_sig[64*attempt +: 64];
  assign src_bind  = done_bind[16*attempt +: 16];
  assign copy_done = done_valid[copy_bank] && done_id[4*copy_bank +: 4] == v_entry;
  assign copy_ok   = done_ok[copy_bank];
  assign copy_slot = done_slot[3*copy_bank +: 3];


  // Victim's row in the copy bank. One index hash serves both banks: the
  // victim's base is taken while its entry is allocated, and each copy row
  // from the base.
  logic [1:0] next_copy_bank;
  logic [1:0] hash_bank;
  logic [7:0] hash_row;
  logic [7:0] v_base;

  assign next_copy_bank = attempt + copy_step;
  assign hash_row       = bank_hash(cfg_seed[64*hash_bank +: 64], v_sig);

  always_ff @(posedge clk) begin
    if (state == S_TAKE) begin
      hash_bank <= attempt;
    end else if (state == S_ALLOC) begin
      hash_bank <= next_copy_bank;
    end else if (state == S_COPY_WAIT) begin
      hash_bank <= next_copy_bank + 2'd1;
    end
  end

  // Reservation queries of the victim's row and of the copy's row, each
  // also without the search's own entry there
  always_comb begin
    f_bank          = attempt;
    f_row           = src_row;
    f_skip          = '0;
    f_skip[n_entry] = 1'b1;
    c_bank          = copy_bank;
    c_row           = copy_row;
    c_skip          = '0;
    c_skip[v_entry] = 1'b1;
  end

  // ----------------------------------------------------------------
  // Move search request to the sender
  // ----------------------------------------------------------------

  logic        fr_valid;
  logic [1:0]  fr_bank;
  logic [2:0]  fr_op;
  logic [3:0]  fr_id;
  logic [7:0]  fr_row;
  logic [2:0]  fr_slot;
  logic [63:0] fr_sig;
  logic [15:0] fr_bind;
  logic        fr_grant;

  always_comb begin
    fr_valid = 1'b0;
    fr_bank  = attempt;
    fr_op    = MT_READ;
    fr_id    = n_entry;
    fr_row   = src_row;
    fr_slot  = victim_slot;
    fr_sig   = v_sig;
    fr_bind  = {1'b1, n_pin, n_port, 7'd0, 1'b0};
    case (state)
      S_READ_SEND: begin
        fr_valid = 1'b1;
      end
      S_COPY_SEND: begin
        fr_valid = 1'b1;
        fr_bank  = copy_bank;
        fr_op    = MT_COPY;
        fr_id    = v_entry;
        fr_row   = copy_row;
        fr_slot  = 3'd0;
        fr_bind  = {v_bind[15:8], 7'd0, 1'b0};
      end
      S_REPL_SEND: begin
        fr_valid = 1'b1;
        fr_op    = MT_REPLACE;
      end
      S_DIRECT_SEND: begin
        fr_valid = 1'b1;
        fr_op    = MT_INSERT;
        fr_sig   = n_sig;
      end
      default: begin
        fr_valid = 1'b0;
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Move search
  // ----------------------------------------------------------------

  // Entry edits reach the tracker one cycle after they are decided, which
  // keeps the reply and reservation checks off the tracker's enables. Each
  // reservation is therefore checked two cycles after it is decided.
  logic       set_go;
  logic [3:0] set_id;
  logic       set_has;
  logic       set_whole;
  logic [1:0] set_bank;
  logic [7:0] set_row;
  logic [2:0] set_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_set <= 1'b0;
    end else begin
      mv_set <= set_go;
    end
  end

  always_ff @(posedge clk) begin
    mv_set_id    <= set_id;
    mv_set_has   <= set_has;
    mv_set_whole <= set_whole;
    mv_set_bank  <= set_bank;
    mv_set_row   <= set_row;
    mv_set_slot  <= set_slot;
  end

  always_comb begin
    mv_alloc   = 1'b0;
    mv_sig     = v_sig;
    mv_port    = v_bind[13:8];
    set_go     = 1'b0;
    set_id     = n_entry;
    set_has    = 1'b0;
    set_whole  = 1'b0;
    set_bank   = attempt;
    set_row    = src_row;
    set_slot   = victim_slot;
    mv_release = '0;
    case (state)
      S_ALLOC: begin
        mv_alloc = mv_free;
      end
      // The destination row is reserved before the COPY is sent, so an
      // insert merged in the send cycle is already in the COPY's mask.
      S_COPY_RSV: begin
        set_go    = 1'b1;
        set_id    = v_entry;
        set_has   = 1'b1;
        set_whole = 1'b1;
        set_bank  = copy_bank;
        set_row   = copy_row;
        set_slot  = 3'd0;
      end
      S_COPY_WAIT: begin
        if (copy_done) begin
          set_go   = 1'b1;
          set_id   = v_entry;
          set_has  = copy_ok;
          set_bank = copy_bank;
          set_row  = copy_row;
          set_slot = copy_slot;
          if (!copy_ok && copy_step == 2'd3) begin
            mv_release[v_entry] = 1'b1;
          end
        end
      end
      S_REPL_WAIT: begin
        if (src_done) begin
          mv_release[v_entry] = 1'b1;
          if (src_ok) begin
            mv_release[n_entry] = 1'b1;
          end
        end
      end
      S_DIRECT_RSV: begin
        set_go  = !f_mask[victim_slot];
        set_has = 1'b1;
      end
      S_DIRECT_CHK: begin
        set_go = f_mask_other[victim_slot];
      end
      S_DIRECT_WAIT: begin
        if (src_done) begin
          set_go              = !src_ok;
          mv_release[n_entry] = src_ok;
        end
      end
      default: begin
      end
    endcase
    if (state == S_ALLOC && !mv_free) begin
      mv_release[n_entry] = 1'b1;
    end
    if (state == S_NEXT && attempt == 2'd3) begin
      mv_release[n_entry] = 1'b1;
    end
  end

  logic move_learn;
  logic move_fail;

  always_comb begin
    move_learn = (state == S_REPL_WAIT || state == S_DIRECT_WAIT) && src_done && src_ok;
    move_fail  = (state == S_NEXT && attempt == 2'd3)
              || (state == S_ALLOC && !mv_free);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (ms_start) begin
            state <= S_ATTEMPT;
          end
        end
        S_ATTEMPT: begin
          state <= f_mask[victim_slot] ? S_NEXT : S_READ_SEND;
        end
        S_READ_SEND: begin
          if (fr_grant) begin
            state <= S_READ_WAIT;
          end
        end
        S_READ_WAIT: begin
          if (src_done) begin
            state <= src_ok ? S_TAKE : S_DIRECT_RSV;
          end
        end
        // The victim is compared with the tracker in a cycle without a
        // lookup at edge 6, whose compare it borrows. The victim entry is
        // taken one cycle after the checks, and the hit merge takes no
        // REBIND entry meanwhile.
        S_TAKE: begin
          if (v_compare) begin
            state <= (v_tracked || f_mask[victim_slot]) ? S_NEXT : S_ALLOC;
          end
        end
        S_ALLOC: begin
          state <= mv_free ? S_ROW : S_IDLE;
        end
        S_ROW: begin
          state <= S_COPY_RSV;
        end
        S_COPY_RSV: begin
          state <= S_COPY_HOLD;
        end
        S_COPY_HOLD: begin
          state <= S_COPY_SEND;
        end
        S_COPY_SEND: begin
          if (fr_grant) begin
            state <= S_COPY_WAIT;
          end
        end
        S_COPY_WAIT: begin
          if (copy_done) begin
            if (copy_ok) begin
              state <= S_REPL_SEND;
            end else if (copy_step == 2'd3) begin
              state <= S_NEXT;
            end else begin
              state <= S_ROW;
            end
          end
        end
        S_REPL_SEND: begin
          if (fr_grant) begin
            state <= S_REPL_WAIT;
          end
        end
        S_REPL_WAIT: begin
          if (src_done) begin
            state <= src_ok ? S_IDLE : S_NEXT;
          end
        end
        S_DIRECT_RSV: begin
          state <= f_mask[victim_slot] ? S_NEXT : S_DIRECT_HOLD;
        end
        S_DIRECT_HOLD: begin
          state <= S_DIRECT_CHK;
        end
        S_DIRECT_CHK: begin
          state <= f_mask_other[victim_slot] ? S_NEXT : S_DIRECT_SEND;
        end
        S_DIRECT_SEND: begin
          if (fr_grant) begin
            state <= S_DIRECT_WAIT;
          end
        end
        S_DIRECT_WAIT: begin
          if (src_done) begin
            state <= src_ok ? S_IDLE : S_NEXT;
          end
        end
        default: begin
          state <= attempt == 2'd3 ? S_IDLE : S_ATTEMPT;
        end
      endcase
    end
  end

  // Search data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attempt   <= 2'd0;
      copy_step <= 2'd1;
    end else if (state == S_IDLE) begin
      attempt   <= 2'd0;
      copy_step <= 2'd1;
    end else if (state == S_NEXT) begin
      attempt   <= attempt + 2'd1;
      copy_step <= 2'd1;
    end else if (state == S_COPY_WAIT && copy_done && !copy_ok) begin
      copy_step <= copy_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    // This attempt's row and victim slot
    if (state == S_IDLE) begin
      src_row     <= ms_rows[7:0];
      victim_slot <= 3'(32'(ms_sig[2:0]) % SLOTS);
    end else if (state == S_NEXT) begin
      src_row     <= n_rows[attempt + 2'd1];
      victim_slot <= 3'((32'(n_sig[2:0]) + 32'(attempt) + 1) % SLOTS);
    end
    if (state == S_IDLE && ms_start) begin
      n_sig   <= ms_sig;
      n_entry <= ms_entry;
      n_port  <= ms_port;
      n_pin   <= ms_pin;
      n_rows  <= ms_rows;
    end
    if (state == S_READ_WAIT && src_done) begin
      v_sig  <= src_sig;
      v_bind <= src_bind;
    end
    if (mv_alloc) begin
      v_entry <= mv_index;
    end
    if (state == S_ALLOC) begin
      v_base <= src_row ^ hash_row;
    end
    if (state == S_ROW) begin
      copy_bank <= next_copy_bank;
      copy_row  <= v_base ^ hash_row;
    end
  end

  // Search results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_ev_valid <= 1'b0;
      mv_ok       <= 1'b0;
      mv_fail     <= 1'b0;
    end else begin
      mv_ev_valid <= move_learn || move_fail;
      mv_ok       <= move_learn;
      mv_fail     <= move_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (move_learn) begin
      mv_ev_data <= {REC_LEARN, attempt, src_row, victim_slot, n_port, 6'd0, 3'd0, n_sig[31:0]};
    end else begin
      mv_ev_data <= {REC_MOVE_FAIL, 2'd0, 8'd0, 3'd0, n_port, 6'd0, 3'd0, n_sig[31:0]};
    end
  end

  // ----------------------------------------------------------------
  // Command sender
  // ----------------------------------------------------------------

  // Priority: move search, the INSERT whose pick result arrives now, other
  // INSERTs, REBIND, REFRESH. Entries are granted one-hot, and every field
  // is an AND-OR over the grant. The other INSERTs and REBINDs are chosen
  // one cycle ahead into a candidate register, which is sent if its bank
  // can still take it. A candidate that loses to a pick result or to the
  // move search is chosen again one cycle later.
  function automatic logic [TRK-1:0] lowest_one(input logic [TRK-1:0] request);
    logic [TRK-1:0] grant;
    for (int e = 0; e < TRK; e++) begin
      grant[e] = request[e] && !(|(request & TRK'((1 << e) - 1)));
    end
    return grant;
  endfunction

  logic [TRK-1:0] ins_ready;
  logic [TRK-1:0] reb_ready;
  logic [TRK-1:0] pick_ready;
  logic [TRK-1:0] cand;
  logic [TRK-1:0] cand_ready;
  logic [TRK-1:0] next_cand;
  logic [TRK-1:0] ent_grant;
  logic           ent_pick;
  logic           rq_ready;

  always_comb begin
    for (int e = 0; e < TRK; e++) begin
      logic queued;
      queued        = trk_send[e] && !trk_fresh[e] && trk_port_valid[e] && !cand[e] && bank_ok[trk_bank[e]];
      ins_ready[e]  = queued && trk_kind[e] == K_INSERT;
      reb_ready[e]  = queued && trk_kind[e] == K_REBIND;
      pick_ready[e] = pick_done && pick_rid == 4'(e) && trk_send[e] && bank_ok[trk_bank[e]];
      cand_ready[e] = cand[e] && trk_send[e] && bank_ok[trk_bank[e]];
    end
    next_cand = |ins_ready ? lowest_one(ins_ready) : lowest_one(reb_ready);
    ent_grant = |pick_ready ? pick_ready : cand_ready;
    ent_pick  = |ent_grant;
    rq_ready  = rq_count != '0 && bank_ok[rq_head[76:75]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand <= '0;
    end else begin
      cand <= next_cand;
    end
  end

  assign fr_grant = fr_valid && bank_ok[fr_bank];
  assign sent     = fr_grant ? '0 : ent_grant;
  assign rq_pop   = !fr_grant && !ent_pick && rq_ready;

  logic [3:0]  ent_id;
  logic [1:0]  ent_bank;
  logic        ent_rebind;
  logic [7:0]  ent_row;
  logic [2:0]  ent_slot;
  logic [63:0] ent_sig;
  logic        ent_pin;
  logic [5:0]  ent_port;

  always_comb begin
    ent_id     = 4'd0;
    ent_bank   = 2'd0;
    ent_rebind = 1'b0;
    ent_row    = 8'd0;
    ent_slot   = 3'd0;
    ent_sig    = 64'd0;
    ent_pin    = 1'b0;
    ent_port   = 6'd0;
    for (int e = 0; e < TRK; e++) begin
      if (ent_grant[e]) begin
        ent_id     = ent_id | 4'(e);
        ent_bank   = ent_bank | trk_bank[e];
        ent_rebind = ent_rebind | (trk_kind[e] == K_REBIND);
        ent_row    = ent_row | trk_row[e];
        ent_slot   = ent_slot | trk_slot[e];
        ent_sig    = ent_sig | trk_sig[e];
        ent_pin    = ent_pin | trk_pin[e];
        ent_port   = ent_port | trk_port[e];
      end
    end
    if (|pick_ready) begin
      ent_port = pick_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_valid <= 1'b0;
    end else begin
      mt_valid <= fr_grant || ent_pick || rq_pop;
    end
  end

  // REPLACE is sent while the search still holds its new signature
  assign mt_nsig = n_sig;

  always_ff @(posedge clk) begin
    mt_mask <= 8'd0;
    if (fr_grant) begin
      mt_bank <= fr_bank;
      mt_op   <= fr_op;
      mt_id   <= fr_id;
      mt_row  <= fr_row;
      mt_slot <= fr_slot;
      mt_sig  <= fr_sig;
      mt_bind <= fr_bind;
      if (fr_op == MT_COPY) begin
        mt_mask <= c_mask;
      end
    end else if (ent_pick) begin
      mt_bank <= ent_bank;
      mt_op   <= ent_rebind ? MT_REBIND : MT_INSERT;
      mt_id   <= ent_id;
      mt_row  <= ent_row;
      mt_slot <= ent_slot;
      mt_sig  <= ent_sig;
      mt_bind <= {1'b1, ent_pin, ent_port, 7'd0, 1'b0};
    end else begin
      mt_bank <= rq_head[76:75];
      mt_op   <= MT_REFRESH;
      mt_id   <= REFRESH_ID;
      mt_row  <= rq_head[74:67];
      mt_slot <= rq_head[66:64];
      mt_sig  <= rq_head[63:0];
      mt_bind <= 16'd0;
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
    if (rst_n && checks_on) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (in_flight[b] <= 3'(OUT_LIMIT));
        assert (!(done_valid[b] && outstanding[b] == 3'd0));
      end
      assert ((32'(fr_grant) + 32'(ent_pick && !fr_grant) + 32'(rq_pop)) <= 1);
      assert ((ent_grant & (ent_grant - 1'b1)) == '0);
      assert (state != S_ALLOC || hash_bank == attempt);
      assert (state != S_ROW || hash_bank == next_copy_bank);
    end
  end

endmodule
