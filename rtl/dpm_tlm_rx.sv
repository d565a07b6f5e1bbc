// Telemetry receiver. A sample from the regulator waits in a tlm_clk register while
// its request toggle crosses into core_clk, and the core answers with an acknowledge
// toggle. A sample that arrives before the last one was acknowledged is dropped and
// counted. While either side is in reset the core follows the request toggle without
// taking a sample, so no reset can look like a sample.
module dpm_tlm_rx (
  input  logic        clk_tlm,
  input  logic        tlm_rst,
  input  logic [15:0] tlm_data,
  input  logic        tlm_valid,

  input  logic        clk,
  input  logic        rst,
  output logic        sample_event,
  output logic [15:0] sample_value,
  output logic        tlm_rst_core,
  output logic [15:0] drops
);

  logic        request;
  logic        drop;
  logic [15:0] held_data;
  logic        ack;
  logic        ack_sync;
  logic        request_sync;
  logic        drop_sync;
  logic        seen;
  logic        drop_seen;
  logic        follow;

  // tlm side
  dpm_sync u_ack_sync (
    .clk (clk_tlm),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge clk_tlm) begin
    if (tlm_rst) begin
      request <= 1'b0;
      drop <= 1'b0;
    end else if (tlm_valid) begin
      if (request == ack_sync) begin
        request <= ~request;
      end else begin
        drop <= ~drop;
      end
    end
  end

  always_ff @(posedge clk_tlm) begin
    if (tlm_valid && !tlm_rst && request == ack_sync) begin
      held_data <= tlm_data;
    end
  end

  // core side synchronizers
  dpm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  dpm_sync u_drop_sync (
    .clk (clk),
    .d   (drop),
    .q   (drop_sync)
  );

  dpm_sync u_tlm_rst_sync (
    .clk (clk),
    .d   (tlm_rst),
    .q   (tlm_rst_core)
  );

  assign follow = rst | tlm_rst_core;

  // seen and acknowledge
  always_ff @(posedge clk) begin
    seen <= request_sync;
    drop_seen <= drop_sync;
  end

  assign ack = seen;

  // The held data has been stable for two core cycles when the synchronized
  // request changes, and it is read only in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_event <= 1'b0;
      sample_value <= '0;
    end else begin
      sample_event <= !follow && request_sync != seen;
      if (!follow && request_sync != seen) begin
        sample_value <= held_data;
      end
    end
  end

  // drop counter
  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
    end else if (!follow && drop_sync != drop_seen && drops != 16'hffff) begin
      drops <= drops + 16'd1;
    end
  end

endmodule
