// Block scheduler. We hold up to two long batches and one short batch, each
// as a pending bit per beam with the batch's descriptor, and offer the engine
// one block at a time. Long blocks go first, older batch first and in beam
// order, and a short block is offered only while no long block waits and the
// next long batch is at least 32 output samples away. A ring write to any slot
// of a queued batch drops whatever is left of that batch.
module spc_scheduler
  import spc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Ready blocks from the line control
  input  logic long_ready,
  input  logic [15:0] long_line,
  input  logic [2:0] long_hop,
  input  logic long_parity,
  input  logic long_zero,
  input  logic [7:0] long_lp,
  input  logic [5:0] long_shift,
  input  logic short_ready,
  input  logic [15:0] short_line,
  input  logic [7:0] short_lp,
  input  logic [5:0] short_shift,
  input  logic [8:0] next_ready_distance,

  // Ring writes
  input  logic wr_event,
  input  logic [2:0] wr_slot,

  // Engine block port
  output logic blk_valid,
  input  logic blk_ready,
  output logic [2:0] blk_beam,
  output logic [11:0] blk_slots,
  output logic [3:0] blk_zero,
  output logic blk_filter,
  output logic [8:0] blk_first,
  output logic [8:0] blk_count,
  output logic [BLK_INFO_WIDTH-1:0] blk_info,
  input  logic blk_dropped,

  // Status
  output logic queue_empty,
  output logic [4:0] blocks_dropped
);

  localparam int SHORT_MIN_DISTANCE = 32;

  // Queue state, the head batch and the one behind it
  logic [7:0] long_pending;
  logic [15:0] long_line_q;
  logic [2:0] long_hop_q;
  logic long_parity_q;
  logic long_zero_q;
  logic [7:0] long_lp_q;
  logic [5:0] long_shift_q;

  logic [7:0] later_pending;
  logic [15:0] later_line_q;
  logic [2:0] later_hop_q;
  logic later_parity_q;
  logic later_zero_q;
  logic [7:0] later_lp_q;
  logic [5:0] later_shift_q;

  logic [7:0] short_pending;
  logic [15:0] short_line_q;
  logic [7:0] short_lp_q;
  logic [5:0] short_shift_q;

  logic present_valid;
  logic present_long;

  // Ring writes against the queued batches
  logic long_hit;
  logic later_hit;
  logic short_hit;
  logic present_hit;
  logic short_allowed;

  function automatic logic batch_hit(input logic parity, input logic zero, input logic [2:0] slot);
    if (parity) begin
      return (slot >= 3'd3 & slot <= 3'd5) | (slot == 3'd0 & ~zero);
    end else begin
      return (slot <= 3'd2) | (slot == 3'd3 & ~zero);
    end
  endfunction

  assign long_hit = wr_event & batch_hit(long_parity_q, long_zero_q, wr_slot);
  assign later_hit = wr_event & batch_hit(later_parity_q, later_zero_q, wr_slot);

  assign short_hit = wr_event & (wr_slot[2:1] == 2'b11);
  assign present_hit = present_long ? long_hit : short_hit;
  assign short_allowed = next_ready_distance >= 9'(SHORT_MIN_DISTANCE);

  // A block hit by a write in this cycle is withheld, so the engine never
  // starts a block whose data is being overwritten.
  assign blk_valid = present_valid & ~present_hit & (present_long | short_allowed);

  // Next queue state
  logic take;
  logic [7:0] take_mask;
  logic [7:0] long_taken;
  logic [7:0] short_taken;
  logic [7:0] long_left;
  logic [7:0] later_left;
  logic long_held;
  logic later_held;
  logic [7:0] long_lost;
  logic [7:0] later_lost;
  logic [7:0] short_lost;
  logic [7:0] long_pending_next;
  logic [7:0] later_pending_next;
  logic [7:0] short_pending_next;
  logic head_from_later;
  logic head_from_new;
  logic later_from_new;

  assign take = blk_valid & blk_ready;
  assign take_mask = 8'(take) << blk_beam;
  assign long_taken = present_long ? take_mask : 8'd0;
  assign short_taken = present_long ? 8'd0 : take_mask;

  assign long_left = long_hit ? 8'd0 : long_pending & ~long_taken;
  assign later_left = later_hit ? 8'd0 : later_pending;
  assign long_held = |long_left;
  assign later_held = |later_left;

  // A new long batch goes behind the head, or to the head when that is
  // empty. A third batch while two wait would need a ring write to one of
  // them first; should one come anyway, the head's blocks are dropped. A new
  // short batch follows writes to both short slots, so the one before it is
  // gone by then.
  assign head_from_later = later_held & (~long_held | long_ready);
  assign head_from_new = long_ready & ~long_held & ~later_held;
  assign later_from_new = long_ready & ~head_from_new;

  assign long_lost = (long_hit ? long_pending & ~long_taken : 8'd0) | ((long_ready & long_held & later_held) ? long_left : 8'd0);
  assign later_lost = later_hit ? later_pending : 8'd0;
  assign short_lost = (short_ready | short_hit) ? short_pending & ~short_taken : 8'd0;

  always_comb begin
    if (head_from_new) begin
      long_pending_next = 8'hff;
    end else if (head_from_later) begin
      long_pending_next = later_left;
    end else begin
      long_pending_next = long_left;
    end
  end

  always_comb begin
    if (later_from_new) begin
      later_pending_next = 8'hff;
    end else if (head_from_later) begin
      later_pending_next = 8'd0;
    end else begin
      later_pending_next = later_left;
    end
  end

  assign short_pending_next = short_ready ? 8'hff : short_pending & ~short_taken & ~short_lost;

  always_ff @(posedge clk) begin
    if (reset) begin
      long_pending <= 8'd0;
      later_pending <= 8'd0;
      short_pending <= 8'd0;
    end else begin
      long_pending <= long_pending_next;
      later_pending <= later_pending_next;
      short_pending <= short_pending_next;
    end
  end

  // Batch descriptors
  logic [15:0] long_line_next;
  logic [2:0] long_hop_next;
  logic long_parity_next;
  logic long_zero_next;
  logic [7:0] long_lp_next;
  logic [5:0] long_shift_next;
  logic [15:0] short_line_next;
  logic [7:0] short_lp_next;
  logic [5:0] short_shift_next;

  always_comb begin
    if (head_from_new) begin
      long_line_next = long_line;
      long_hop_next = long_hop;
      long_parity_next = long_parity;
      long_zero_next = long_zero;
      long_lp_next = long_lp;
      long_shift_next = long_shift;
    end else if (head_from_later) begin
      long_line_next = later_line_q;
      long_hop_next = later_hop_q;
      long_parity_next = later_parity_q;
      long_zero_next = later_zero_q;
      long_lp_next = later_lp_q;
      long_shift_next = later_shift_q;
    end else begin
      long_line_next = long_line_q;
      long_hop_next = long_hop_q;
      long_parity_next = long_parity_q;
      long_zero_next = long_zero_q;
      long_lp_next = long_lp_q;
      long_shift_next = long_shift_q;
    end
  end

  assign short_line_next = short_ready ? short_line : short_line_q;
  assign short_lp_next = short_ready ? short_lp : short_lp_q;
  assign short_shift_next = short_ready ? short_shift : short_shift_q;

  always_ff @(posedge clk) begin
    long_line_q <= long_line_next;
    long_hop_q <= long_hop_next;
    long_parity_q <= long_parity_next;
    long_zero_q <= long_zero_next;
    long_lp_q <= long_lp_next;
    long_shift_q <= long_shift_next;
    short_line_q <= short_line_next;
    short_lp_q <= short_lp_next;
    short_shift_q <= short_shift_next;
  end

  always_ff @(posedge clk) begin
    if (later_from_new) begin
      later_line_q <= long_line;
      later_hop_q <= long_hop;
      later_parity_q <= long_parity;
      later_zero_q <= long_zero;
      later_lp_q <= long_lp;
      later_shift_q <= long_shift;
    end
  end

  // Pick the next block, lowest beam first
  logic long_any;
  logic short_any;
  logic [7:0] candidates;
  logic [2:0] pick_beam;

  assign long_any = |long_pending_next;
  assign short_any = |short_pending_next;
  assign candidates = long_any ? long_pending_next : short_pending_next;

  always_comb begin
    pick_beam = 3'd0;
    for (int beam = 7; beam >= 0; beam--) begin
      if (candidates[beam]) begin
        pick_beam = 3'(beam);
      end
    end
  end

  // Descriptor of the picked block
  logic [8:0] long_first;
  logic [8:0] long_count;
  logic [11:0] long_first_gate;
  logic [11:0] hop_base;

  assign long_first = (long_hop_next == 3'd0) ? {1'b0, long_lp_next} : 9'd0;
  assign long_count = 9'd384 - long_first;
  assign hop_base = {1'b0, long_hop_next, 8'd0} + {2'b0, long_hop_next, 7'd0};
  assign long_first_gate = hop_base + {3'b0, long_first};

  logic [11:0] long_slots;

  assign long_slots = long_parity_next ? {3'd0, 3'd5, 3'd4, 3'd3} : {3'd3, 3'd2, 3'd1, 3'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      present_valid <= 1'b0;
    end else begin
      present_valid <= long_any | short_any;
    end
  end

  always_ff @(posedge clk) begin
    present_long <= long_any;
    blk_beam <= pick_beam;
    if (long_any) begin
      blk_slots <= long_slots;
      blk_zero <= {long_zero_next, 3'b000};
      blk_filter <= 1'b1;
      blk_first <= long_first;
      blk_count <= long_count;
      blk_info <= {1'b0, long_shift_next, long_count, long_first_gate, 1'b1, pick_beam, long_line_next};
    end else begin
      blk_slots <= {3'd0, 3'd0, 3'd7, 3'd6};
      blk_zero <= 4'b1100;
      blk_filter <= 1'b0;
      blk_first <= 9'd0;
      blk_count <= {1'b0, short_lp_next};
      blk_info <= {1'b0, short_shift_next, 1'b0, short_lp_next, 12'd0, 1'b0, pick_beam, short_line_next};
    end
  end

  assign queue_empty = ~|long_pending & ~|later_pending & ~|short_pending;

  // Dropped blocks, counted two cycles later
  logic [7:0] long_lost_q;
  logic [7:0] later_lost_q;
  logic [7:0] short_lost_q;
  logic engine_lost_q;
  logic [4:0] lost_count;

  always_comb begin
    lost_count = 5'(engine_lost_q);
    for (int beam = 0; beam < 8; beam++) begin
      lost_count = lost_count + 5'(long_lost_q[beam]) + 5'(later_lost_q[beam]) + 5'(short_lost_q[beam]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      long_lost_q <= 8'd0;
      later_lost_q <= 8'd0;
      short_lost_q <= 8'd0;
      engine_lost_q <= 1'b0;
      blocks_dropped <= 5'd0;
    end else begin
      long_lost_q <= long_lost;
      later_lost_q <= later_lost;
      short_lost_q <= short_lost;
      engine_lost_q <= blk_dropped;
      blocks_dropped <= lost_count;
    end
  end

endmodule
