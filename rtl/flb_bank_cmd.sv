// ----------------------------------------------------------------
// flb_bank_cmd.sv
// Maintenance command edit of one row
// ----------------------------------------------------------------

module flb_bank_cmd
  import flb_pkg::*;
(
  input  logic [SLOTS-1:0][79:0] row,
  input  logic [2:0]             op,
  input  logic [2:0]             slot,
  input  logic [63:0]            sig,
  input  logic [63:0]            nsig,
  input  logic [15:0]            binding,
  input  logic [7:0]             mask,

  output logic                   write,
  output logic                   ok,
  output logic [2:0]             slot_used,
  output logic [79:0]            slot_data,
  output logic [79:0]            read_data
);

  // ----------------------------------------------------------------
  // Target slot state
  // ----------------------------------------------------------------

  logic [SLOTS-1:0] free;
  logic [79:0]      current;
  logic             current_free;
  logic             current_holds;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free[s] = ~row[s][15] | ^row[s];
    end
  end

  always_comb begin
    current = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 3'(s)) begin
        current = row[s];
      end
    end
  end

  assign current_free  = ~current[15] | ^current;
  assign current_holds = ~current_free & current[79:16] == sig;

  // ----------------------------------------------------------------
  // COPY destination
  // ----------------------------------------------------------------

  logic [SLOTS-1:0] copy_free;
  logic             copy_found;
  logic [2:0]       copy_slot;

  always_comb begin
    copy_free  = free & ~mask[SLOTS-1:0];
    copy_found = |copy_free;
    copy_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (copy_free[s]) begin
        copy_slot = 3'(s);
      end
    end
  end

  // ----------------------------------------------------------------
  // New slot contents
  // ----------------------------------------------------------------

  logic [63:0] new_sig;
  logic [15:0] new_bind;

  always_comb begin
    write     = 1'b0;
    ok        = 1'b0;
    slot_used = slot;
    new_sig   = current[79:16];
    new_bind  = current[15:0];

    case (op)
      MT_INSERT: begin
        ok       = current_free;
        write    = current_free;
        new_sig  = sig;
        new_bind = {1'b1, binding[14:8], 7'd0, 1'b0};
      end
      MT_REBIND: begin
        ok            = current_holds;
        write         = current_holds;
        new_bind[7:1] = 7'd0;
        new_bind[13:8] = binding[13:8];
      end
      MT_REFRESH: begin
        ok            = current_holds;
        write         = current_holds;
        new_bind[7:1] = 7'd0;
      end
      MT_READ: begin
        ok = current[15];
      end
      MT_COPY: begin
        ok        = copy_found;
        write     = copy_found;
        slot_used = copy_slot;
        new_sig   = sig;
        new_bind  = {1'b1, binding[14:8], 7'd0, 1'b0};
      end
      MT_REPLACE: begin
        ok       = current_holds;
        write    = current_holds;
        new_sig  = nsig;
        new_bind = {1'b1, binding[14:8], 7'd0, 1'b0};
      end
      MT_INVALIDATE: begin
        ok           = current_holds;
        write        = current_holds;
        new_bind[15] = 1'b0;
      end
      default: begin
        ok = 1'b0;
      end
    endcase

    new_bind[0] = ^{new_sig, new_bind[15:1]};
  end

  assign slot_data = {new_sig, new_bind};
  assign read_data = current;

endmodule
