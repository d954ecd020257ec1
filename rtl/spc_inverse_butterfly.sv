// Inverse butterfly stage: the radix-4 DIT butterfly of I3 to I0 on the exact
// twiddled products, registered
module spc_inverse_butterfly (
  input  logic clk,

  input  logic signed [3:0][36:0] product_real,
  input  logic signed [3:0][36:0] product_imag,

  output logic signed [3:0][36:0] result_real,
  output logic signed [3:0][36:0] result_imag
);

  logic signed [36:0] b0r;
  logic signed [36:0] b1r;
  logic signed [36:0] b2r;
  logic signed [36:0] b3r;
  logic signed [36:0] b0i;
  logic signed [36:0] b1i;
  logic signed [36:0] b2i;
  logic signed [36:0] b3i;

  assign b0r = product_real[0];
  assign b1r = product_real[1];
  assign b2r = product_real[2];
  assign b3r = product_real[3];
  assign b0i = product_imag[0];
  assign b1i = product_imag[1];
  assign b2i = product_imag[2];
  assign b3i = product_imag[3];

  always_ff @(posedge clk) begin
    result_real[0] <= b0r + b1r + b2r + b3r;
    result_real[1] <= b0r - b1i - b2r + b3i;
    result_real[2] <= b0r - b1r + b2r - b3r;
    result_real[3] <= b0r + b1i - b2r - b3i;
    result_imag[0] <= b0i + b1i + b2i + b3i;
    result_imag[1] <= b0i + b1r - b2i - b3r;
    result_imag[2] <= b0i - b1i + b2i - b3i;
    result_imag[3] <= b0i - b1r - b2i + b3r;
  end

endmodule
