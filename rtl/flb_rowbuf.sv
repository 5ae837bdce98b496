// ----------------------------------------------------------------
// flb_rowbuf.sv
// Bank row buffer with tags and LRU
// ----------------------------------------------------------------

module flb_rowbuf
  import flb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [7:0]                           lookup_row,
  input  logic [7:0]                           head_row,
  input  logic [7:0]                           second_row,
  input  logic [7:0]                           push_row,
  input  logic                                 pop_takes_push,
  input  logic                                 stay_takes_push,
  input  logic                                 head_pop,
  input  logic [7:0]                           sweep_row_stay,
  input  logic [7:0]                           sweep_row_step,
  input  logic                                 sweep_step,
  output logic [RB_DEPTH-1:0]                  lookup_match,
  output logic [RB_DEPTH-1:0]                  head_match,
  output logic [RB_DEPTH-1:0]                  sweep_match,
  output logic [RB_DEPTH-1:0]                  head_match_pop,
  output logic [RB_DEPTH-1:0]                  head_match_stay,
  output logic [RB_DEPTH-1:0]                  sweep_match_next,
  output logic [RB_DEPTH-1:0]                  filling,

  input  logic [RB_DEPTH-1:0]                  hold,
  output logic                                 victim_valid,
  output logic [RB_DEPTH-1:0]                  victim,
  input  logic                                 lookup_fill,
  input  logic                                 maint_fill,
  input  logic [7:0]                           alloc_row,
  input  logic [SLOTS-1:0][79:0]               fill_data,
  input  logic [SLOTS-1:0]                     fill_parity_ok,

  input  logic [RB_DEPTH-1:0]                  lookup_touch,

  input  logic                                 edit,
  input  logic [RB_DEPTH-1:0]                  edit_entry,
  input  logic [SLOTS-1:0]                     edit_slots,
  input  logic                                 edit_sig_en,
  input  logic [63:0]                          edit_sig,
  input  logic [SLOTS-1:0][15:0]               edit_bind,

  output logic [RB_DEPTH-1:0]                  dirty,
  input  logic [RB_DEPTH-1:0]                  wb_entry,
  output logic [7:0]                           wb_row,
  input  logic                                 wb_done,

  output logic [RB_DEPTH-1:0][SLOTS-1:0][79:0] data,
  output logic [RB_DEPTH-1:0][SLOTS-1:0]       parity_ok
);

  logic [RB_DEPTH-1:0]      valid;
  logic [RB_DEPTH-1:0]      valid_q;
  logic [RB_DEPTH-1:0][7:0] tag;
  logic [RB_DEPTH-1:0][7:0] tag_q;
  logic [7:0]               fill_row;

  // ----------------------------------------------------------------
  // Tag compares
  // ----------------------------------------------------------------

  // The entry now filling is compared through fill_row, so filling only
  // selects after the compares
  function automatic logic [RB_DEPTH-1:0] match_row(input logic [7:0] row);
    logic [RB_DEPTH-1:0] match;
    logic                fill_equal;
    fill_equal = fill_row == row;
    for (int e = 0; e < RB_DEPTH; e++) begin
      match[e] = filling[e] ? fill_equal : valid_q[e] && tag_q[e] == row;
    end
    return match;
  endfunction

  assign lookup_match = match_row(lookup_row);

  // ----------------------------------------------------------------
  // Replacement choice
  // ----------------------------------------------------------------

  // older[i][j] is set when entry i was used less recently than entry j
  logic [RB_DEPTH-1:0][RB_DEPTH-1:0] older;
  logic [RB_DEPTH-1:0]               empty_free;
  logic [RB_DEPTH-1:0]               clean_free;
  logic [RB_DEPTH-1:0]               lru_pick;
  logic [RB_DEPTH-1:0]               empty_pick;

  assign empty_free = ~valid & ~hold;
  assign clean_free = valid & ~dirty & ~filling & ~hold;

  always_comb begin
    empty_pick = '0;
    for (int e = RB_DEPTH - 1; e >= 0; e--) begin
      if (empty_free[e]) begin
        empty_pick    = '0;
        empty_pick[e] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RB_DEPTH; i++) begin
      lru_pick[i] = clean_free[i];
      for (int j = 0; j < RB_DEPTH; j++) begin
        if (j != i) begin
          lru_pick[i] = lru_pick[i] & (~clean_free[j] | older[i][j]);
        end
      end
    end
  end

  assign victim       = |empty_free ? empty_pick : lru_pick;
  assign victim_valid = |empty_free | |clean_free;

  // ----------------------------------------------------------------
  // Write-back row
  // ----------------------------------------------------------------

  always_comb begin
    wb_row = '0;
    for (int e = 0; e < RB_DEPTH; e++) begin
      wb_row = wb_row | ({8{wb_entry[e]}} & tag[e]);
    end
  end

  // ----------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------

  // An allocation is made at the edge, but its entry state is formed from
  // flops one cycle on: the victim and its validity are held, and a lookup
  // fill is known from the lookup's own edge-4 flops (lookup_fill). This
  // keeps the late lookup tag compare out of the entry state.
  logic [RB_DEPTH-1:0] lookup_victim_q;
  logic [RB_DEPTH-1:0] maint_victim_q;
  logic [RB_DEPTH-1:0] edit_hit;
  logic [RB_DEPTH-1:0] dirty_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_victim_q <= '0;
      maint_victim_q  <= '0;
    end else begin
      lookup_victim_q <= {RB_DEPTH{victim_valid}} & victim;
      maint_victim_q  <= {RB_DEPTH{maint_fill}} & victim;
    end
  end

  assign filling  = lookup_fill ? lookup_victim_q : maint_victim_q;
  assign valid    = valid_q | filling;
  assign edit_hit = {RB_DEPTH{edit}} & edit_entry;

  // An entry written in the cycle of its write-back stays dirty
  assign dirty_next = edit_hit | (dirty & ~({RB_DEPTH{wb_done}} & wb_entry));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty   <= '0;
    end else begin
      valid_q <= valid;
      dirty   <= dirty_next;
    end
  end

  // The row of a fill is held aside and moved into the tag one cycle
  // later, so the late lookup compare that decides a fill does not also
  // load the tags. The entry's tag reads as the new row from the edge of
  // the allocation on.
  always_ff @(posedge clk) begin
    fill_row <= alloc_row;
    for (int e = 0; e < RB_DEPTH; e++) begin
      if (filling[e]) begin
        tag_q[e] <= fill_row;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < RB_DEPTH; e++) begin
      tag[e] = filling[e] ? fill_row : tag_q[e];
    end
  end

  // ----------------------------------------------------------------
  // Registered matches for the command head and the sweep
  // ----------------------------------------------------------------

  // Taken against the tags before this edge, and corrected in the next
  // cycle for the entry that was allocated at it (the one now filling), so
  // the replacement choice stays out of these registers.
  logic [RB_DEPTH-1:0] head_match_q;
  logic [RB_DEPTH-1:0] sweep_match_q;
  logic                alloc_head_equal;
  logic                alloc_sweep_equal;

  logic [RB_DEPTH-1:0] match_head;
  logic [RB_DEPTH-1:0] match_second;
  logic [RB_DEPTH-1:0] match_push;
  logic                alloc_head_pop;
  logic                alloc_head_stay;

  assign match_head       = match_row(head_row);
  assign match_second     = match_row(second_row);
  assign match_push       = match_row(push_row);
  assign head_match_pop   = pop_takes_push ? match_push : match_second;
  assign head_match_stay  = stay_takes_push ? match_push : match_head;
  assign sweep_match_next = sweep_step ? match_row(sweep_row_step) : match_row(sweep_row_stay);

  assign alloc_head_pop  = pop_takes_push ? alloc_row == push_row : alloc_row == second_row;
  assign alloc_head_stay = stay_takes_push ? alloc_row == push_row : alloc_row == head_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_match_q      <= '0;
      sweep_match_q     <= '0;
      alloc_head_equal  <= 1'b0;
      alloc_sweep_equal <= 1'b0;
    end else begin
      head_match_q      <= head_pop ? head_match_pop : head_match_stay;
      sweep_match_q     <= sweep_match_next;
      alloc_head_equal  <= head_pop ? alloc_head_pop : alloc_head_stay;
      alloc_sweep_equal <= sweep_step ? alloc_row == sweep_row_step : alloc_row == sweep_row_stay;
    end
  end

  assign head_match  = (head_match_q & ~filling) | ({RB_DEPTH{alloc_head_equal}} & filling);
  assign sweep_match = (sweep_match_q & ~filling) | ({RB_DEPTH{alloc_sweep_equal}} & filling);

  // ----------------------------------------------------------------
  // LRU order
  // ----------------------------------------------------------------

  // The order is updated one cycle late, from the entry now filling or the
  // entry a buffered lookup matched. That entry is filling or held in the
  // meantime, so the late update cannot make it the victim.
  logic [RB_DEPTH-1:0] touched;

  assign touched = filling | lookup_touch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RB_DEPTH; i++) begin
        for (int j = 0; j < RB_DEPTH; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else if (|touched) begin
      for (int i = 0; i < RB_DEPTH; i++) begin
        for (int j = 0; j < RB_DEPTH; j++) begin
          if (touched[i]) begin
            older[i][j] <= 1'b0;
          end else if (touched[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Row data, clock gated per slot
  // ----------------------------------------------------------------

  // Fills and edits share one write bus and never land at the same edge.
  // An edit writes the bindings of the slots it names, and the signature
  // only when edit_sig_en is set, so the sweep leaves signatures alone.
  logic [SLOTS-1:0][64:0] sig_write;
  logic [SLOTS-1:0][15:0] bind_write;
  logic                   fill_now;

  assign fill_now = |filling;

  for (genvar s = 0; s < SLOTS; s++) begin : g_bus
    assign sig_write[s]  = fill_now ? {fill_data[s][79:16], fill_parity_ok[s]} : {edit_sig, 1'b1};
    assign bind_write[s] = fill_now ? fill_data[s][15:0] : edit_bind[s];
  end

  for (genvar e = 0; e < RB_DEPTH; e++) begin : g_entry
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic        sig_load;
      logic        bind_load;
      logic        sig_gclk;
      logic        bind_gclk;
      logic [64:0] sig_stored;
      logic [15:0] bind_stored;

      assign sig_load  = filling[e] | (edit_hit[e] & edit_slots[s] & edit_sig_en);
      assign bind_load = filling[e] | (edit_hit[e] & edit_slots[s]);

      flb_icg u_sig_icg (
        .clk     (clk),
        .enable  (sig_load),
        .scan_en (scan_en),
        .gclk    (sig_gclk)
      );

      flb_icg u_bind_icg (
        .clk     (clk),
        .enable  (bind_load),
        .scan_en (scan_en),
        .gclk    (bind_gclk)
      );

      always_ff @(posedge sig_gclk) begin
        sig_stored <= sig_write[s];
      end

      always_ff @(posedge bind_gclk) begin
        bind_stored <= bind_write[s];
      end

      assign data[e][s]      = {sig_stored[64:1], bind_stored};
      assign parity_ok[e][s] = sig_stored[0];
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
      for (int i = 0; i < RB_DEPTH; i++) begin
        for (int j = i + 1; j < RB_DEPTH; j++) begin
          assert (!(valid[i] && valid[j] && tag[i] == tag[j]));
        end
      end
      assert (!(maint_fill && !victim_valid));
      assert ((touched & (touched - 1'b1)) == '0);
      assert ((victim & (victim - 1'b1)) == '0);
      assert (!(edit && (|filling || |(edit_entry & ~valid))));
      assert (!(wb_done && (wb_entry & dirty) == '0));
      assert ((filling & (filling - 1'b1)) == '0);
    end
  end

endmodule
