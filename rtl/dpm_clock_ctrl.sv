// Reset synchronizers, the regional enable registers with their clock gates, and the
// valid tags of the front pipeline. Each enable register takes its D from registered
// state only and its Q drives the gate with wire alone, because the gates sit early on
// the trunk and an enable launched from deep leaf logic would lose the trunk delay from
// its cycle. Every enable also ORs the core reset, so gated flops see their reset.
module dpm_clock_ctrl (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       clk_tlm,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic       tlm_rst_n,

  input  logic       meter_on,
  input  logic       refit_on,
  input  logic [5:0] op_target,
  input  logic [5:0] active_op,
  input  logic       active_valid,
  input  logic       load_busy,
  input  logic       ws_request,
  input  logic       ws_ack,
  input  logic       wb_request,
  input  logic       window_open,
  input  logic       update_busy,
  input  logic       droop_busy,
  input  logic       energy_busy,
  input  logic       lk_request,
  input  logic       lk_ack,
  input  logic       leak_ready,

  output logic       core_rst,
  output logic       core_rst_pending,
  output logic       cfg_rst,
  output logic       tlm_rst,

  output logic       clk_front,
  output logic       clk_weight,
  output logic       clk_refit,
  output logic       clk_back,
  output logic       en_weight,
  output logic       en_refit,
  output logic       en_back,

  output logic       capture_valid,
  output logic       sample_load,
  output logic       pwr_valid
);

  logic       en_front;
  logic [5:0] front_valid;

  // reset synchronizers
  logic core_rst_sync;
  logic core_rst_delay;

  dpm_sync u_core_rst_sync (
    .clk (clk_core),
    .d   (~core_rst_n),
    .q   (core_rst_sync)
  );

  // The core takes its reset two cycles after the synchronizer. The AXI slave closes its ports on the
  // synchronizer's output, so no transfer is accepted once the core is in reset.
  always_ff @(posedge clk_core) begin
    core_rst_delay <= core_rst_sync;
    core_rst <= core_rst_delay;
  end

  assign core_rst_pending = core_rst_sync | core_rst_delay | core_rst;

  dpm_sync u_cfg_rst_sync (
    .clk (clk_cfg),
    .d   (~cfg_rst_n),
    .q   (cfg_rst)
  );

  dpm_sync u_tlm_rst_sync (
    .clk (clk_tlm),
    .d   (~tlm_rst_n),
    .q   (tlm_rst)
  );

  // regional enable registers
  always_ff @(posedge clk_core) begin
    en_front <= core_rst | meter_on | (|front_valid);
    en_weight <= core_rst | (op_target != active_op) | !active_valid | load_busy | ws_request | ws_ack | wb_request;
    en_refit <= core_rst | (refit_on & meter_on) | window_open | update_busy;
    en_back <= core_rst | meter_on | droop_busy | energy_busy | lk_request | lk_ack;
  end

  // regional clock gates
  dpm_clock_gate u_gate_front (
    .clk     (clk_core),
    .enable  (en_front),
    .scan_en (scan_en),
    .gclk    (clk_front)
  );

  dpm_clock_gate u_gate_weight (
    .clk     (clk_core),
    .enable  (en_weight),
    .scan_en (scan_en),
    .gclk    (clk_weight)
  );

  dpm_clock_gate u_gate_refit (
    .clk     (clk_core),
    .enable  (en_refit),
    .scan_en (scan_en),
    .gclk    (clk_refit)
  );

  dpm_clock_gate u_gate_back (
    .clk     (clk_core),
    .enable  (en_back),
    .scan_en (scan_en),
    .gclk    (clk_back)
  );

  // Front valid tags
  // A tag moves only on an edge that its stage really got. All tags clear while the
  // meter is off or the active register reloads, so no sample taken before either
  // comes out after it, and every sample meets the threshold of its own row.
  // The tags clear on the synchronizer's output, so the outputs are 0 before the core is in reset.
  always_ff @(posedge clk_core) begin
    if (core_rst_pending) begin
      front_valid <= '0;
    end else begin
      front_valid[0] <= en_front & meter_on & active_valid & leak_ready;
      front_valid[5:1] <= front_valid[4:0] & {5{en_front & meter_on & active_valid}};
    end
  end

  assign capture_valid = front_valid[0];
  assign sample_load = ~core_rst_pending & front_valid[4] & en_front & meter_on & active_valid;
  assign pwr_valid = front_valid[5];

endmodule
