// Exact complex product (a + jb)(c + jd) from three real products, the form
// chosen in "Development of a system for compressing echo signals of different
// duration", section 2.3: k1 = c(a + b), k2 = a(d - c), k3 = b(c + d),
// re = k1 - k3, im = k1 + k2. Stage A forms the three operand pairs, stage B
// each product in carry-save form, stage C the sums.
// A twiddle arrives as magnitudes and signs from spc_twiddle_lookup, and the
// signs are applied to the data, so that stage A has one adder in each path.
module spc_complex_multiplier (
  input  logic clk,

  // Stage A inputs
  input  logic signed [19:0] data_real,
  input  logic signed [19:0] data_imag,
  input  logic spectrum,
  input  logic signed [15:0] coefficient_real,
  input  logic signed [15:0] coefficient_imag,
  input  logic [15:0] cosine,
  input  logic [14:0] sine,
  input  logic [15:0] magnitude_c,
  input  logic sign_c,
  input  logic sign_difference,
  input  logic sign_total,
  input  logic difference_uses_plus,

  // Stage C outputs
  output logic signed [36:0] product_real,
  output logic signed [36:0] product_imag
);

  // Stage A: coefficient side
  // The twiddle and spectrum sums are both formed, and the pass select picks
  // one after the adders, because the select fans out to every multiplier
  // and ahead of the adders it set the engine's slowest path.
  logic signed [16:0] twiddle_plus;
  logic signed [16:0] twiddle_minus;
  logic signed [16:0] spectrum_plus;
  logic signed [16:0] spectrum_minus;
  logic signed [16:0] twiddle_difference;
  logic signed [16:0] twiddle_total;
  logic signed [16:0] twiddle_c;

  assign twiddle_plus = {1'b0, cosine} + {2'b00, sine};
  assign twiddle_minus = {1'b0, cosine} - {2'b00, sine};
  assign spectrum_plus = 17'(coefficient_real) + 17'(coefficient_imag);
  assign spectrum_minus = 17'(coefficient_imag) - 17'(coefficient_real);
  assign twiddle_difference = difference_uses_plus ? twiddle_plus : twiddle_minus;
  assign twiddle_total = difference_uses_plus ? twiddle_minus : twiddle_plus;
  assign twiddle_c = sign_c ? -{1'b0, magnitude_c} : {1'b0, magnitude_c};

  // Stage A: data side
  logic signed [20:0] data_real_wide;
  logic signed [20:0] data_imag_wide;

  assign data_real_wide = 21'(data_real);
  assign data_imag_wide = 21'(data_imag);

  logic signed [20:0] sum_a;
  logic signed [20:0] real_a;
  logic signed [20:0] imag_a;
  logic signed [16:0] c_a;
  logic signed [16:0] difference_a;
  logic signed [16:0] total_a;

  always_ff @(posedge clk) begin
    sum_a <= data_real_wide + data_imag_wide;
    real_a <= (~spectrum & sign_difference) ? -data_real_wide : data_real_wide;
    imag_a <= (~spectrum & sign_total) ? -data_imag_wide : data_imag_wide;
    c_a <= spectrum ? 17'(coefficient_real) : twiddle_c;
    difference_a <= spectrum ? spectrum_minus : twiddle_difference;
    total_a <= spectrum ? spectrum_plus : twiddle_total;
  end

  // Stage B: each product as two carry-save rows
  logic [2:0][36:0] product_sum;
  logic [2:0][36:0] product_carry;
  logic [2:0][36:0] sum_b;
  logic [2:0][36:0] carry_b;

  spc_carry_save_multiplier u_k1 (
    .data(sum_a),
    .coefficient(c_a),
    .sum(product_sum[0]),
    .carry(product_carry[0])
  );

  spc_carry_save_multiplier u_k2 (
    .data(real_a),
    .coefficient(difference_a),
    .sum(product_sum[1]),
    .carry(product_carry[1])
  );

  spc_carry_save_multiplier u_k3 (
    .data(imag_a),
    .coefficient(total_a),
    .sum(product_sum[2]),
    .carry(product_carry[2])
  );

  always_ff @(posedge clk) begin
    sum_b <= product_sum;
    carry_b <= product_carry;
  end

  // Stage C: re = k1 - k3, im = k1 + k2; the result fits 37 bits, so the sums
  // are taken modulo 2^37
  always_ff @(posedge clk) begin
    product_real <= sum_b[0] + carry_b[0] - sum_b[2] - carry_b[2];
    product_imag <= sum_b[0] + carry_b[0] + sum_b[1] + carry_b[1];
  end

endmodule
