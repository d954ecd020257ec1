// Signed 21 x 17 product modulo 2^37, left as two carry-save rows. The
// coefficient is recoded into nine radix-4 Booth digits (-2 to 2), and the nine
// partial products and a row of the +1s of their negations pass five levels of
// 3:2 compressors, so that no carry propagates in this stage.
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

  logic [36:0] single;
  logic [36:0] double;
  logic [18:0] recoded;
  logic [9:0][36:0] row;
  logic [36:0] correction;
  logic [6:0][36:0] level1;
  logic [4:0][36:0] level2;
  logic [3:0][36:0] level3;
  logic [2:0][36:0] level4;
  logic [1:0][36:0] level5;

  assign single = 37'(data);
  assign double = single << 1;
  assign recoded = {coefficient[16], coefficient, 1'b0};

  // Booth rows; a negative digit inverts its row and adds one at its base bit
  always_comb begin
    correction = '0;
    for (int digit = 0; digit < 9; digit++) begin
      logic [2:0] window;
      logic one;
      logic two;
      logic negative;
      logic [36:0] magnitude;
      window = recoded[2 * digit +: 3];
      one = window[1] ^ window[0];
      two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      negative = window[2] & ~(window[1] & window[0]);
      magnitude = one ? single : two ? double : 37'd0;
      row[digit] = (negative ? ~magnitude : magnitude) << (2 * digit);
      correction[2 * digit] = negative;
    end
    row[9] = correction;
  end

  // Compressor tree, 10 rows to 2
  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    level1[6] = row[9];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  assign sum = level5[0];
  assign carry = level5[1];

endmodule
