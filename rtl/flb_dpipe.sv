// ----------------------------------------------------------------
// flb_dpipe.sv
// Decision pipeline from edge 8 to edge 13
// ----------------------------------------------------------------
module flb_dpipe
  import flb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Edge-8 record
  input  logic                 d8_valid,
  input  logic [15:0]          d8_tag,
  input  logic [5:0]           d8_flags,
  input  logic [5:0]           d8_port,
  input  logic [1:0]           d8_src,
  input  logic [3:0]           d8_entry,
  input  logic [13:0]          d8_len,

  // Pick result, registered at edge 12 in the load unit
  input  logic                 pick_done,
  input  logic [5:0]           pick_port,
  input  logic                 pick_none,
  input  logic [3:0]           pick_rid,

  // Tracker ports for forwarded decisions
  input  logic [TRK-1:0]       trk_valid,
  input  logic [TRK-1:0][5:0]  trk_port,
  input  logic [TRK-1:0]       trk_port_valid,

  // Edge-13 registers
  output logic                 dr_valid,
  output logic [31:0]          dr_data,
  output logic                 u13_valid,
  output logic [5:0]           u13_port,
  output logic [13:0]          u13_len,
  output logic                 inc_desc
);

  localparam logic [1:0] SRC_PICK  = 2'd1;
  localparam logic [1:0] SRC_ENTRY = 2'd2;
  localparam int         STAGES    = 4;

  // ----------------------------------------------------------------
  // Edges 9 to 12
  // ----------------------------------------------------------------

  logic [STAGES-1:0]       p_valid;
  logic [STAGES-1:0][15:0] p_tag;
  logic [STAGES-1:0][5:0]  p_flags;
  logic [STAGES-1:0][5:0]  p_port;
  logic [STAGES-1:0][1:0]  p_src;
  logic [STAGES-1:0][3:0]  p_entry;
  logic [STAGES-1:0][13:0] p_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= '0;
    end else begin
      p_valid <= {p_valid[STAGES-2:0], d8_valid};
    end
  end

  always_ff @(posedge clk) begin
    p_tag   <= {p_tag[STAGES-2:0], d8_tag};
    p_flags <= {p_flags[STAGES-2:0], d8_flags};
    p_port  <= {p_port[STAGES-2:0], d8_port};
    p_src   <= {p_src[STAGES-2:0], d8_src};
    p_entry <= {p_entry[STAGES-2:0], d8_entry};
    p_len   <= {p_len[STAGES-2:0], d8_len};
  end

  // ----------------------------------------------------------------
  // Edge 13
  // ----------------------------------------------------------------

  logic        last_valid;
  logic [1:0]  last_src;
  logic [3:0]  last_entry;
  logic [5:0]  tracked_port;
  logic [5:0]  entry_port;
  logic [5:0]  final_port;

  assign last_valid = p_valid[STAGES-1];
  assign last_src   = p_src[STAGES-1];
  assign last_entry = p_entry[STAGES-1];

  // A forwarded port normally sits in the tracker by now, because the pick
  // that fills the entry was requested at least one cycle earlier.
  always_comb begin
    tracked_port = 6'd0;
    for (int e = 0; e < TRK; e++) begin
      if (last_entry == 4'(e)) begin
        tracked_port = trk_port[e];
      end
    end
  end

  assign entry_port = (pick_done && pick_rid == last_entry) ? pick_port : tracked_port;

  always_comb begin
    case (last_src)
      SRC_PICK:  final_port = pick_port;
      SRC_ENTRY: final_port = entry_port;
      default:   final_port = p_port[STAGES-1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid  <= 1'b0;
      u13_valid <= 1'b0;
      inc_desc  <= 1'b0;
    end else begin
      dr_valid  <= last_valid;
      u13_valid <= last_valid && last_src == SRC_ENTRY;
      inc_desc  <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    dr_data  <= {4'd0, p_flags[STAGES-1], final_port, p_tag[STAGES-1]};
    u13_port <= entry_port;
    u13_len  <= p_len[STAGES-1];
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
      assert (!(last_valid && last_src == SRC_PICK) || (pick_done && pick_rid == last_entry && !pick_none));
      assert (!(pick_done && !(last_valid && last_src == SRC_PICK)));
      assert (!(last_valid && last_src == SRC_ENTRY)
              || (last_entry < 4'(TRK) && trk_valid[last_entry]
                  && (trk_port_valid[last_entry] || (pick_done && pick_rid == last_entry))));
    end
  end

endmodule
