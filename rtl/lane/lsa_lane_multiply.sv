// Carry-save 16 x 12 multiply with an added term, leaving the final add to the next stage.
module lsa_lane_multiply (
  input  logic [15:0] multiplicand,
  input  logic [11:0] multiplier,
  input  logic [27:0] addend,
  output logic [27:0] sum,
  output logic [27:0] carry
);

  logic [27:0] row [13];
  logic [27:0] level1 [9];
  logic [27:0] level2 [6];
  logic [27:0] level3 [4];
  logic [27:0] level4 [3];

  // Full adders across whole vectors; the result is below 2^28, so the
  // carry out of bit 27 can be dropped.
  function automatic logic [55:0] compress(input logic [27:0] x, input logic [27:0] y, input logic [27:0] z);
    logic [27:0] bit_sum;
    logic [26:0] bit_carry;
    bit_sum = x ^ y ^ z;
    bit_carry = (x[26:0] & y[26:0]) | (x[26:0] & z[26:0]) | (y[26:0] & z[26:0]);
    return {bit_carry, 1'b0, bit_sum};
  endfunction

  // PARTIAL PRODUCTS
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      row[j] = multiplier[j] ? ({12'd0, multiplicand} << j) : 28'd0;
    end
    row[12] = addend;
  end

  // REDUCTION TREE
  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    {level1[7], level1[6]} = compress(row[9], row[10], row[11]);
    level1[8] = row[12];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {carry, sum} = compress(level4[0], level4[1], level4[2]);
  end

endmodule
