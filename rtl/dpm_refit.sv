// Least-mean-squares refit of one event group per telemetry window. A window opens at an
// accepted telemetry sample and closes at the next. While it is open each lane counts how
// often its event fired, and the window counts its valid cycles N and its power sum E. A
// clean close divides E by N two quotient bits per cycle, scales the error against the
// telemetry value by each lane's activity, and writes the adjusted weights back into the
// window's row well before the next sample can close a window.
module dpm_refit #(
  parameter int LANES = 32
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          clk_en,

  input  logic          meter_on,
  input  logic          refit_on,
  input  logic [3:0]    err_shift,
  input  logic [3:0]    mu_shift,

  input  logic [5:0]    op_target,
  input  logic [5:0]    active_op,
  input  logic          active_valid,
  input  logic          leak_ready,
  input  logic [2047:0] active_weights,

  input  logic          sample_event,
  input  logic [15:0]   sample_value,
  input  logic          tlm_rst_core,

  input  logic [255:0]  events,
  input  logic          events_valid,
  input  logic [15:0]   power,
  input  logic          power_valid,

  output logic          wb_pending,
  output logic          wb_valid,
  output logic [2:0]    wb_bank,
  output logic [5:0]    wb_row,
  output logic [255:0]  wb_data,
  input  logic          wb_grant,
  input  logic          ws_request,
  input  logic          ws_ack,

  output logic          window_open,
  output logic          update_busy,
  output logic [5:0]    group,
  output logic [15:0]   updates,
  output logic [15:0]   discards,
  output logic [15:0]   window_length
);

  localparam int GROUPS = 256 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    ERROR,
    MULTIPLY,
    PREPARE,
    WRITE
  } update_state_t;

  // window
  logic [5:0]            window_row;
  logic [GROUP_BITS-1:0] window_group;
  logic [15:0]           window_cycles;
  logic [15:0]           window_samples;
  logic [31:0]           window_energy;
  logic                  mark;
  logic                  close;
  logic                  open;
  logic                  start;
  logic                  discard;
  logic [GROUP_BITS-1:0] open_group;
  logic [2:0]            shift;

  // update
  update_state_t         state;
  logic [GROUP_BITS-1:0] update_group;
  logic [3:0]            steps;
  logic [15:0]           divisor;
  logic [17:0]           divisor_triple;
  logic [15:0]           remainder;
  logic [17:0]           quotient;
  logic [17:0]           trial;
  logic                  fits_one;
  logic                  fits_two;
  logic                  fits_three;
  logic [15:0]           less_one;
  logic [15:0]           less_two;
  logic [15:0]           less_three;
  logic [1:0]            digit;
  logic [15:0]           remainder_next;
  logic [15:0]           target;
  logic signed [18:0]    error_full;
  logic signed [18:0]    error_shifted;
  logic signed [11:0]    error;
  logic signed [11:0]    lane_error;
  logic                  half;
  logic                  wb_ready;
  logic                  store_access;
  logic [255:0]          merged_row;

  // lanes
  logic [LANES-1:0]      lane_event;
  logic [7:0]            lane_weight [LANES];
  logic [7:0]            lane_new [LANES];

  // Window open, close and discard
  // A window is marked when its result can no longer be trusted, and a marked
  // window closes at once. A sample in the same cycle may still open the next one.
  // A pending operating-point change marks the window and keeps a new one from
  // opening, because the load can start on the very edge that would otherwise
  // start the update.
  assign mark = window_open & (!meter_on | !refit_on | !active_valid | (op_target != active_op) | (active_op != window_row) | tlm_rst_core | (window_cycles == 16'hffff));
  assign close = window_open & (mark | sample_event);
  assign start = window_open & sample_event & !mark & (window_samples != 16'd0) & (state == IDLE);
  assign discard = close & !start;
  assign open = sample_event & meter_on & refit_on & active_valid & (op_target == active_op) & leak_ready & !tlm_rst_core;

  // The group of a new window skips ahead while an update runs, because that
  // update advances the group index before this window can close cleanly.
  assign open_group = (start | update_busy) ? update_group + 1'b1 : update_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      window_row <= '0;
      window_group <= '0;
      window_cycles <= '0;
      window_samples <= '0;
      window_energy <= '0;
    end else if (close || open) begin
      window_open <= open;
      window_row <= active_op;
      window_group <= open_group;
      window_cycles <= '0;
      window_samples <= '0;
      window_energy <= '0;
    end else if (window_open) begin
      window_cycles <= window_cycles + 16'd1;
      window_samples <= window_samples + {15'd0, events_valid};
      if (power_valid) begin
        window_energy <= window_energy + {16'd0, power};
      end
    end
  end

  // window counters
  always_ff @(posedge clk) begin
    if (rst) begin
      discards <= '0;
      window_length <= '0;
    end else begin
      if (close) begin
        window_length <= window_samples;
      end
      if (discard && discards != 16'hffff) begin
        discards <= discards + 16'd1;
      end
    end
  end

  // counts shift right by max(0, bitlen(N) - 12)
  always_comb begin
    if (window_samples[15]) begin
      shift = 3'd4;
    end else if (window_samples[14]) begin
      shift = 3'd3;
    end else if (window_samples[13]) begin
      shift = 3'd2;
    end else if (window_samples[12]) begin
      shift = 3'd1;
    end else begin
      shift = 3'd0;
    end
  end

  // Radix-4 divider, M = E / N
  // E holds at most N + 5 samples of at most 65,025, so M stays below 2^17 for any N of
  // five or more, and a clean window spans at least three tlm_clk cycles. We start with
  // the top 14 bits of E as the remainder and take nine steps, each comparing with N, 2N
  // and 3N in parallel. A selected difference is below N, so its low 16 bits hold all of it.
  assign trial = {remainder, quotient[17:16]};
  assign fits_one = trial >= {2'b00, divisor};
  assign fits_two = trial >= {1'b0, divisor, 1'b0};
  assign fits_three = trial >= divisor_triple;
  assign less_one = trial[15:0] - divisor;
  assign less_two = trial[15:0] - {divisor[14:0], 1'b0};
  assign less_three = trial[15:0] - divisor_triple[15:0];

  always_comb begin
    if (fits_three) begin
      digit = 2'd3;
      remainder_next = less_three;
    end else if (fits_two) begin
      digit = 2'd2;
      remainder_next = less_two;
    end else if (fits_one) begin
      digit = 2'd1;
      remainder_next = less_one;
    end else begin
      digit = 2'd0;
      remainder_next = trial[15:0];
    end
  end

  // error term
  assign error_full = $signed({3'b000, target}) - $signed({1'b0, quotient});
  assign error_shifted = error_full >>> err_shift;

  always_comb begin
    if (error_shifted > 19'sd2047) begin
      error = 12'sd2047;
    end else if (error_shifted < -19'sd2048) begin
      error = -12'sd2048;
    end else begin
      error = error_shifted[11:0];
    end
  end

  // Update sequence
  // wb_pending asks for the rg_weight clock one cycle before the row is ready, so the gate
  // is open by the time wb_valid rises. Sixty-four lanes keep wb_valid up across both
  // banks, and the second row is registered at the first write.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      update_busy <= 1'b0;
      update_group <= '0;
      updates <= '0;
      wb_pending <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
            update_busy <= 1'b1;
          end
        end
        DIVIDE: begin
          if (steps == 4'd0) begin
            state <= ERROR;
          end
        end
        ERROR: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (steps == 4'd0) begin
            state <= PREPARE;
            wb_pending <= 1'b1;
          end
        end
        PREPARE: begin
          if (!store_access) begin
            state <= WRITE;
            wb_ready <= 1'b1;
          end
        end
        WRITE: begin
          if (wb_grant && (LANES != 64 || half)) begin
            state <= IDLE;
            update_busy <= 1'b0;
            wb_pending <= 1'b0;
            wb_ready <= 1'b0;
            update_group <= update_group + 1'b1;
            updates <= updates + 16'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // divider and error datapath
  always_ff @(posedge clk) begin
    if (start) begin
      steps <= 4'd8;
      divisor <= window_samples;
      divisor_triple <= {2'b00, window_samples} + {1'b0, window_samples, 1'b0};
      remainder <= {2'b00, window_energy[31:18]};
      quotient <= window_energy[17:0];
      target <= sample_value;
      wb_row <= window_row;
    end else if (state == DIVIDE) begin
      steps <= steps - 4'd1;
      remainder <= remainder_next;
      quotient <= {quotient[15:0], digit};
    end else if (state == ERROR) begin
      steps <= 4'd2;
    end else if (state == MULTIPLY) begin
      steps <= steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ERROR) begin
      lane_error <= error;
    end
  end

  assign wb_valid = wb_ready & clk_en;

  // Write-back row register
  // The row is merged from the active slice one cycle ahead of the write, so the
  // slow path through the slice mux ends at a flop here. An access to the weight
  // store may write the slice in that cycle, so we merge only while none is
  // waiting. From then on the pending write-back goes ahead of any new access.
  assign store_access = ws_request & !ws_ack;

  always_ff @(posedge clk) begin
    if (state == PREPARE && !store_access) begin
      wb_data <= merged_row;
    end else if (LANES == 64 && state == WRITE && wb_grant && !half) begin
      wb_data <= merged_row;
    end
  end

  assign group = 6'(update_group);

  // Lanes
  // Lane j counts event window_group * LANES + j and updates event update_group * LANES + j.
  // The cycle of an open or close edge counts in neither window, for N, E and the lanes alike.
  genvar j;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_lane
      assign lane_event[j] = events[window_group * LANES + j] & events_valid;
      assign lane_weight[j] = active_weights[8 * (update_group * LANES + j) +: 8];

      dpm_refit_lane u_lane (
        .clk           (clk),
        .count_restart (close | open),
        .count_event   (lane_event[j]),
        .capture       (start),
        .shift         (shift),
        .error         (lane_error),
        .mu_shift      (mu_shift),
        .weight        (lane_weight[j]),
        .new_weight    (lane_new[j])
      );
    end
  endgenerate

  // Merged row
  // Sixteen lanes fill half a bank and take the other half from the active
  // slice. Sixty-four lanes write two banks on consecutive cycles, the upper
  // one registered while the lower one is written.
  generate
    if (LANES == 64) begin : g_two_banks
      always_ff @(posedge clk) begin
        if (rst) begin
          half <= 1'b0;
        end else if (state == WRITE && wb_grant) begin
          half <= !half;
        end
      end
    end else begin : g_one_bank
      assign half = 1'b0;
    end
  endgenerate

  genvar p;
  generate
    if (LANES == 16) begin : g_wb16
      assign wb_bank = update_group[3:1];
      for (p = 0; p < 32; p = p + 1) begin : g_word
        if (p < 16) begin : g_low
          assign merged_row[8 * p +: 8] = update_group[0] ? active_weights[256 * update_group[3:1] + 8 * p +: 8] : lane_new[p];
        end else begin : g_high
          assign merged_row[8 * p +: 8] = update_group[0] ? lane_new[p - 16] : active_weights[256 * update_group[3:1] + 8 * p +: 8];
        end
      end
    end else if (LANES == 32) begin : g_wb32
      assign wb_bank = update_group;
      for (p = 0; p < 32; p = p + 1) begin : g_word
        assign merged_row[8 * p +: 8] = lane_new[p];
      end
    end else begin : g_wb64
      assign wb_bank = {update_group, half};
      for (p = 0; p < 32; p = p + 1) begin : g_word
        assign merged_row[8 * p +: 8] = (state == WRITE) ? lane_new[p + 32] : lane_new[p];
      end
    end
  endgenerate

endmodule
