// Signed 21 x 17 product modulo 2^37, left as two carry-save rows: 18
// partial-product rows pass six levels of 3:2 compressors and no carry
// propagates, so the stage stays short. The coefficient's sign bit has weight
// -2^16, so its row is the inverted data plus a one at bit 16.
module spc_carry_save_multiplier (
  input  logic signed [20:0] data,
  input  logic signed [16:0] coefficient,
  output logic [36:0] sum,
  output logic [36:0] carry
);

  function automatic logic [1:0][36:0] compress(input logic [36:0] first, input logic [36:0] second,
                                               input logic [36:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = {(first[35:0] & second[35:0]) | (first[35:0] & third[35:0]) | (second[35:0] & third[35:0]), 1'b0};
  endfunction

  logic [36:0] extended;
  logic [17:0][36:0] row;
  logic [11:0][36:0] level1;
  logic [7:0][36:0] level2;
  logic [5:0][36:0] level3;
  logic [3:0][36:0] level4;
  logic [2:0][36:0] level5;
  logic [1:0][36:0] level6;

  assign extended = 37'(data);

  // Partial products
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      row[bit_index] = coefficient[bit_index] ? extended << bit_index : 37'd0;
    end
    row[16] = coefficient[16] ? ~extended << 16 : 37'd0;
    row[17] = {20'd0, coefficient[16], 16'd0};
  end

  // Compressor tree, 18 rows to 2
  always_comb begin
    for (int group = 0; group < 6; group++) begin
      level1[2 * group +: 2] = compress(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    for (int group = 0; group < 4; group++) begin
      level2[2 * group +: 2] = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level3[2 * group +: 2] = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[5:4] = level2[7:6];
    for (int group = 0; group < 2; group++) begin
      level4[2 * group +: 2] = compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    level5[1:0] = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    level6 = compress(level5[0], level5[1], level5[2]);
  end

  assign sum = level6[0];
  assign carry = level6[1];

endmodule
