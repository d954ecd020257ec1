// Packetizer and output stage. For each drained block we build the header
// from the block's information word and exponent, then scale every mantissa
// by 2^s (s = E - 9 - SHIFT) with round half to even and saturation, in two
// pipeline stages that feed a four-entry FIFO. The output stage keeps the
// beat on show and its successor in two slots, and copies of the registered
// out_ready choose between them after the edge.
module spc_output
  import spc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Drain from the engine
  input  logic drain_start,
  input  logic signed [EXPONENT_WIDTH-1:0] drain_exponent,
  input  logic [16:0] drain_max,
  input  logic drain_spec_sat,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BLK_INFO_WIDTH-1:0] drain_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic drain_valid,
  output logic drain_ready,
  input  logic [63:0] drain_data,
  input  logic drain_last,

  // Output stream
  output logic [63:0] out_data,
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  input  logic out_ready,

  output logic output_idle
);

  localparam int FIFO_DEPTH = 4;
  localparam int LANES = 4;
  localparam int READY_COPIES = 9;

  // Header information of the next packet
  logic start_pending;
  logic signed [EXPONENT_WIDTH-1:0] start_exponent;
  logic [16:0] start_max;
  logic start_spec_sat;
  logic [46:0] start_info;

  typedef enum logic [2:0] {
    HEADER_IDLE,
    HEADER_SHIFT,
    HEADER_FLAG,
    HEADER_PUSH,
    HEADER_DATA
  } header_state_t;

  header_state_t header_state;

  logic header_push;
  logic data_accept;

  assign data_accept = drain_valid & drain_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
    end else if (drain_start) begin
      start_pending <= 1'b1;
    end else if (header_state == HEADER_IDLE) begin
      start_pending <= 1'b0;
    end
  end

  // The data flops below load only under their enables, so each group
  // sits behind a clock gate and idles between drains.
  logic start_clk;

  spc_clock_gate u_start_gate (
    .clk(clk),
    .enable(drain_start),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (reset) begin
      start_max <= 17'd0;
    end else begin
      start_max <= drain_max;
    end
  end

  always_ff @(posedge start_clk) begin
    start_exponent <= drain_exponent;
    start_spec_sat <= drain_spec_sat;
    start_info <= drain_info[46:0];
  end

  // Output shift of the packet
  logic signed [10:0] shift_raw;
  logic [5:0] shift_position;
  logic shift_left;
  logic saturated;

  assign shift_raw = 11'(start_exponent) - 11'sd9 - 11'(signed'(start_info[46:41]));

  always_ff @(posedge clk) begin
    if (header_state == HEADER_SHIFT) begin
      if (shift_raw > 11'sd16) begin
        shift_position <= 6'd33;
      end else if (shift_raw < -11'sd17) begin
        shift_position <= 6'd0;
      end else begin
        shift_position <= 6'(shift_raw + 11'sd17);
      end
      shift_left <= ~shift_raw[10];
    end
  end

  // Saturation flag, from the block maximum after a left shift
  logic max_overflow;

  assign max_overflow = (33'(start_max) << (shift_position - 6'd17)) > 33'd32767;

  always_ff @(posedge clk) begin
    if (header_state == HEADER_FLAG) begin
      saturated <= start_spec_sat | (shift_left & max_overflow);
    end
  end

  // Header sequence
  logic [2:0] fifo_count;
  logic stage0_valid;
  logic stage1_valid;
  logic [3:0] fifo_occupancy;
  logic fifo_space;

  assign fifo_occupancy = {1'b0, fifo_count} + 4'(stage0_valid) + 4'(stage1_valid);
  assign fifo_space = fifo_occupancy < 4'(FIFO_DEPTH);
  assign header_push = (header_state == HEADER_PUSH) & fifo_space & ~stage0_valid & ~stage1_valid;
  assign drain_ready = (header_state == HEADER_DATA) & fifo_space;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_state <= HEADER_IDLE;
    end else begin
      case (header_state)
        HEADER_IDLE: begin
          if (start_pending) begin
            header_state <= HEADER_SHIFT;
          end
        end
        HEADER_SHIFT: begin
          header_state <= HEADER_FLAG;
        end
        HEADER_FLAG: begin
          header_state <= HEADER_PUSH;
        end
        HEADER_PUSH: begin
          if (header_push) begin
            header_state <= HEADER_DATA;
          end
        end
        default: begin
          if (data_accept & drain_last) begin
            header_state <= HEADER_IDLE;
          end
        end
      endcase
    end
  end

  logic [63:0] header_beat;

  assign header_beat = {19'd0, start_info[40:32], start_info[31:20], start_info[15:0], 3'd0, saturated, start_info[19], start_info[18:16]};

  // Stage 0, drain data into flops
  logic [63:0] stage0_data;
  logic stage0_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= data_accept;
    end
  end

  logic stage0_clk;

  spc_clock_gate u_stage0_gate (
    .clk(clk),
    .enable(data_accept),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_data <= drain_data;
    stage0_last <= drain_last;
  end

  // Stage 1, shift each mantissa. We form m * 2^(s+17), so the integer
  // result sits above bit 17 and the rounding bits below it.
  logic [LANES-1:0][15:0] stage1_integer;
  logic [LANES-1:0] stage1_round;
  logic [LANES-1:0] stage1_overflow;
  logic [LANES-1:0] stage1_sign;
  logic stage1_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  logic stage1_clk;

  spc_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage0_valid),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(stage1_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] mantissa;
    logic signed [48:0] scaled;
    logic [31:0] whole;
    logic half;
    logic sticky;

    assign mantissa = stage0_data[16*lane+15:16*lane];
    assign scaled = 49'(mantissa) <<< shift_position;
    assign whole = scaled[48:17];
    assign half = scaled[16];
    assign sticky = |scaled[15:0];

    always_ff @(posedge stage1_clk) begin
      stage1_integer[lane] <= whole[15:0];
      stage1_round[lane] <= half & (sticky | whole[0]);
      stage1_overflow[lane] <= (whole[31:15] != {17{whole[31]}});
      stage1_sign[lane] <= mantissa[15];
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_last <= stage0_last;
  end

  // Stage 2, round and saturate into the FIFO
  logic [63:0] converted;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (stage1_overflow[lane]) begin
        converted[16*lane+:16] = stage1_sign[lane] ? 16'h8000 : 16'h7fff;
      end else begin
        converted[16*lane+:16] = stage1_integer[lane] + 16'(stage1_round[lane]);
      end
    end
  end

  // Beat FIFO
  logic [FIFO_DEPTH-1:0][65:0] fifo_entry;
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic fifo_write;
  logic [65:0] fifo_write_beat;
  logic fifo_pop;
  logic [65:0] feed_beat;
  logic feed_valid;

  assign fifo_write = header_push | stage1_valid;
  assign fifo_write_beat = header_push ? {1'b1, 1'b0, header_beat} : {1'b0, stage1_last, converted};
  assign feed_beat = fifo_entry[fifo_read_pointer];
  // A header leaves the FIFO only with its first data beat behind it, so
  // that the packet does not pause after its header.
  assign feed_valid = (fifo_count != 3'd0) & ~(feed_beat[65] & (fifo_count < 3'd2));

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_write) - 3'(fifo_pop);
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_entry
    logic entry_clk;

    spc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fifo_write & (fifo_write_pointer == 2'(entry))),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(entry_clk)
    );

    logic [65:0] stored_beat;

    always_ff @(posedge entry_clk) begin
      stored_beat <= fifo_write_beat;
    end

    assign fifo_entry[entry] = stored_beat;
  end

  // Output slots. The beat on show is B when the registered ready says that
  // the previous beat was taken, and A otherwise. After a cycle with nothing
  // on show B holds a copy of A, so the select can be the bare ready flop.
  logic [65:0] slot_a;
  logic [65:0] slot_b;
  logic slot_a_valid;
  logic slot_b_valid;
  logic slot_b_is_next;
  logic ready_q;
  logic [READY_COPIES-1:0] ready_copy;

  logic shown_valid;
  logic [65:0] shown_beat;
  logic keep_b;

  assign shown_valid = ready_q ? slot_b_valid : slot_a_valid;
  assign shown_beat = ready_q ? slot_b : slot_a;
  assign keep_b = ~ready_q & slot_b_is_next & slot_b_valid;
  assign fifo_pop = feed_valid & ~(shown_valid & keep_b);

  always_ff @(posedge clk) begin
    ready_q <= out_ready;
  end

  // Separate flops on out_ready for the output selects, kept apart in
  // synthesis so that none of them carries the whole output load
  for (genvar copy = 0; copy < READY_COPIES; copy++) begin : g_ready_copy
    (* keep *) logic ready_flop;

    always_ff @(posedge clk) begin
      ready_flop <= out_ready;
    end

    assign ready_copy[copy] = ready_flop;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_a_valid <= 1'b0;
      slot_b_valid <= 1'b0;
      slot_b_is_next <= 1'b0;
    end else if (shown_valid) begin
      slot_a_valid <= 1'b1;
      if (!keep_b) begin
        slot_b_valid <= feed_valid;
      end
      slot_b_is_next <= 1'b1;
    end else begin
      slot_a_valid <= feed_valid;
      slot_b_valid <= feed_valid;
      slot_b_is_next <= 1'b0;
    end
  end

  // The slots take only valid beats and start from zero, so the output
  // pins are never unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_a <= '0;
      slot_b <= '0;
    end else if (shown_valid) begin
      slot_a <= shown_beat;
      if (!keep_b && feed_valid) begin
        slot_b <= feed_beat;
      end
    end else if (feed_valid) begin
      slot_a <= feed_beat;
      slot_b <= feed_beat;
    end
  end

  // Output muxes, each byte selected by its own ready copy
  for (genvar part = 0; part < 8; part++) begin : g_out_byte
    assign out_data[8*part+7:8*part] = ready_copy[part] ? slot_b[8*part+7:8*part] : slot_a[8*part+7:8*part];
  end

  assign out_valid = ready_copy[8] ? slot_b_valid : slot_a_valid;
  assign out_first = ready_copy[8] ? slot_b[65] : slot_a[65];
  assign out_last = ready_copy[8] ? slot_b[64] : slot_a[64];

  assign output_idle = ~start_pending & (header_state == HEADER_IDLE) & ~stage0_valid & ~stage1_valid & (fifo_count == 3'd0) & ~shown_valid;

endmodule
