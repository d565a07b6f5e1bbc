// Ponoka-DPM digital power meter and droop predictor, top level
module ponoka_dpm #(
  parameter int REFIT_LANES = 16
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         tlm_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         tlm_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [255:0] evt_vec,
  output logic [1:0]   stretch_req,
  output logic [15:0]  pwr_sample,
  output logic         pwr_valid,
  output logic [31:0]  energy_data,
  output logic         energy_valid,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic [15:0]  tlm_data,
  input  logic         tlm_valid
);

  // clocks and resets
  logic          clk_core;
  logic          clk_cfg;
  logic          clk_tlm;
  logic          clk_front;
  logic          clk_weight;
  logic          clk_refit;
  logic          clk_back;
  logic          en_weight;
  logic          en_refit;
  logic          en_back;
  logic          core_rst;
  logic          core_rst_pending;
  logic          cfg_rst;
  logic          tlm_rst;
  logic          capture_valid;
  logic          sample_load;

  // configuration
  logic          meter_on;
  logic          refit_on;
  logic [5:0]    op;
  logic [1:0]    tband;
  logic [3:0]    step;
  logic [15:0]   interval;
  logic [3:0]    alpha;
  logic [3:0]    err_shift;
  logic [3:0]    mu_shift;
  logic [63:0]   scales;
  logic [15:0]   threshold;

  // core access
  logic          cacc_ws_valid;
  logic          cacc_lk_valid;
  logic          cacc_write;
  logic [11:0]   cacc_addr;
  logic [31:0]   cacc_wdata;
  logic          ws_ack;
  logic [31:0]   ws_rdata;
  logic          lk_ack;
  logic [31:0]   lk_rdata;

  // datapath
  logic [255:0]  events;
  logic [175:0]  rows_sum;
  logic [175:0]  rows_carry;
  logic [2047:0] active_weights;
  logic [5:0]    active_op;
  logic          active_valid;
  logic          load_busy;
  logic          droop_busy;

  // energy
  logic          energy_busy;
  logic          leak_ready;
  logic [31:0]   leak_word;
  logic [31:0]   budget;

  // refit and telemetry
  logic          wb_pending;
  logic          wb_valid;
  logic [2:0]    wb_bank;
  logic [5:0]    wb_row;
  logic [255:0]  wb_data;
  logic          wb_grant;
  logic          window_open;
  logic          update_busy;
  logic [5:0]    refit_group;
  logic [15:0]   refit_updates;
  logic [15:0]   win_discards;
  logic [15:0]   win_len;
  logic          sample_event;
  logic [15:0]   sample_value;
  logic          tlm_rst_core;
  logic [15:0]   tlm_drops;

  // Chains are stitched in layout, which also drives scan_out.
  assign scan_out = 8'd0;

  // clock roots
  dpm_clock_mux u_core_root (
    .a   (core_clk),
    .b   (scan_clk),
    .sel (test_mode),
    .out (clk_core)
  );

  dpm_clock_mux u_cfg_root (
    .a   (cfg_clk),
    .b   (scan_clk),
    .sel (test_mode),
    .out (clk_cfg)
  );

  dpm_clock_mux u_tlm_root (
    .a   (tlm_clk),
    .b   (scan_clk),
    .sel (test_mode),
    .out (clk_tlm)
  );

  dpm_clock_ctrl u_clock_ctrl (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_tlm        (clk_tlm),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .tlm_rst_n      (tlm_rst_n),
    .meter_on       (meter_on),
    .refit_on       (refit_on),
    .op_target      (op),
    .active_op      (active_op),
    .active_valid   (active_valid),
    .load_busy      (load_busy),
    .ws_request     (cacc_ws_valid),
    .ws_ack         (ws_ack),
    .wb_request     (wb_pending),
    .window_open    (window_open),
    .update_busy    (update_busy),
    .droop_busy     (droop_busy),
    .energy_busy    (energy_busy),
    .lk_request     (cacc_lk_valid),
    .lk_ack         (lk_ack),
    .leak_ready     (leak_ready),
    .core_rst       (core_rst),
    .core_rst_pending (core_rst_pending),
    .cfg_rst        (cfg_rst),
    .tlm_rst        (tlm_rst),
    .clk_front      (clk_front),
    .clk_weight     (clk_weight),
    .clk_refit      (clk_refit),
    .clk_back       (clk_back),
    .en_weight      (en_weight),
    .en_refit       (en_refit),
    .en_back        (en_back),
    .capture_valid  (capture_valid),
    .sample_load    (sample_load),
    .pwr_valid      (pwr_valid)
  );

  // front: capture, sum groups, combine
  dpm_capture u_capture (
    .clk     (clk_front),
    .evt_vec (evt_vec),
    .events  (events)
  );

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      dpm_sum_group u_sum_group (
        .clk       (clk_front),
        .events    (events[32 * g +: 32]),
        .weights   (active_weights[256 * g +: 256]),
        .scale     (scales[8 * g +: 8]),
        .row_sum   (rows_sum[22 * g +: 22]),
        .row_carry (rows_carry[22 * g +: 22])
      );
    end
  endgenerate

  dpm_combine u_combine (
    .clk        (clk_front),
    .load       (sample_load),
    .rows_sum   (rows_sum),
    .rows_carry (rows_carry),
    .power      (pwr_sample)
  );

  // weight store
  dpm_weight_store u_weight_store (
    .clk            (clk_weight),
    .rst            (core_rst),
    .clk_en         (en_weight),
    .op_target      (op),
    .update_busy    (update_busy),
    .active_weights (active_weights),
    .active_op      (active_op),
    .active_valid   (active_valid),
    .load_busy      (load_busy),
    .wb_valid       (wb_valid),
    .wb_bank        (wb_bank),
    .wb_row         (wb_row),
    .wb_data        (wb_data),
    .wb_grant       (wb_grant),
    .cacc_valid     (cacc_ws_valid),
    .cacc_write     (cacc_write),
    .cacc_addr      (cacc_addr),
    .cacc_wdata     (cacc_wdata),
    .ack            (ws_ack),
    .rdata          (ws_rdata)
  );

  // back: droop and energy
  // The droop unit resets on the early reset, so stretch_req is 0 before the core is in reset.
  dpm_droop u_droop (
    .clk          (clk_back),
    .clk_free     (clk_core),
    .rst          (core_rst_pending),
    .clk_en       (en_back),
    .meter_on     (meter_on),
    .sample_valid (pwr_valid),
    .power        (pwr_sample),
    .threshold    (threshold),
    .step         (step),
    .stretch_req  (stretch_req),
    .busy         (droop_busy)
  );

  dpm_energy u_energy (
    .clk          (clk_back),
    .clk_free     (clk_core),
    .rst          (core_rst),
    .clk_en       (en_back),
    .op           (op),
    .tband        (tband),
    .interval     (interval),
    .alpha        (alpha),
    .power_valid  (pwr_valid),
    .power        (pwr_sample),
    .cacc_valid   (cacc_lk_valid),
    .cacc_write   (cacc_write),
    .cacc_index   (cacc_addr[9:2]),
    .cacc_wdata   (cacc_wdata),
    .ack          (lk_ack),
    .rdata        (lk_rdata),
    .leak_ready   (leak_ready),
    .busy         (energy_busy),
    .leak_word    (leak_word),
    .energy_data  (energy_data),
    .energy_valid (energy_valid),
    .budget       (budget)
  );

  // refit
  dpm_refit #(
    .LANES (REFIT_LANES)
  ) u_refit (
    .clk            (clk_refit),
    .rst            (core_rst),
    .clk_en         (en_refit),
    .meter_on       (meter_on),
    .refit_on       (refit_on),
    .err_shift      (err_shift),
    .mu_shift       (mu_shift),
    .op_target      (op),
    .active_op      (active_op),
    .active_valid   (active_valid),
    .leak_ready     (leak_ready),
    .active_weights (active_weights),
    .sample_event   (sample_event),
    .sample_value   (sample_value),
    .tlm_rst_core   (tlm_rst_core),
    .events         (events),
    .events_valid   (capture_valid),
    .power          (pwr_sample),
    .power_valid    (pwr_valid),
    .wb_pending     (wb_pending),
    .wb_valid       (wb_valid),
    .wb_bank        (wb_bank),
    .wb_row         (wb_row),
    .wb_data        (wb_data),
    .wb_grant       (wb_grant),
    .ws_request     (cacc_ws_valid),
    .ws_ack         (ws_ack),
    .window_open    (window_open),
    .update_busy    (update_busy),
    .group          (refit_group),
    .updates        (refit_updates),
    .discards       (win_discards),
    .window_length  (win_len)
  );

  // telemetry
  dpm_tlm_rx u_tlm_rx (
    .clk_tlm      (clk_tlm),
    .tlm_rst      (tlm_rst),
    .tlm_data     (tlm_data),
    .tlm_valid    (tlm_valid),
    .clk          (clk_core),
    .rst          (core_rst),
    .sample_event (sample_event),
    .sample_value (sample_value),
    .tlm_rst_core (tlm_rst_core),
    .drops        (tlm_drops)
  );

  // configuration and AXI
  dpm_axi_regs u_axi_regs (
    .clk            (clk_cfg),
    .rst            (cfg_rst),
    .core_rst       (core_rst),
    .core_rst_pending (core_rst_pending),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .meter_on       (meter_on),
    .refit_on       (refit_on),
    .op             (op),
    .tband          (tband),
    .step           (step),
    .interval       (interval),
    .alpha          (alpha),
    .err_shift      (err_shift),
    .mu_shift       (mu_shift),
    .scales         (scales),
    .threshold      (threshold),
    .active_op      (active_op),
    .active_valid   (active_valid),
    .load_busy      (load_busy),
    .window_open    (window_open),
    .update_busy    (update_busy),
    .leak_ready     (leak_ready),
    .refit_group    (refit_group),
    .refit_updates  (refit_updates),
    .win_discards   (win_discards),
    .tlm_drops      (tlm_drops),
    .win_len        (win_len),
    .last_tlm       (sample_value),
    .energy_last    (energy_data),
    .budget         (budget),
    .leak_active    (leak_word),
    .cacc_ws_valid  (cacc_ws_valid),
    .cacc_lk_valid  (cacc_lk_valid),
    .cacc_write     (cacc_write),
    .cacc_addr      (cacc_addr),
    .cacc_wdata     (cacc_wdata),
    .ws_ack         (ws_ack),
    .ws_rdata       (ws_rdata),
    .lk_ack         (lk_ack),
    .lk_rdata       (lk_rdata)
  );

endmodule
