// sat16(rne(v / 2^20)) of one component, with a flag when saturation clips
module spc_round (
  input  logic signed [36:0] value,
  output logic signed [15:0] result,
  output logic clipped
);

  logic signed [16:0] quotient;
  logic round_up;
  logic [15:0] rounded;
  logic above;
  logic below;

  assign quotient = value[36:20];
  assign round_up = value[19] & ((|value[18:0]) | quotient[0]);
  assign rounded = quotient[15:0] + {15'd0, round_up};

  // The range test looks at the quotient only, so that it runs beside the
  // increment: only 32767 rounded up leaves the range upwards
  assign above = (~quotient[16] & quotient[15]) | ((quotient == 17'sd32767) & round_up);
  assign below = quotient[16] & ~quotient[15];
  assign clipped = above | below;

  always_comb begin
    if (above) begin
      result = 16'sd32767;
    end else if (below) begin
      result = -16'sd32768;
    end else begin
      result = rounded;
    end
  end

endmodule
