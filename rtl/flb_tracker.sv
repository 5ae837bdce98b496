// ----------------------------------------------------------------
// flb_tracker.sv
// In-flight tracker with slot reservations
// ----------------------------------------------------------------
module flb_tracker
  import flb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Allocation by the hit merge (lowest free entry)
  input  logic                  al_valid,
  input  logic [1:0]            al_kind,
  input  logic [63:0]           al_sig,
  input  logic [5:0]            al_port,
  input  logic                  al_port_valid,
  input  logic                  al_has_slot,
  input  logic [1:0]            al_bank,
  input  logic [7:0]            al_row,
  input  logic [2:0]            al_slot,
  input  logic                  al_pin,
  input  logic                  al_send,
  output logic                  al_ok,
  output logic [3:0]            al_index,

  // Allocation and reservations by the move search (highest free entry)
  input  logic                  mv_take,
  input  logic                  mv_alloc,
  input  logic [63:0]           mv_sig,
  input  logic [5:0]            mv_port,
  output logic                  mv_free,
  output logic [3:0]            mv_index,
  input  logic                  mv_set,
  input  logic [3:0]            mv_set_id,
  input  logic                  mv_set_has,
  input  logic                  mv_set_whole,
  input  logic [1:0]            mv_set_bank,
  input  logic [7:0]            mv_set_row,
  input  logic [2:0]            mv_set_slot,
  input  logic [TRK-1:0]        mv_release,

  // Pick results (registered here at edge 13)
  input  logic                  pick_done,
  input  logic [3:0]            pick_rid,
  input  logic [5:0]            pick_port,

  // Command sender
  input  logic                  sent,
  input  logic [3:0]            sent_id,

  // DONE replies from the top-side registers
  input  logic [BANKS-1:0]      done_valid,
  input  logic [4*BANKS-1:0]    done_id,
  input  logic [BANKS-1:0]      done_ok,

  // LEARN reports of applied inserts
  input  logic                  report_take,
  output logic                  report_valid,
  output logic [3:0]            report_id,

  // Reservation lookups
  input  logic [8*BANKS-1:0]    q_row,
  output logic [8*BANKS-1:0]    q_mask,
  input  logic [1:0]            f_bank,
  input  logic [7:0]            f_row,
  input  logic [TRK-1:0]        f_exclude,
  output logic [7:0]            f_mask,

  // Entry state
  output logic [TRK-1:0]        trk_valid,
  output logic [TRK-1:0][1:0]   trk_kind,
  output logic [TRK-1:0][63:0]  trk_sig,
  output logic [TRK-1:0][5:0]   trk_port,
  output logic [TRK-1:0]        trk_port_valid,
  output logic [TRK-1:0]        trk_send,
  output logic [TRK-1:0]        trk_has_slot,
  output logic [TRK-1:0][1:0]   trk_bank,
  output logic [TRK-1:0][7:0]   trk_row,
  output logic [TRK-1:0][2:0]   trk_slot,
  output logic [TRK-1:0]        trk_pin,
  output logic [3:0]            used
);

  localparam logic [1:0] K_INSERT = 2'd0;

  logic [TRK-1:0]      wait_done;
  logic [TRK-1:0]      draining;
  logic [TRK-1:0][1:0] drain_count;
  logic [TRK-1:0]      report;
  logic [TRK-1:0]      whole;

  // ----------------------------------------------------------------
  // Free entries
  // ----------------------------------------------------------------

  logic       any_free;
  logic [3:0] low_free;
  logic [3:0] high_free;

  always_comb begin
    any_free  = 1'b0;
    low_free  = 4'd0;
    high_free = 4'd0;
    for (int e = TRK - 1; e >= 0; e--) begin
      if (!trk_valid[e]) begin
        low_free = 4'(e);
      end
    end
    for (int e = 0; e < TRK; e++) begin
      if (!trk_valid[e]) begin
        any_free  = 1'b1;
        high_free = 4'(e);
      end
    end
  end

  // The last free entry goes to the move search while it is taking one, so
  // that the two allocations of a cycle never meet.
  assign al_ok    = any_free && !(mv_take && low_free == high_free);
  assign al_index = low_free;
  assign mv_free  = any_free;
  assign mv_index = high_free;

  always_comb begin
    used = 4'd0;
    for (int e = 0; e < TRK; e++) begin
      used = used + 4'(trk_valid[e]);
    end
  end

  // ----------------------------------------------------------------
  // Reservations
  // ----------------------------------------------------------------

  function automatic logic [7:0] entry_mask(input int e);
    logic [7:0] onehot;
    onehot = 8'd1 << trk_slot[e];
    return whole[e] ? 8'hFF : onehot;
  endfunction

  always_comb begin
    q_mask = '0;
    f_mask = '0;
    for (int e = 0; e < TRK; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (trk_valid[e] && trk_has_slot[e] && trk_bank[e] == 2'(b) && trk_row[e] == q_row[8*b +: 8]) begin
          q_mask[8*b +: 8] = q_mask[8*b +: 8] | entry_mask(e);
        end
      end
      if (trk_valid[e] && trk_has_slot[e] && !f_exclude[e] && trk_bank[e] == f_bank && trk_row[e] == f_row) begin
        f_mask = f_mask | entry_mask(e);
      end
    end
  end

  // ----------------------------------------------------------------
  // DONE per entry
  // ----------------------------------------------------------------

  logic [TRK-1:0] done_hit;
  logic [TRK-1:0] done_good;

  always_comb begin
    done_hit  = '0;
    done_good = '0;
    for (int e = 0; e < TRK; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (done_valid[b] && done_id[4*b +: 4] == 4'(e)) begin
          done_hit[e]  = 1'b1;
          done_good[e] = done_ok[b];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // LEARN report select
  // ----------------------------------------------------------------

  always_comb begin
    report_valid = 1'b0;
    report_id    = 4'd0;
    for (int e = TRK - 1; e >= 0; e--) begin
      if (report[e]) begin
        report_valid = 1'b1;
        report_id    = 4'(e);
      end
    end
  end

  // ----------------------------------------------------------------
  // Entry control
  // ----------------------------------------------------------------

  // An entry is cleared at the edge that ends its drain, so the lookup merged
  // in the cycle before that edge still matches it.
  always_ff @(posedge clk) begin
    for (int e = 0; e < TRK; e++) begin
      if (!rst_n) begin
        trk_valid[e]      <= 1'b0;
        trk_send[e]       <= 1'b0;
        trk_port_valid[e] <= 1'b0;
        trk_has_slot[e]   <= 1'b0;
        wait_done[e]      <= 1'b0;
        draining[e]       <= 1'b0;
        drain_count[e]    <= 2'd0;
        report[e]         <= 1'b0;
        whole[e]          <= 1'b0;
      end else if (al_valid && al_index == 4'(e)) begin
        trk_valid[e]      <= 1'b1;
        trk_send[e]       <= al_send;
        trk_port_valid[e] <= al_port_valid;
        trk_has_slot[e]   <= al_has_slot;
        wait_done[e]      <= 1'b0;
        draining[e]       <= 1'b0;
        report[e]         <= 1'b0;
        whole[e]          <= 1'b0;
      end else if (mv_alloc && mv_index == 4'(e)) begin
        trk_valid[e]      <= 1'b1;
        trk_send[e]       <= 1'b0;
        trk_port_valid[e] <= 1'b1;
        trk_has_slot[e]   <= 1'b0;
        wait_done[e]      <= 1'b0;
        draining[e]       <= 1'b0;
        report[e]         <= 1'b0;
        whole[e]          <= 1'b0;
      end else if (trk_valid[e]) begin
        // pick result
        if (pick_done && pick_rid == 4'(e)) begin
          trk_port_valid[e] <= 1'b1;
        end

        // command sent
        if (sent && sent_id == 4'(e)) begin
          trk_send[e]  <= 1'b0;
          wait_done[e] <= 1'b1;
        end

        // move search edits
        if (mv_set && mv_set_id == 4'(e)) begin
          trk_has_slot[e] <= mv_set_has;
          whole[e]        <= mv_set_whole;
        end

        // last write replied, or released by the move search
        if (wait_done[e] && done_hit[e]) begin
          wait_done[e]   <= 1'b0;
          draining[e]    <= 1'b1;
          drain_count[e] <= 2'(DRAIN - 2);
          report[e]      <= done_good[e] && trk_kind[e] == K_INSERT;
        end else if (mv_release[e]) begin
          draining[e]    <= 1'b1;
          drain_count[e] <= 2'(DRAIN - 2);
        end else if (draining[e]) begin
          if (drain_count[e] != 2'd0) begin
            drain_count[e] <= drain_count[e] - 2'd1;
          end else if (!report[e]) begin
            trk_valid[e] <= 1'b0;
            draining[e]  <= 1'b0;
          end
        end

        if (report_take && report_id == 4'(e)) begin
          report[e] <= 1'b0;
        end
      end
    end
  end

  // Signature and pin are written into the lowest free entry whether or not
  // it is taken, which keeps the late allocation decision off their enables.
  // The entry stays invalid until it is taken.
  always_ff @(posedge clk) begin
    for (int e = 0; e < TRK; e++) begin
      if (mv_alloc && mv_index == 4'(e)) begin
        trk_sig[e] <= mv_sig;
        trk_pin[e] <= 1'b0;
      end else if (any_free && al_index == 4'(e)) begin
        trk_sig[e] <= al_sig;
        trk_pin[e] <= al_pin;
      end
    end
  end

  // Entry data
  always_ff @(posedge clk) begin
    for (int e = 0; e < TRK; e++) begin
      if (al_valid && al_index == 4'(e)) begin
        trk_kind[e] <= al_kind;
        trk_port[e] <= al_port;
        trk_bank[e] <= al_bank;
        trk_row[e]  <= al_row;
        trk_slot[e] <= al_slot;
      end else if (mv_alloc && mv_index == 4'(e)) begin
        trk_kind[e] <= 2'd2;
        trk_port[e] <= mv_port;
      end else begin
        if (pick_done && pick_rid == 4'(e)) begin
          trk_port[e] <= pick_port;
        end
        if (mv_set && mv_set_id == 4'(e)) begin
          trk_bank[e] <= mv_set_bank;
          trk_row[e]  <= mv_set_row;
          trk_slot[e] <= mv_set_slot;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!al_valid || al_ok);
      assert (!mv_alloc || mv_free);
      assert (!(al_valid && mv_alloc && al_index == mv_index));

    end
  end

endmodule
