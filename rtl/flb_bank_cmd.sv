// ----------------------------------------------------------------
// flb_bank_cmd.sv
// Maintenance command edit of one row
// ----------------------------------------------------------------

module flb_bank_cmd
  import flb_pkg::*;
(
  input  logic [SLOTS-1:0][79:0] row,
  input  logic [SLOTS-1:0]       parity_ok,
  input  logic [2:0]             op,
  input  logic [2:0]             slot,
  input  logic [63:0]            sig,
  input  logic [63:0]            nsig,
  input  logic                   sig_parity,
  input  logic                   nsig_parity,
  input  logic [15:0]            binding,
  input  logic [7:0]             mask,

  output logic                   write,
  output logic                   write_sig,
  output logic                   ok,
  output logic [2:0]             slot_used,
  output logic [63:0]            new_sig,
  output logic [15:0]            new_bind
);

  // ----------------------------------------------------------------
  // Target slot state
  // ----------------------------------------------------------------

  logic [SLOTS-1:0] free;
  logic [79:0]      current;
  logic             current_parity_ok;
  logic             current_free;
  logic             current_holds;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free[s] = ~row[s][15] | ~parity_ok[s];
    end
  end

  always_comb begin
    current           = '0;
    current_parity_ok = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 3'(s)) begin
        current           = row[s];
        current_parity_ok = parity_ok[s];
      end
    end
  end

  assign current_free  = ~current[15] | ~current_parity_ok;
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

  // A new signature comes from the command, whose parity was folded when
  // it was queued. An edit of the binding keeps the row's signature,
  // which had good parity, so only the changed binding bits are folded in.
  // READ leaves the slot as read, for the reply.
  logic [15:0] fresh_bind;

  assign fresh_bind = {1'b1, binding[14:8], 7'd0, 1'b0};

  always_comb begin
    write     = 1'b0;
    write_sig = 1'b0;
    ok        = 1'b0;
    slot_used = slot;
    new_sig   = current[79:16];
    new_bind  = current[15:0];

    case (op)
      MT_INSERT: begin
        ok        = current_free;
        write     = current_free;
        write_sig = 1'b1;
        new_sig   = sig;
        new_bind  = fresh_bind;
      end
      MT_REBIND: begin
        ok              = current_holds;
        write           = current_holds;
        new_bind[7:1]   = 7'd0;
        new_bind[13:8]  = binding[13:8];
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
        write_sig = 1'b1;
        slot_used = copy_slot;
        new_sig   = sig;
        new_bind  = fresh_bind;
      end
      MT_REPLACE: begin
        ok        = current_holds;
        write     = current_holds;
        write_sig = 1'b1;
        new_sig   = nsig;
        new_bind  = fresh_bind;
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

    if (write_sig) begin
      new_bind[0] = (op == MT_REPLACE ? nsig_parity : sig_parity) ^ (^new_bind[15:1]);
    end else if (op != MT_READ) begin
      new_bind[0] = current[0] ^ (^(current[15:1] ^ new_bind[15:1]));
    end
  end

endmodule
