// Sum of the eight scaled group products and the power sample register.
// The sixteen carry-save rows from the groups pass three levels of 4:2 compressors to two rows, which
// are registered at the hub. The next stage adds them and keeps bits 23 to 8, which is the power sample.
module dpm_combine (
  input  logic            clk,
  input  logic            load,
  input  logic [8*22-1:0] rows_sum,
  input  logic [8*22-1:0] rows_carry,
  output logic [15:0]     power
);

  // 4:2 compressor rows, as in the sum groups: a + b + c + d == sum + 2 * carry
  function automatic logic [23:0] compress_sum(
    input logic [23:0] a,
    input logic [23:0] b,
    input logic [23:0] c,
    input logic [23:0] d
  );
    logic [23:0] parity;
    logic [23:0] carry_in;
    parity = a ^ b ^ c ^ d;
    carry_in = ((a & b) | (a & c) | (b & c)) << 1;
    return parity ^ carry_in;
  endfunction

  function automatic logic [23:0] compress_carry(
    input logic [23:0] a,
    input logic [23:0] b,
    input logic [23:0] c,
    input logic [23:0] d
  );
    logic [23:0] parity;
    logic [23:0] carry_in;
    parity = a ^ b ^ c ^ d;
    carry_in = ((a & b) | (a & c) | (b & c)) << 1;
    return (parity & carry_in) | (~parity & d);
  endfunction

  // stage 4: sixteen rows to two
  // Each group hands over its exact product, below 2^21, with the sum row in bits 19 to 0 and the
  // carry row in bits 20 to 5. The other bits are always 0 and are not read.
  logic [19:0] group_sum [8];
  logic [20:0] group_carry [8];
  logic [20:0] level1_sum [4];
  logic [20:0] level1_carry [4];
  logic [21:0] level2_sum [2];
  logic [21:0] level2_carry [2];
  logic [22:2] level3_sum;
  logic [22:1] level3_carry;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_sum[g] = rows_sum[22*g +: 20];
      group_carry[g] = {rows_carry[22*g+5 +: 16], 5'b00000};
    end

    for (int m = 0; m < 4; m++) begin
      level1_sum[m] = 21'(compress_sum(24'(group_sum[2*m]), 24'(group_carry[2*m]),
                                       24'(group_sum[2*m+1]), 24'(group_carry[2*m+1])));
      level1_carry[m] = 21'(compress_carry(24'(group_sum[2*m]), 24'(group_carry[2*m]),
                                           24'(group_sum[2*m+1]), 24'(group_carry[2*m+1])));
    end

    for (int m = 0; m < 2; m++) begin
      level2_sum[m] = 22'(compress_sum(24'(level1_sum[2*m]), 24'({level1_carry[2*m], 1'b0}),
                                       24'(level1_sum[2*m+1]), 24'({level1_carry[2*m+1], 1'b0})));
      level2_carry[m] = 22'(compress_carry(24'(level1_sum[2*m]), 24'({level1_carry[2*m], 1'b0}),
                                           24'(level1_sum[2*m+1]), 24'({level1_carry[2*m+1], 1'b0})));
    end

    // Bit 0 of the last carry row is always 0, and bits 1 and 0 of the sum row never carry into
    // the sample, so both rows are kept from weight 4 up.
    level3_sum = 21'(compress_sum(24'(level2_sum[0]), 24'({level2_carry[0], 1'b0}),
                                  24'(level2_sum[1]), 24'({level2_carry[1], 1'b0})) >> 2);
    level3_carry = 22'(compress_carry(24'(level2_sum[0]), 24'({level2_carry[0], 1'b0}),
                                      24'(level2_sum[1]), 24'({level2_carry[1], 1'b0})) >> 1);
  end

  logic [22:2] total_sum;
  logic [22:1] total_carry;

  always_ff @(posedge clk) begin
    total_sum <= level3_sum;
    total_carry <= level3_carry;
  end

  // stage 5: final adder, power sample register
  // The register takes valid samples only, so pwr_sample holds while pwr_valid is 0.
  always_ff @(posedge clk) begin
    if (load) begin
      power <= 16'((22'(total_sum) + total_carry) >> 6);
    end
  end

endmodule
