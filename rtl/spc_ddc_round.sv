// Round half to even at 2^15 and saturate to 16 bits, one channel lane
module spc_ddc_round (
  input  logic signed [17:0] value,
  input  logic sticky,
  output logic [15:0] result
);

  // value holds bits 31:14 of the channel sum, sticky the OR of bits 13:0
  logic signed [16:0] quotient;
  logic round_up;
  logic signed [16:0] rounded;

  assign quotient = value[17:1];
  assign round_up = value[0] & (sticky | quotient[0]);
  assign rounded = quotient + 17'(round_up);

  always_comb begin
    if (rounded > 17'sd32767) begin
      result = 16'h7fff;
    end else if (rounded < -17'sd32768) begin
      result = 16'h8000;
    end else begin
      result = rounded[15:0];
    end
  end

endmodule
