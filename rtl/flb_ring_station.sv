// ----------------------------------------------------------------
// flb_ring_station.sv
// Ring frame decode, forward and response queue
// ----------------------------------------------------------------
module flb_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring pins
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  input  logic [2:0]  ring_id,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Ring-side registers
  output logic        reg_access,
  output logic        reg_write,
  output logic [10:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  // Core-side registers through the bridge
  output logic        core_start,
  input  logic        core_idle,
  input  logic [31:0] core_rdata,
  input  logic        core_reset_busy,
  input  logic        core_path_closed
);

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_OK    = 2'd2;
  localparam logic [1:0] OP_NACK  = 2'd3;

  // ----------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------
  logic        in_valid;
  logic [47:0] in_data;
  logic [2:0]  station_id;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data    <= ring_in_data;
    station_id <= ring_id;
  end

  // ----------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------
  logic [1:0]  frame_op;
  logic [2:0]  frame_station;
  logic [10:0] frame_addr;
  logic [31:0] frame_data;
  logic        consume;
  logic        forward;
  logic        core_side;

  assign frame_op      = in_data[47:46];
  assign frame_station = in_data[45:43];
  assign frame_addr    = in_data[42:32];
  assign frame_data    = in_data[31:0];

  assign consume   = in_valid && ((frame_op == OP_READ) || (frame_op == OP_WRITE)) && (frame_station == station_id);
  assign forward   = in_valid && !consume;
  assign core_side = (frame_addr[10:8] != 3'd0);

  // ----------------------------------------------------------------
  // Access control
  // ----------------------------------------------------------------
  logic        open;
  logic        open_write;
  logic [10:0] open_addr;
  logic [31:0] open_wdata;
  logic [1:0]  queue_count;
  logic        busy;
  logic        execute;
  logic        nack_room;
  logic        nack_push;
  logic        finish;
  logic        core_ready;

  assign core_ready = core_idle && core_path_closed && !core_reset_busy;
  assign busy       = open || (queue_count != 2'd0);
  assign execute    = consume && !busy && (!core_side || core_ready);

  // One queue entry stays free for the open access to answer into.
  assign nack_room  = open ? (queue_count == 2'd0) : (queue_count != 2'd2);
  assign nack_push  = consume && !execute && nack_room;

  // A finish waits one cycle when a NACK takes the queue slot. Both reasons hold for longer.
  assign finish     = open && (core_reset_busy || core_idle) && !nack_push;

  assign reg_access = execute && !core_side;
  assign reg_write  = (frame_op == OP_WRITE);
  assign reg_addr   = frame_addr;
  assign reg_wdata  = frame_data;
  assign core_start = execute && core_side;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      open <= 1'b0;
    end else if (core_start) begin
      open <= 1'b1;
    end else if (finish) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (core_start) begin
      open_write <= reg_write;
      open_addr  <= frame_addr;
      open_wdata <= frame_data;
    end
  end

  // ----------------------------------------------------------------
  // Response queue
  // ----------------------------------------------------------------
  logic        push;
  logic [44:0] push_entry;
  logic        pop;
  logic [44:0] entry [0:1];
  logic        head_index;
  logic        tail_index;

  always_comb begin
    push       = 1'b0;
    push_entry = {OP_NACK, frame_addr, frame_data};
    if (reg_access) begin
      push       = 1'b1;
      push_entry = {OP_OK, frame_addr, reg_write ? frame_data : reg_rdata};
    end else if (nack_push) begin
      push       = 1'b1;
    end else if (finish) begin
      push = 1'b1;
      if (core_reset_busy) begin
        push_entry = {OP_NACK, open_addr, open_wdata};
      end else begin
        push_entry = {OP_OK, open_addr, open_write ? open_wdata : core_rdata};
      end
    end
  end

  assign pop = !forward && (queue_count != 2'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      queue_count <= 2'd0;
      head_index  <= 1'b0;
      tail_index  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        tail_index <= ~tail_index;
      end
      if (pop) begin
        head_index <= ~head_index;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      entry[tail_index] <= push_entry;
    end
  end

  // ----------------------------------------------------------------
  // Ring output
  // ----------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || pop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= in_data;
    end else if (pop) begin
      ring_out_data <= {entry[head_index][44:43], station_id, entry[head_index][42:0]};
    end
  end

endmodule
