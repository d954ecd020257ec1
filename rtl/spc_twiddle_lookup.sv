// Twiddle lookup for one multiplier leg. The index k (0 to 383) is folded into
// the first octant of the ROM, and the quadrant, the fold and the direction
// (conjugate for the inverse passes) become a magnitude for c and the signs of
// c, d - c and c + d. The multiplier forms |d - c| and |c + d| from the two ROM
// values and applies the signs on its data side, so no negation sits here.
module spc_twiddle_lookup (
  input  logic clk,

  input  logic [8:0] index,
  input  logic conjugate,
  input  logic negate,

  output logic [15:0] cosine,
  output logic [14:0] sine,
  output logic [15:0] magnitude_c,
  output logic sign_c,
  output logic sign_difference,
  output logic sign_total,
  output logic difference_uses_plus
);

  // Index register
  logic [8:0] index_q;
  logic conjugate_q;
  logic negate_q;

  always_ff @(posedge clk) begin
    index_q <= index;
    conjugate_q <= conjugate;
    negate_q <= negate;
  end

  // Octant fold
  logic [1:0] quadrant;
  logic [6:0] remainder;
  logic swap;
  logic [6:0] rom_address;
  logic [15:0] rom_cosine;
  logic [14:0] rom_sine;

  assign quadrant = index_q[8:7];
  assign remainder = index_q[6:0];
  assign swap = remainder[6] & (|remainder[5:0]);
  assign rom_address = swap ? 7'd0 - remainder : remainder;

  spc_twiddle_rom u_rom (
    .address(rom_address),
    .cosine(rom_cosine),
    .sine(rom_sine)
  );

  // Signs by quadrant and direction; quadrant 3 never occurs
  logic quadrant_one;
  logic quadrant_zero;
  logic sign_xy;
  logic sign_c_raw;
  logic sign_difference_raw;
  logic sign_total_raw;
  logic difference_uses_plus_raw;

  assign quadrant_zero = quadrant == 2'd0;
  assign quadrant_one = quadrant == 2'd1;
  assign sign_xy = swap;
  assign sign_c_raw = ~quadrant_zero;
  assign difference_uses_plus_raw = quadrant_one ? conjugate_q : ~conjugate_q;

  always_comb begin
    if (quadrant_zero) begin
      sign_difference_raw = conjugate_q ? ~sign_xy : 1'b1;
      sign_total_raw = conjugate_q ? 1'b0 : sign_xy;
    end else if (quadrant_one) begin
      sign_difference_raw = conjugate_q ? 1'b0 : ~sign_xy;
      sign_total_raw = conjugate_q ? sign_xy : 1'b1;
    end else begin
      sign_difference_raw = conjugate_q ? sign_xy : 1'b0;
      sign_total_raw = conjugate_q ? 1'b1 : ~sign_xy;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    cosine <= rom_cosine;
    sine <= rom_sine;
    magnitude_c <= (quadrant_one ^ swap) ? {1'b0, rom_sine} : rom_cosine;
    sign_c <= sign_c_raw ^ negate_q;
    sign_difference <= sign_difference_raw ^ negate_q;
    sign_total <= sign_total_raw ^ negate_q;
    difference_uses_plus <= difference_uses_plus_raw;
  end

endmodule
