// Droop predictor: running sums over the last 4 and 32 power samples, and the 2-bit stretch request.
// Each valid sample shifts into a 32-entry delay line, and each sum adds it and drops the sample that
// leaves its window. The difference of the window means is registered with the sums, and the next stage
// compares it with the threshold and quantizes the excess. A sample that arrives after a cycle with an
// empty droop stage restarts the history with its own value.
module dpm_droop (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  input  logic        clk_en,
  input  logic        meter_on,
  input  logic        sample_valid,
  input  logic [15:0] power,
  input  logic [15:0] threshold,
  input  logic [3:0]  step,
  output logic [1:0]  stretch_req,
  output logic        busy
);

  // droop-stage tags
  logic stage_valid;
  logic stage_restart;
  logic restart;

  assign restart = sample_valid & ~stage_valid;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_restart <= 1'b0;
    end else begin
      stage_valid <= sample_valid & clk_en;
      stage_restart <= restart & clk_en;
    end
  end

  assign busy = stage_valid;

  // stage 6: delay line and running sums
  // Each sum takes the new sample and the inverted leaving one as a carry-save pair, and the +1 of the
  // subtraction goes into the free low bit of the carry row, so one adder finishes the update.
  logic [15:0] history [32];
  logic [17:0] sum_short;
  logic [20:0] sum_long;
  logic signed [16:0] difference;

  logic [17:0] short_added;
  logic [17:0] short_removed;
  logic [17:0] short_parity;
  logic [16:0] short_carry;
  logic [17:0] short_next;
  logic [20:0] long_added;
  logic [20:0] long_removed;
  logic [20:0] long_parity;
  logic [19:0] long_carry;
  logic [20:0] long_next;
  logic signed [16:0] difference_next;

  always_comb begin
    short_added = 18'(power);
    short_removed = ~18'(history[3]);
    short_parity = sum_short ^ short_added ^ short_removed;
    short_carry = 17'((sum_short & short_added) | (sum_short & short_removed)
                      | (short_added & short_removed));
    short_next = short_parity + {short_carry, 1'b1};

    long_added = 21'(power);
    long_removed = ~21'(history[31]);
    long_parity = sum_long ^ long_added ^ long_removed;
    long_carry = 20'((sum_long & long_added) | (sum_long & long_removed)
                     | (long_added & long_removed));
    long_next = long_parity + {long_carry, 1'b1};

    difference_next = signed'({1'b0, short_next[17:2]}) - signed'({1'b0, long_next[20:5]});
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (restart) begin
        for (int k = 0; k < 32; k++) begin
          history[k] <= power;
        end
        sum_short <= {power, 2'b00};
        sum_long <= {power, 5'b00000};
        difference <= '0;
      end else begin
        history[0] <= power;
        for (int k = 1; k < 32; k++) begin
          history[k] <= history[k-1];
        end
        sum_short <= short_next;
        sum_long <= long_next;
        difference <= difference_next;
      end
    end
  end

  // stage 7: threshold compare and quantizer
  logic signed [17:0] excess;
  logic [16:0] from_step;
  logic [16:0] above_step;
  logic reach_one;
  logic reach_two;
  logic [1:0] request;

  always_comb begin
    excess = 18'(difference) - signed'({2'b00, threshold});
    // (D - T) >> step is at least 1 when a bit from step up is set, and at least 2 when one above it is.
    from_step = 17'h1ffff << step;
    above_step = 17'h1fffe << step;
    reach_one = |(excess[16:0] & from_step);
    reach_two = |(excess[16:0] & above_step);
    if (excess[17]) begin
      request = 2'd0;
    end else if (reach_two) begin
      request = 2'd3;
    end else if (reach_one) begin
      request = 2'd2;
    end else begin
      request = 2'd1;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst || !meter_on) begin
      stretch_req <= 2'd0;
    end else if (stage_valid && !stage_restart) begin
      stretch_req <= request;
    end else begin
      stretch_req <= 2'd0;
    end
  end

endmodule
