// One refit lane: activity counter, captured operand, weight step and clamped add
module dpm_refit_lane (
  input  logic               clk,
  input  logic               count_restart,
  input  logic               count_event,
  input  logic               capture,
  input  logic [2:0]         shift,
  input  logic signed [11:0] error,
  input  logic [3:0]         mu_shift,
  input  logic [7:0]         weight,
  output logic [7:0]         new_weight
);

  logic [15:0]        count;
  logic [11:0]        operand;
  logic signed [17:0] partial_low;
  logic signed [17:0] partial_high;
  logic signed [23:0] product;
  logic signed [23:0] product_shifted;
  logic signed [8:0]  delta;
  logic signed [9:0]  weight_sum;

  // activity counter
  always_ff @(posedge clk) begin
    if (count_restart) begin
      count <= '0;
    end else begin
      count <= count + {15'd0, count_event};
    end
  end

  // The window length N sets the shift, so every count fits 12 bits.
  always_ff @(posedge clk) begin
    if (capture) begin
      operand <= 12'(count >> shift);
    end
  end

  // error x operand, split in two 12 x 6 halves
  always_ff @(posedge clk) begin
    partial_low <= error * $signed({1'b0, operand[5:0]});
    partial_high <= error * $signed({1'b0, operand[11:6]});
  end

  always_ff @(posedge clk) begin
    product <= 24'(partial_low) + (24'(partial_high) <<< 6);
  end

  // step clamped to +/-255
  assign product_shifted = product >>> mu_shift;

  always_ff @(posedge clk) begin
    if (product_shifted > 24'sd255) begin
      delta <= 9'sd255;
    end else if (product_shifted < -24'sd255) begin
      delta <= -9'sd255;
    end else begin
      delta <= product_shifted[8:0];
    end
  end

  // new weight clamped to 0..255
  assign weight_sum = $signed({2'b00, weight}) + 10'(delta);

  always_comb begin
    if (weight_sum < 10'sd0) begin
      new_weight = 8'd0;
    end else if (weight_sum > 10'sd255) begin
      new_weight = 8'd255;
    end else begin
      new_weight = weight_sum[7:0];
    end
  end

endmodule
