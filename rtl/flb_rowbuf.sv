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
  input  logic [7:0]                           sweep_row,
  output logic [RB_DEPTH-1:0]                  lookup_match,
  output logic [RB_DEPTH-1:0]                  head_match,
  output logic [RB_DEPTH-1:0]                  sweep_match,
  output logic [RB_DEPTH-1:0]                  filling,

  input  logic [RB_DEPTH-1:0]                  hold,
  output logic                                 victim_valid,
  output logic [RB_DEPTH-1:0]                  victim,
  input  logic                                 alloc,
  input  logic [7:0]                           alloc_row,
  input  logic [SLOTS-1:0][79:0]               fill_data,

  input  logic                                 touch,
  input  logic [RB_DEPTH-1:0]                  touch_entry,

  input  logic                                 edit,
  input  logic [RB_DEPTH-1:0]                  edit_entry,
  input  logic [SLOTS-1:0][79:0]               edit_data,

  output logic                                 wb_pending,
  output logic [RB_DEPTH-1:0]                  wb_entry,
  output logic [7:0]                           wb_row,
  input  logic                                 wb_done,

  output logic [RB_DEPTH-1:0][SLOTS-1:0][79:0] data
);

  logic [RB_DEPTH-1:0]      valid;
  logic [RB_DEPTH-1:0]      dirty;
  logic [RB_DEPTH-1:0][7:0] tag;

  // ----------------------------------------------------------------
  // Tag compares
  // ----------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < RB_DEPTH; e++) begin
      lookup_match[e] = valid[e] && tag[e] == lookup_row;
      head_match[e]   = valid[e] && tag[e] == head_row;
      sweep_match[e]  = valid[e] && tag[e] == sweep_row;
    end
  end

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
  // Write-back choice
  // ----------------------------------------------------------------

  always_comb begin
    wb_entry = '0;
    for (int e = RB_DEPTH - 1; e >= 0; e--) begin
      if (dirty[e]) begin
        wb_entry    = '0;
        wb_entry[e] = 1'b1;
      end
    end
  end

  assign wb_pending = |dirty;

  always_comb begin
    wb_row = '0;
    for (int e = 0; e < RB_DEPTH; e++) begin
      wb_row = wb_row | ({8{wb_entry[e]}} & tag[e]);
    end
  end

  // ----------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------

  logic [RB_DEPTH-1:0] alloc_entry;
  logic [RB_DEPTH-1:0] edit_hit;

  assign alloc_entry = {RB_DEPTH{alloc}} & victim;
  assign edit_hit    = {RB_DEPTH{edit}} & edit_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid   <= '0;
      dirty   <= '0;
      filling <= '0;
    end else begin
      filling <= alloc_entry;
      for (int e = 0; e < RB_DEPTH; e++) begin
        if (alloc_entry[e]) begin
          valid[e] <= 1'b1;
        end
        if (edit_hit[e]) begin
          dirty[e] <= 1'b1;
        end else if (wb_done && wb_entry[e]) begin
          dirty[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RB_DEPTH; e++) begin
      if (alloc_entry[e]) begin
        tag[e] <= alloc_row;
      end
    end
  end

  // ----------------------------------------------------------------
  // LRU order
  // ----------------------------------------------------------------

  // The order is updated one cycle late to keep the tag compare out of
  // this path. The entry touched meanwhile is filling or held, so the late
  // update cannot make it the victim.
  logic                touch_q;
  logic [RB_DEPTH-1:0] touch_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_q <= 1'b0;
    end else begin
      touch_q <= touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_entry_q <= touch_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RB_DEPTH; i++) begin
        for (int j = 0; j < RB_DEPTH; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else if (touch_q) begin
      for (int i = 0; i < RB_DEPTH; i++) begin
        for (int j = 0; j < RB_DEPTH; j++) begin
          if (touch_entry_q[i]) begin
            older[i][j] <= 1'b0;
          end else if (touch_entry_q[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Row data, clock gated per entry
  // ----------------------------------------------------------------

  // Fills and edits share one write bus and never land at the same edge
  logic [SLOTS-1:0][79:0] write_data;

  assign write_data = |filling ? fill_data : edit_data;

  for (genvar e = 0; e < RB_DEPTH; e++) begin : g_entry
    logic                   load;
    logic                   gclk;
    logic [SLOTS-1:0][79:0] stored;

    assign load = filling[e] | edit_hit[e];

    flb_icg u_icg (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= write_data;
    end

    assign data[e] = stored;
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < RB_DEPTH; i++) begin
        for (int j = i + 1; j < RB_DEPTH; j++) begin
          assert (!(valid[i] && valid[j] && tag[i] == tag[j]));
        end
      end
      assert (!(alloc && !victim_valid));
      assert ((victim & (victim - 1'b1)) == '0);
      assert (!(edit && (|filling || |(edit_entry & ~valid))));
      assert ((filling & (filling - 1'b1)) == '0);
    end
  end

endmodule
