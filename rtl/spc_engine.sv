// Transform engine: forward FFT, spectrum multiply and inverse FFT of one
// 512-point block in two working SRAMs, with the operands gathered in the
// register file. An operation goes register-file read (stage 1), butterfly or
// multiplier (stages 2 to 5), round and SRAM write data (stage 6); forward
// passes run the butterfly before the multipliers and inverse passes after
// them, so both keep the nine-cycle loop. Leg 0 of a butterfly never needs a
// multiplier and follows a three-stage delay instead.
module spc_engine
  import spc_pkg::*;
#(
  parameter int ENTRIES = RF_ENTRIES,
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES),
  localparam int ROW_WIDTH = $clog2(ENTRIES / 4),
  localparam int QUEUE_ENTRIES = 8 + ENTRIES % 4,
  localparam int QUEUE_ADDRESS_WIDTH = $clog2(QUEUE_ENTRIES),
  localparam int QUEUE_WRITE_WIDTH = $clog2(QUEUE_ENTRIES % 2 == 0 ? QUEUE_ENTRIES / 2 : QUEUE_ENTRIES)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Blocks from the scheduler
  input  logic blk_valid,
  output logic blk_ready,
  input  logic [2:0] blk_beam,
  input  logic [11:0] blk_slots,
  input  logic [3:0] blk_zero,
  input  logic blk_filter,
  input  logic [8:0] blk_first,
  input  logic [8:0] blk_count,
  input  logic [BLK_INFO_WIDTH-1:0] blk_info,

  // First-stage port of spc_osb
  output logic fs_req,
  output logic [6:0] fs_word,
  output logic [2:0] fs_beam,
  output logic [11:0] fs_slots,
  output logic [3:0] fs_zero,
  input  logic fs_grant,
  input  logic fs_valid,
  input  logic [127:0] fs_data,
  input  logic wr_event,
  input  logic [2:0] wr_slot,
  input  logic [6:0] wr_word,
  output logic blk_dropped,

  // Spectrum store
  output logic spec_ce,
  output logic [7:0] spec_addr,
  input  logic [127:0] spec_rdata,

  // Drain to spc_output
  output logic drain_start,
  output logic signed [EXPONENT_WIDTH-1:0] drain_exponent,
  output logic [16:0] drain_max,
  output logic drain_spec_sat,
  output logic [BLK_INFO_WIDTH-1:0] drain_info,
  output logic drain_valid,
  input  logic drain_ready,
  output logic [63:0] drain_data,
  output logic drain_last,

  output logic engine_idle
);

  // Sequencer
  logic block_start;
  logic flush;
  logic drain_busy;
  logic drain_reading;
  logic [9:0] drain_read_position;
  logic [8:0] drain_last_position;
  logic maximum_done;
  logic drain_load;
  logic [8:0] drain_first;
  logic [8:0] drain_count;
  logic [BLK_INFO_WIDTH-1:0] block_info;
  logic control_read;
  logic [6:0] control_read_address;
  logic land;
  logic land_from_banks;
  logic [ROW_WIDTH-1:0] land_row;
  logic [3:0][ADDRESS_WIDTH-1:0] rf_read_address;
  logic mode_inverse;
  logic mode_radix2;
  logic mode_spectrum;
  logic [6:0] twiddle_live;
  logic negate_live;
  logic [6:0] twiddle_issued;
  logic [6:0] stage_valid;
  logic fetch_1;
  logic [1:0] phase_2;
  logic [1:0] slot0_leg_5;
  logic [1:0][6:0] write_address_6;
  logic [3:0] slot_mask_6;
  logic last_6;
  logic next_spectrum_6;
  logic final_6;

  spc_engine_control #(
    .ENTRIES(ENTRIES),
    .QUEUE_ENTRIES(QUEUE_ENTRIES)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_beam(blk_beam),
    .blk_slots(blk_slots),
    .blk_zero(blk_zero),
    .blk_filter(blk_filter),
    .blk_first(blk_first),
    .blk_count(blk_count),
    .blk_info(blk_info),
    .blk_dropped(blk_dropped),
    .block_start(block_start),
    .flush(flush),
    .fs_req(fs_req),
    .fs_word(fs_word),
    .fs_beam(fs_beam),
    .fs_slots(fs_slots),
    .fs_zero(fs_zero),
    .fs_grant(fs_grant),
    .fs_valid(fs_valid),
    .wr_event(wr_event),
    .wr_slot(wr_slot),
    .wr_word(wr_word),
    .drain_busy(drain_busy),
    .drain_reading(drain_reading),
    .drain_read_position(drain_read_position),
    .drain_last_position(drain_last_position),
    .maximum_done(maximum_done),
    .drain_load(drain_load),
    .drain_first(drain_first),
    .drain_count(drain_count),
    .drain_info(block_info),
    .sram_read(control_read),
    .sram_read_address(control_read_address),
    .land(land),
    .land_from_banks(land_from_banks),
    .land_row(land_row),
    .rf_read_address(rf_read_address),
    .mode_inverse(mode_inverse),
    .mode_radix2(mode_radix2),
    .mode_spectrum(mode_spectrum),
    .twiddle_live(twiddle_live),
    .negate_live(negate_live),
    .twiddle_issued(twiddle_issued),
    .spec_ce(spec_ce),
    .spec_addr(spec_addr),
    .stage_valid(stage_valid),
    .fetch_1(fetch_1),
    .phase_2(phase_2),
    .slot0_leg_5(slot0_leg_5),
    .write_address_6(write_address_6),
    .slot_mask_6(slot_mask_6),
    .last_6(last_6),
    .next_spectrum_6(next_spectrum_6),
    .final_6(final_6),
    .engine_idle(engine_idle)
  );

  // Working SRAMs; the drain owns the read ports while it reads
  logic drain_read;
  logic [1:0][6:0] drain_read_address;
  logic [1:0] write_enable;
  logic [1:0][63:0] write_word;
  logic [1:0][63:0] write_mask;
  logic [1:0][63:0] read_word;

  for (genvar memory = 0; memory < 2; memory++) begin : g_work
    spc_sram_work u_work (
      .clk(clk),
      .reset(reset),
      .ren(control_read | drain_read),
      .raddr(drain_read ? drain_read_address[memory] : control_read_address),
      .rdata(read_word[memory]),
      .wen(write_enable[memory]),
      .waddr(write_address_6[memory]),
      .wdata(write_word[memory]),
      .wmask(write_mask[memory])
    );
  end

  // Pre-scale into the register file: r = m 2^(h + 2), or x 4 from the banks
  logic [3:0] headroom;
  logic [127:0] land_word;
  logic [3:0] shift;
  logic [3:0][35:0] land_data;

  assign land_word = land_from_banks ? fs_data : {read_word[1], read_word[0]};
  assign shift = land_from_banks ? 4'd0 : headroom;

  for (genvar point = 0; point < 4; point++) begin : g_prescale
    assign land_data[point][17:0] = {land_word[32 * point +: 16], 2'b00} << shift;
    assign land_data[point][35:18] = {land_word[32 * point + 16 +: 16], 2'b00} << shift;
  end

  // Register file
  logic [3:0][35:0] operand;
  logic [1:0] queue_write_enable;
  logic [1:0][QUEUE_WRITE_WIDTH-1:0] queue_write_address;
  logic [1:0][35:0] queue_write_data;
  logic [1:0] queue_read_enable;
  logic [1:0][QUEUE_ADDRESS_WIDTH-1:0] queue_read_address;
  logic [1:0][35:0] queue_read_data;

  spc_regfile #(
    .ENTRIES(ENTRIES),
    .QUEUE_ENTRIES(QUEUE_ENTRIES)
  ) u_regfile (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_enable(land),
    .write_row(land_row),
    .write_data(land_data),
    .read_enable({4{stage_valid[0]}}),
    .read_address(rf_read_address),
    .read_data(operand),
    .drain_write_enable(queue_write_enable),
    .drain_write_address(queue_write_address),
    .drain_write_data(queue_write_data),
    .drain_read_enable(queue_read_enable),
    .drain_read_address(queue_read_address),
    .drain_read_data(queue_read_data)
  );

  // Arithmetic pipeline clock, open while an operation is in stages 1 to 5
  logic datapath_clk;

  spc_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(|stage_valid[5:1]),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(datapath_clk)
  );

  // Forward butterfly
  logic signed [3:0][19:0] butterfly_real;
  logic signed [3:0][19:0] butterfly_imag;

  spc_butterfly u_butterfly (
    .clk(datapath_clk),
    .radix2(mode_radix2),
    .spectrum(mode_spectrum),
    .operand(operand),
    .result_real(butterfly_real),
    .result_imag(butterfly_imag)
  );

  // Multiplier inputs: butterfly results forward, operands inverse
  logic signed [3:0][19:0] leg_real;
  logic signed [3:0][19:0] leg_imag;

  for (genvar leg = 0; leg < 4; leg++) begin : g_leg
    assign leg_real[leg] = mode_inverse ? 20'(signed'(operand[leg][17:0])) : butterfly_real[leg];
    assign leg_imag[leg] = mode_inverse ? 20'(signed'(operand[leg][35:18])) : butterfly_imag[leg];
  end

  // Leg 0, unit twiddle
  logic signed [2:0][19:0] delay_real;
  logic signed [2:0][19:0] delay_imag;

  always_ff @(posedge datapath_clk) begin
    delay_real <= {delay_real[1:0], leg_real[0]};
    delay_imag <= {delay_imag[1:0], leg_imag[0]};
  end

  // Twiddles: inverse passes look up one cycle earlier, straight from the
  // sequencer's counters, because their multiplier starts at stage 2
  logic [6:0] twiddle_base;

  assign twiddle_base = mode_inverse ? twiddle_live : twiddle_issued;

  logic [3:1][15:0] cosine;
  logic [3:1][14:0] sine;
  logic [3:1][15:0] magnitude_c;
  logic [3:1] sign_c;
  logic [3:1] sign_difference;
  logic [3:1] sign_total;
  logic [3:1] difference_uses_plus;

  // The odd-leg flag is a constant of its own because Icarus rejects an
  // expression of the genvar in a port list
  for (genvar leg = 1; leg < 4; leg++) begin : g_twiddle
    localparam logic ODD = leg % 2 == 1;
    logic [8:0] index;
    logic [15:0] leg_cosine;
    logic [14:0] leg_sine;
    logic [15:0] leg_magnitude_c;
    logic leg_sign_c;
    logic leg_sign_difference;
    logic leg_sign_total;
    logic leg_difference_uses_plus;

    assign index = 9'(twiddle_base) * 9'(leg);

    spc_twiddle_lookup u_lookup (
      .clk(clk),
      .index(index),
      .conjugate(mode_inverse),
      .negate(negate_live & ODD),
      .cosine(leg_cosine),
      .sine(leg_sine),
      .magnitude_c(leg_magnitude_c),
      .sign_c(leg_sign_c),
      .sign_difference(leg_sign_difference),
      .sign_total(leg_sign_total),
      .difference_uses_plus(leg_difference_uses_plus)
    );

    assign cosine[leg] = leg_cosine;
    assign sine[leg] = leg_sine;
    assign magnitude_c[leg] = leg_magnitude_c;
    assign sign_c[leg] = leg_sign_c;
    assign sign_difference[leg] = leg_sign_difference;
    assign sign_total[leg] = leg_sign_total;
    assign difference_uses_plus[leg] = leg_difference_uses_plus;
  end

  // Spectrum rows, registered at the multipliers. Three points a cycle walk
  // through rows of four, so a leg takes its lane from the newest row or from
  // lanes 2 and 3 of the row before.
  logic [127:0] newest_row;
  logic [63:0] previous_lanes;

  always_ff @(posedge clk) begin
    if (fetch_1) begin
      newest_row <= spec_rdata;
      previous_lanes <= newest_row[127:64];
    end
  end

  logic [3:1][31:0] coefficient;

  always_comb begin
    case (phase_2)
      2'd0: begin
        coefficient[1] = newest_row[63:32];
        coefficient[2] = newest_row[95:64];
        coefficient[3] = newest_row[31:0];
      end
      2'd1: begin
        coefficient[1] = newest_row[63:32];
        coefficient[2] = newest_row[95:64];
        coefficient[3] = newest_row[127:96];
      end
      2'd2: begin
        coefficient[1] = newest_row[31:0];
        coefficient[2] = previous_lanes[31:0];
        coefficient[3] = previous_lanes[63:32];
      end
      default: begin
        coefficient[1] = newest_row[63:32];
        coefficient[2] = newest_row[31:0];
        coefficient[3] = previous_lanes[63:32];
      end
    endcase
  end

  // Complex multipliers, legs 1 to 3
  logic signed [3:0][36:0] product_real;
  logic signed [3:0][36:0] product_imag;

  assign product_real[0] = 37'(signed'({delay_real[2], 15'd0}));
  assign product_imag[0] = 37'(signed'({delay_imag[2], 15'd0}));

  for (genvar leg = 1; leg < 4; leg++) begin : g_multiplier
    spc_complex_multiplier u_multiplier (
      .clk(datapath_clk),
      .data_real(leg_real[leg]),
      .data_imag(leg_imag[leg]),
      .spectrum(mode_spectrum),
      .coefficient_real(coefficient[leg][15:0]),
      .coefficient_imag(coefficient[leg][31:16]),
      .cosine(cosine[leg]),
      .sine(sine[leg]),
      .magnitude_c(magnitude_c[leg]),
      .sign_c(sign_c[leg]),
      .sign_difference(sign_difference[leg]),
      .sign_total(sign_total[leg]),
      .difference_uses_plus(difference_uses_plus[leg]),
      .product_real(product_real[leg]),
      .product_imag(product_imag[leg])
    );
  end

  // Inverse butterfly
  logic signed [3:0][36:0] inverse_real;
  logic signed [3:0][36:0] inverse_imag;

  spc_inverse_butterfly u_inverse_butterfly (
    .clk(datapath_clk),
    .product_real(product_real),
    .product_imag(product_imag),
    .result_real(inverse_real),
    .result_imag(inverse_imag)
  );

  // Round and saturate
  logic [3:0][31:0] rounded;
  logic [3:0] leg_clipped;

  for (genvar leg = 0; leg < 4; leg++) begin : g_round
    logic clipped_real;
    logic clipped_imag;

    spc_round u_round_real (
      .value(mode_inverse ? inverse_real[leg] : product_real[leg]),
      .result(rounded[leg][15:0]),
      .clipped(clipped_real)
    );

    spc_round u_round_imag (
      .value(mode_inverse ? inverse_imag[leg] : product_imag[leg]),
      .result(rounded[leg][31:16]),
      .clipped(clipped_imag)
    );

    assign leg_clipped[leg] = clipped_real | clipped_imag;
  end

  // Slots: leg q writes slot q, except that the spectrum multiply may route a
  // leg to slot 0
  logic [3:0][31:0] slot_data;
  logic [3:0] slot_clipped;

  always_comb begin
    slot_data = rounded;
    slot_clipped = leg_clipped;
    slot_data[0] = rounded[slot0_leg_5];
    slot_clipped[0] = leg_clipped[slot0_leg_5];
  end

  // Stage 6: SRAM write data
  logic [3:0][31:0] slot_data_6;
  logic spectrum_clip_6;

  always_ff @(posedge datapath_clk) begin
    slot_data_6 <= slot_data;
    spectrum_clip_6 <= mode_spectrum & (|slot_clipped);
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_write
    assign write_enable[memory] = stage_valid[6] & (slot_mask_6[2 * memory] | slot_mask_6[2 * memory + 1]);
    assign write_word[memory] = {slot_data_6[2 * memory + 1], slot_data_6[2 * memory]};
    assign write_mask[memory] = {{32{slot_mask_6[2 * memory + 1]}}, {32{slot_mask_6[2 * memory]}}};
  end

  // Block floating point
  logic signed [EXPONENT_WIDTH-1:0] exponent;
  logic [16:0] maximum;
  logic spectrum_saturated;

  spc_block_scale u_block_scale (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .block_start(block_start),
    .write_valid({4{stage_valid[6]}} & slot_mask_6),
    .write_data(slot_data_6),
    .write_last(last_6),
    .write_next_spectrum(next_spectrum_6),
    .write_final(final_6),
    .spectrum_clip(stage_valid[6] & spectrum_clip_6),
    .headroom(headroom),
    .exponent(exponent),
    .maximum(maximum),
    .maximum_done(maximum_done),
    .spectrum_saturated(spectrum_saturated)
  );

  // Drain
  spc_drain #(
    .QUEUE_ENTRIES(QUEUE_ENTRIES)
  ) u_drain (
    .clk(clk),
    .reset(reset),
    .load(drain_load),
    .first(drain_first),
    .count(drain_count),
    .info(block_info),
    .exponent(exponent),
    .spectrum_saturated(spectrum_saturated),
    .maximum_done(maximum_done),
    .maximum(maximum),
    .sram_read(drain_read),
    .sram_address(drain_read_address),
    .sram_data(read_word),
    .rf_write_enable(queue_write_enable),
    .rf_write_address(queue_write_address),
    .rf_write_data(queue_write_data),
    .rf_read_enable(queue_read_enable),
    .rf_read_address(queue_read_address),
    .rf_read_data(queue_read_data),
    .busy(drain_busy),
    .reading(drain_reading),
    .read_position(drain_read_position),
    .last_position(drain_last_position),
    .drain_start(drain_start),
    .drain_exponent(drain_exponent),
    .drain_max(drain_max),
    .drain_spec_sat(drain_spec_sat),
    .drain_info(drain_info),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_last(drain_last)
  );

endmodule
