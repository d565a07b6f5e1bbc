// Weighted event sum of one 32-event group, multiplied by the group scale.
// Each event gates its 8-bit weight, and three levels of 4:2 compressors bring the 32 rows down to
// four by the first register. The second stage compresses those to two rows and adds them into the
// 13-bit group sum. The third stage forms the eight partial products of sum and scale and leaves the
// product as a sum row and a carry row, so that the combine stage reduces all groups without a carry chain.
module dpm_sum_group (
  input  logic         clk,
  input  logic [31:0]  events,
  input  logic [255:0] weights,
  input  logic [7:0]   scale,
  output logic [21:0]  row_sum,
  output logic [21:0]  row_carry
);

  // Rows of a 4:2 compressor: a + b + c + d == sum + 2 * carry. With inputs of n bits the sum needs
  // n + 1 bits and the carry n bits. A row that is cut to fewer bits stays exact as long as the true
  // total fits, because every row of the tree is non-negative and no larger than the total.
  function automatic logic [20:0] compress_sum(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic [20:0] c,
    input logic [20:0] d
  );
    logic [20:0] parity;
    logic [20:0] carry_in;
    parity = a ^ b ^ c ^ d;
    carry_in = ((a & b) | (a & c) | (b & c)) << 1;
    return parity ^ carry_in;
  endfunction

  function automatic logic [20:0] compress_carry(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic [20:0] c,
    input logic [20:0] d
  );
    logic [20:0] parity;
    logic [20:0] carry_in;
    parity = a ^ b ^ c ^ d;
    carry_in = ((a & b) | (a & c) | (b & c)) << 1;
    return (parity & carry_in) | (~parity & d);
  endfunction

  // stage 1: gated weights, 32 rows to 4
  logic [7:0]  gated [32];
  logic [8:0]  level1_sum [8];
  logic [7:0]  level1_carry [8];
  logic [9:0]  level2_sum [4];
  logic [8:0]  level2_carry [4];
  logic [10:0] level3_sum [2];
  logic [9:0]  level3_carry [2];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      gated[j] = weights[8*j +: 8] & {8{events[j]}};
    end

    for (int m = 0; m < 8; m++) begin
      level1_sum[m] = 9'(compress_sum(21'(gated[4*m]), 21'(gated[4*m+1]),
                                      21'(gated[4*m+2]), 21'(gated[4*m+3])));
      level1_carry[m] = 8'(compress_carry(21'(gated[4*m]), 21'(gated[4*m+1]),
                                          21'(gated[4*m+2]), 21'(gated[4*m+3])));
    end

    for (int m = 0; m < 4; m++) begin
      level2_sum[m] = 10'(compress_sum(21'(level1_sum[2*m]), 21'({level1_carry[2*m], 1'b0}),
                                       21'({level1_carry[2*m+1], 1'b0}), 21'(level1_sum[2*m+1])));
      level2_carry[m] = 9'(compress_carry(21'(level1_sum[2*m]), 21'({level1_carry[2*m], 1'b0}),
                                          21'({level1_carry[2*m+1], 1'b0}), 21'(level1_sum[2*m+1])));
    end

    for (int m = 0; m < 2; m++) begin
      level3_sum[m] = 11'(compress_sum(21'(level2_sum[2*m]), 21'({level2_carry[2*m], 1'b0}),
                                       21'({level2_carry[2*m+1], 1'b0}), 21'(level2_sum[2*m+1])));
      level3_carry[m] = 10'(compress_carry(21'(level2_sum[2*m]), 21'({level2_carry[2*m], 1'b0}),
                                           21'({level2_carry[2*m+1], 1'b0}), 21'(level2_sum[2*m+1])));
    end
  end

  logic [10:0] reduced_sum [2];
  logic [9:0]  reduced_carry [2];

  always_ff @(posedge clk) begin
    reduced_sum <= level3_sum;
    reduced_carry <= level3_carry;
  end

  // stage 2: last compressor and the group sum adder
  logic [11:0] level4_sum;
  logic [10:0] level4_carry;
  logic [12:0] group_sum;

  always_comb begin
    level4_sum = 12'(compress_sum(21'(reduced_sum[0]), 21'({reduced_carry[0], 1'b0}),
                                  21'({reduced_carry[1], 1'b0}), 21'(reduced_sum[1])));
    level4_carry = 11'(compress_carry(21'(reduced_sum[0]), 21'({reduced_carry[0], 1'b0}),
                                      21'({reduced_carry[1], 1'b0}), 21'(reduced_sum[1])));
  end

  always_ff @(posedge clk) begin
    group_sum <= 13'(level4_sum) + 13'({level4_carry, 1'b0});
  end

  // stage 3: scale product kept in carry-save form
  logic [20:0] partial_product [8];
  logic [16:0] low_sum;
  logic [15:0] low_carry;
  logic [20:0] high_sum;
  logic [19:0] high_carry;
  logic [19:0] scaled_sum;
  logic [19:4] scaled_carry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial_product[i] = (21'(group_sum) << i) & {21{scale[i]}};
    end

    low_sum = 17'(compress_sum(partial_product[0], partial_product[1],
                               partial_product[2], partial_product[3]));
    low_carry = 16'(compress_carry(partial_product[0], partial_product[1],
                                   partial_product[2], partial_product[3]));
    high_sum = compress_sum(partial_product[4], partial_product[5],
                            partial_product[6], partial_product[7]);
    high_carry = 20'(compress_carry(partial_product[4], partial_product[5],
                                    partial_product[6], partial_product[7]));

    // The product is below 2^21, so the rows are cut there without loss. Bit 20 of the sum row and
    // bits 3 to 0 of the carry row are always 0, because too few partial products reach them.
    scaled_sum = 20'(compress_sum(21'(low_sum), 21'({low_carry, 1'b0}),
                                  high_sum, {high_carry, 1'b0}));
    scaled_carry = 16'(compress_carry(21'(low_sum), 21'({low_carry, 1'b0}),
                                      high_sum, {high_carry, 1'b0}) >> 4);
  end

  logic [19:0] product_sum;
  logic [19:4] product_carry;

  always_ff @(posedge clk) begin
    product_sum <= scaled_sum;
    product_carry <= scaled_carry;
  end

  assign row_sum = {2'b00, product_sum};
  assign row_carry = {1'b0, product_carry, 5'b00000};

endmodule
