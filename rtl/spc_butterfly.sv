// Forward butterfly stage: the radix-4 DIF butterfly of F0 to F3, two radix-2
// butterflies of F4 and I4 (pairs (a0, a2) and (a1, a3)), or the spectrum
// multiply's operands times four, registered
module spc_butterfly
  import spc_pkg::*;
(
  input  logic clk,

  input  logic radix2,
  input  logic spectrum,
  input  logic [3:0][2*OPERAND_WIDTH-1:0] operand,

  output logic signed [3:0][19:0] result_real,
  output logic signed [3:0][19:0] result_imag
);

  logic signed [19:0] a0r;
  logic signed [19:0] a1r;
  logic signed [19:0] a2r;
  logic signed [19:0] a3r;
  logic signed [19:0] a0i;
  logic signed [19:0] a1i;
  logic signed [19:0] a2i;
  logic signed [19:0] a3i;

  assign a0r = 20'(signed'(operand[0][17:0]));
  assign a1r = 20'(signed'(operand[1][17:0]));
  assign a2r = 20'(signed'(operand[2][17:0]));
  assign a3r = 20'(signed'(operand[3][17:0]));
  assign a0i = 20'(signed'(operand[0][35:18]));
  assign a1i = 20'(signed'(operand[1][35:18]));
  assign a2i = 20'(signed'(operand[2][35:18]));
  assign a3i = 20'(signed'(operand[3][35:18]));

  always_ff @(posedge clk) begin
    if (spectrum) begin
      result_real[0] <= a0r <<< 2;
      result_real[1] <= a1r <<< 2;
      result_real[2] <= a2r <<< 2;
      result_real[3] <= a3r <<< 2;
      result_imag[0] <= a0i <<< 2;
      result_imag[1] <= a1i <<< 2;
      result_imag[2] <= a2i <<< 2;
      result_imag[3] <= a3i <<< 2;
    end else if (radix2) begin
      result_real[0] <= a0r + a2r;
      result_real[1] <= a0r - a2r;
      result_real[2] <= a1r + a3r;
      result_real[3] <= a1r - a3r;
      result_imag[0] <= a0i + a2i;
      result_imag[1] <= a0i - a2i;
      result_imag[2] <= a1i + a3i;
      result_imag[3] <= a1i - a3i;
    end else begin
      result_real[0] <= a0r + a1r + a2r + a3r;
      result_real[1] <= a0r + a1i - a2r - a3i;
      result_real[2] <= a0r - a1r + a2r - a3r;
      result_real[3] <= a0r - a1i - a2r + a3i;
      result_imag[0] <= a0i + a1i + a2i + a3i;
      result_imag[1] <= a0i - a1r - a2i + a3r;
      result_imag[2] <= a0i - a1i + a2i - a3i;
      result_imag[3] <= a0i + a1r - a2i - a3r;
    end
  end

endmodule
