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
  input  logic [TRK-1:0]        trk_valid,
  input  logic [TRK-1:0][1:0]   trk_kind,
  input  logic [TRK-1:0][63:0]  trk_sig,
  input  logic [TRK-1:0][5:0]   trk_port,
  input  logic [TRK-1:0]        trk_port_valid,
  input  logic [TRK-1:0]        trk_send,
  input  logic [TRK-1:0][1:0]   trk_bank,
  input  logic [TRK-1:0][7:0]   trk_row,
  input  logic [TRK-1:0][2:0]   trk_slot,
  input  logic [TRK-1:0]        trk_pin,
  output logic                  sent,
  output logic [3:0]            sent_id,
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
  output logic [TRK-1:0]        f_exclude,
  input  logic [7:0]            f_mask,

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

  // At most four commands per bank wait for a reply, so the bank queue never
  // fills behind the late mt_ready.
  localparam int          OUT_LIMIT  = 4;
  localparam logic [3:0]  REFRESH_ID = 4'hF;

  typedef enum logic [4:0] {
    S_IDLE,
    S_ATTEMPT,
    S_READ_SEND,
    S_READ_WAIT,
    S_TAKE,
    S_ROW,
    S_COPY_RSV,
    S_COPY_SEND,
    S_COPY_WAIT,
    S_REPL_SEND,
    S_REPL_WAIT,
    S_DIRECT_RSV,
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

  logic [BANKS-1:0][2:0] outstanding;
  logic [BANKS-1:0]      bank_ok;
  logic [BANKS-1:0]      send_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ok[b] = ready_q[b] && outstanding[b] < 3'(OUT_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        outstanding[b] <= 3'd0;
      end else begin
        outstanding[b] <= outstanding[b] + 3'(send_bank[b]) - 3'(done_valid[b]);
      end
    end
  end

  // Queued commands per bank for the insert bank choice
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [4:0] total;
      total = 5'(outstanding[b]);
      for (int e = 0; e < TRK; e++) begin
        total = total + 5'(trk_valid[e] && trk_send[e] && trk_bank[e] == 2'(b));
      end
      bank_load[4*b +: 4] <= total > 5'd15 ? 4'd15 : total[3:0];
    end
  end

  // ----------------------------------------------------------------
  // Refresh queue
  // ----------------------------------------------------------------

  logic [CQ_DEPTH-1:0][76:0] rq_data;
  logic [2:0]                rq_wr;
  logic [2:0]                rq_rd;
  logic [3:0]                rq_count;
  logic                      rq_push;
  logic                      rq_pop;
  logic [76:0]               rq_head;

  assign rq_push = rf_valid && (rq_count != 4'(CQ_DEPTH) || rq_pop);
  assign rq_head = rq_data[rq_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_wr    <= 3'd0;
      rq_rd    <= 3'd0;
      rq_count <= 4'd0;
    end else begin
      if (rq_push) begin
        rq_wr <= rq_wr + 3'd1;
      end
      if (rq_pop) begin
        rq_rd <= rq_rd + 3'd1;
      end
      rq_count <= rq_count + 4'(rq_push) - 4'(rq_pop);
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

  assign victim_slot = 3'((32'(n_sig[2:0]) + 32'(attempt)) % SLOTS);
  assign src_row     = n_rows[attempt];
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

  // Victim already tracked
  logic v_tracked;

  always_comb begin
    v_tracked = 1'b0;
    for (int e = 0; e < TRK; e++) begin
      if (trk_valid[e] && trk_sig[e] == v_sig) begin
        v_tracked = 1'b1;
      end
    end
  end

  // Victim's row in the copy bank
  logic [1:0] next_copy_bank;
  logic [7:0] next_copy_row;

  assign next_copy_bank = attempt + copy_step;
  assign next_copy_row  = src_row
                        ^ bank_hash(cfg_seed[64*attempt +: 64], v_sig)
                        ^ bank_hash(cfg_seed[64*next_copy_bank +: 64], v_sig);

  // Reservation query
  always_comb begin
    f_bank    = attempt;
    f_row     = src_row;
    f_exclude = '0;
    if (state == S_DIRECT_CHK) begin
      f_exclude[n_entry] = 1'b1;
    end else if (state == S_COPY_SEND) begin
      f_bank             = copy_bank;
      f_row              = copy_row;
      f_exclude[v_entry] = 1'b1;
    end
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

  always_comb begin
    mv_alloc     = 1'b0;
    mv_sig       = v_sig;
    mv_port      = v_bind[13:8];
    mv_set       = 1'b0;
    mv_set_id    = n_entry;
    mv_set_has   = 1'b0;
    mv_set_whole = 1'b0;
    mv_set_bank  = attempt;
    mv_set_row   = src_row;
    mv_set_slot  = victim_slot;
    mv_release   = '0;
    case (state)
      S_ALLOC: begin
        mv_alloc = mv_free;
      end
      // The destination row is reserved one cycle before the COPY is sent, so
      // an insert merged in the send cycle is already in the COPY's mask.
      S_COPY_RSV: begin
        mv_set       = 1'b1;
        mv_set_id    = v_entry;
        mv_set_has   = 1'b1;
        mv_set_whole = 1'b1;
        mv_set_bank  = copy_bank;
        mv_set_row   = copy_row;
        mv_set_slot  = 3'd0;
      end
      S_COPY_WAIT: begin
        if (copy_done) begin
          mv_set       = 1'b1;
          mv_set_id    = v_entry;
          mv_set_has   = copy_ok;
          mv_set_bank  = copy_bank;
          mv_set_row   = copy_row;
          mv_set_slot  = copy_slot;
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
        mv_set     = !f_mask[victim_slot];
        mv_set_has = 1'b1;
      end
      S_DIRECT_CHK: begin
        mv_set = f_mask[victim_slot];
      end
      S_DIRECT_WAIT: begin
        if (src_done) begin
          mv_set              = !src_ok;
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
        // The victim entry is taken one cycle after the checks, and the hit
        // merge takes no REBIND entry in either cycle.
        S_TAKE: begin
          state <= (v_tracked || f_mask[victim_slot]) ? S_NEXT : S_ALLOC;
        end
        S_ALLOC: begin
          state <= mv_free ? S_ROW : S_IDLE;
        end
        S_ROW: begin
          state <= S_COPY_RSV;
        end
        S_COPY_RSV: begin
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
          state <= f_mask[victim_slot] ? S_NEXT : S_DIRECT_CHK;
        end
        S_DIRECT_CHK: begin
          state <= f_mask[victim_slot] ? S_NEXT : S_DIRECT_SEND;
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
    if (state == S_ROW) begin
      copy_bank <= next_copy_bank;
      copy_row  <= next_copy_row;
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

  // Priority: move search, INSERT, REBIND, REFRESH
  logic [TRK-1:0] ins_ready;
  logic [TRK-1:0] reb_ready;
  logic           ent_pick;
  logic [3:0]     ent_id;
  logic           rq_ready;

  always_comb begin
    for (int e = 0; e < TRK; e++) begin
      ins_ready[e] = trk_valid[e] && trk_send[e] && trk_port_valid[e] && bank_ok[trk_bank[e]] && trk_kind[e] == K_INSERT;
      reb_ready[e] = trk_valid[e] && trk_send[e] && trk_port_valid[e] && bank_ok[trk_bank[e]] && trk_kind[e] == K_REBIND;
    end
    ent_pick = 1'b0;
    ent_id   = 4'd0;
    for (int e = TRK - 1; e >= 0; e--) begin
      if (reb_ready[e]) begin
        ent_pick = 1'b1;
        ent_id   = 4'(e);
      end
    end
    if (|ins_ready) begin
      for (int e = TRK - 1; e >= 0; e--) begin
        if (ins_ready[e]) begin
          ent_id = 4'(e);
        end
      end
    end
    ent_pick = ent_pick || |ins_ready;
    rq_ready = rq_count != 4'd0 && bank_ok[rq_head[76:75]];
  end

  assign fr_grant = fr_valid && bank_ok[fr_bank];
  assign sent     = !fr_grant && ent_pick;
  assign sent_id  = ent_id;
  assign rq_pop   = !fr_grant && !ent_pick && rq_ready;

  always_comb begin
    send_bank = '0;
    if (fr_grant) begin
      send_bank[fr_bank] = 1'b1;
    end else if (ent_pick) begin
      send_bank[trk_bank[ent_id]] = 1'b1;
    end else if (rq_pop) begin
      send_bank[rq_head[76:75]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_valid <= 1'b0;
    end else begin
      mt_valid <= fr_grant || ent_pick || rq_pop;
    end
  end

  always_ff @(posedge clk) begin
    mt_nsig <= n_sig;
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
        mt_mask <= f_mask;
      end
    end else if (ent_pick) begin
      mt_bank <= trk_bank[ent_id];
      mt_op   <= trk_kind[ent_id] == K_REBIND ? MT_REBIND : MT_INSERT;
      mt_id   <= ent_id;
      mt_row  <= trk_row[ent_id];
      mt_slot <= trk_slot[ent_id];
      mt_sig  <= trk_sig[ent_id];
      mt_bind <= {1'b1, trk_pin[ent_id], trk_port[ent_id], 7'd0, 1'b0};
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

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (outstanding[b] <= 3'(OUT_LIMIT));
        assert (!(done_valid[b] && outstanding[b] == 3'd0));
      end
      assert ((32'(fr_grant) + 32'(sent) + 32'(rq_pop)) <= 1);
    end
  end

endmodule
