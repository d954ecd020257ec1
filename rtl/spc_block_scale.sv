// Block floating point of the engine. Every written point passes through a
// magnitude stage; an OR of all magnitudes gives the bit length of the pass
// maximum, hence the next pass's headroom, one cycle after the pass's last
// write, and a two-stage compare tree gives the exact maximum for the drain.
// The exponent follows each pass: E = E - h - 2 + 5, or + 3 for the spectrum
// multiply, from E = 3 after F0.
module spc_block_scale
  import spc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic flush,
  input  logic block_start,

  // Written points
  input  logic [3:0] write_valid,
  input  logic [3:0][31:0] write_data,
  input  logic write_last,
  input  logic write_next_spectrum,
  input  logic write_final,
  input  logic spectrum_clip,

  output logic [3:0] headroom,
  output logic signed [EXPONENT_WIDTH-1:0] exponent,
  output logic [16:0] maximum,
  output logic maximum_done,
  output logic spectrum_saturated
);

  // Magnitudes, zero for an unwritten slot
  logic [7:0][15:0] magnitude;
  logic [15:0] magnitude_or;

  for (genvar component = 0; component < 8; component++) begin : g_magnitude
    logic [15:0] value;

    assign value = write_data[component / 2][16 * (component % 2) +: 16];
    assign magnitude[component] = write_valid[component / 2] ? (value[15] ? 16'd0 - value : value) : 16'd0;
  end

  assign magnitude_or = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3]
                      | magnitude[4] | magnitude[5] | magnitude[6] | magnitude[7];

  // Stage 1: OR accumulator and the larger component of each point
  logic [15:0] accumulated_or;
  logic [3:0][15:0] point_maximum;
  logic last_1;
  logic next_spectrum_1;
  logic final_1;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      point_maximum[slot] <= (magnitude[2 * slot] > magnitude[2 * slot + 1]) ? magnitude[2 * slot] : magnitude[2 * slot + 1];
    end
    next_spectrum_1 <= write_next_spectrum;
    final_1 <= write_final;
  end

  always_ff @(posedge clk) begin
    if (reset | flush | last_1) begin
      accumulated_or <= '0;
    end else begin
      accumulated_or <= accumulated_or | magnitude_or;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      last_1 <= 1'b0;
    end else begin
      last_1 <= write_last;
    end
  end

  // Headroom h = max(0, 15 - bitlen(M))
  logic [3:0] headroom_next;

  always_comb begin
    headroom_next = 4'd15;
    for (int position = 0; position < 15; position++) begin
      if (accumulated_or[position]) begin
        headroom_next = 4'(14 - position);
      end
    end
    if (accumulated_or[15]) begin
      headroom_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_1) begin
      headroom <= headroom_next;
    end
  end

  // Stage 2: pairs, and the exponent from the new headroom
  logic [1:0][15:0] pair_maximum;
  logic last_2;
  logic next_spectrum_2;
  logic final_2;

  always_ff @(posedge clk) begin
    pair_maximum[0] <= (point_maximum[0] > point_maximum[1]) ? point_maximum[0] : point_maximum[1];
    pair_maximum[1] <= (point_maximum[2] > point_maximum[3]) ? point_maximum[2] : point_maximum[3];
    next_spectrum_2 <= next_spectrum_1;
    final_2 <= final_1;
  end

  always_ff @(posedge clk) begin
    if (reset | block_start) begin
      exponent <= EXPONENT_WIDTH'(3);
    end else if (last_2 & ~final_2) begin
      exponent <= exponent - EXPONENT_WIDTH'(headroom) + (next_spectrum_2 ? EXPONENT_WIDTH'(1) : EXPONENT_WIDTH'(3));
    end
  end

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      last_2 <= 1'b0;
    end else begin
      last_2 <= last_1;
    end
  end

  // Stage 3: pass maximum
  // Three compares side by side rather than two in a row
  logic [15:0] accumulated_maximum;
  logic [15:0] maximum_next;
  logic keep_accumulated;

  assign keep_accumulated = (accumulated_maximum >= pair_maximum[0]) & (accumulated_maximum >= pair_maximum[1]);
  assign maximum_next = keep_accumulated ? accumulated_maximum
                      : (pair_maximum[0] > pair_maximum[1]) ? pair_maximum[0] : pair_maximum[1];

  always_ff @(posedge clk) begin
    if (reset | flush | last_2) begin
      accumulated_maximum <= '0;
    end else begin
      accumulated_maximum <= maximum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (last_2) begin
      maximum <= {1'b0, maximum_next};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      maximum_done <= 1'b0;
    end else begin
      maximum_done <= last_2 & final_2;
    end
  end

  // Saturation in the spectrum multiply
  always_ff @(posedge clk) begin
    if (reset | block_start) begin
      spectrum_saturated <= 1'b0;
    end else if (spectrum_clip) begin
      spectrum_saturated <= 1'b1;
    end
  end

endmodule
