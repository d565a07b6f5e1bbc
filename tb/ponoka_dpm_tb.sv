// Self-checking top-level testbench of ponoka_dpm
`timescale 1ns/1ps

module ponoka_dpm_tb;
  import dpm_model_pkg::*;

  // REFIT_LANES as the design sets it by default; the bench never overrides it
`ifdef DPM_REFIT_LANES
  localparam int LANES = `DPM_REFIT_LANES;
`else
  localparam int LANES = 16;
`endif
  localparam int REFIT_GROUPS = EVENTS / LANES;
  localparam longint FAR = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam real EDGE_OFFSET = 0.05;
  localparam real TLM_PERIOD = 5.0;
  localparam real TLM_PHASE = 1.337;
  localparam int CFG_RESPONSE_BOUND = 1;
  localparam int CORE_RESPONSE_BOUND = 10;
  localparam int UPDATE_GUARD = 80;
  localparam real WATCHDOG_NS = 250000.0;

  // ports
  logic          core_clk;
  logic          cfg_clk;
  logic          tlm_clk;
  logic          scan_clk;
  logic          core_rst_n;
  logic          cfg_rst_n;
  logic          tlm_rst_n;
  logic          test_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;
  logic [255:0]  evt_vec;
  wire  [1:0]    stretch_req;
  wire  [15:0]   pwr_sample;
  wire           pwr_valid;
  wire  [31:0]   energy_data;
  wire           energy_valid;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_awvalid;
  wire           s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  logic          s_axi_bready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_arvalid;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  logic          s_axi_rready;
  logic [15:0]   tlm_data;
  logic          tlm_valid;

  ponoka_dpm dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .tlm_clk       (tlm_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tlm_rst_n     (tlm_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .evt_vec       (evt_vec),
    .stretch_req   (stretch_req),
    .pwr_sample    (pwr_sample),
    .pwr_valid     (pwr_valid),
    .energy_data   (energy_data),
    .energy_valid  (energy_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .tlm_data      (tlm_data),
    .tlm_valid     (tlm_valid)
  );

  // ---------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------

  string  test_name;
  bit     test_running;
  event   test_finished;
  bit     verbose;
  bit     check_hold;
  longint trace_from;
  longint trace_to;
  int     seed;
  real    core_period;
  event   pre_edge;
  event   post_edge;
  event   tlm_post;
  bit     edge_is_cfg;
  longint core_cycle;
  longint tlm_cycle;

  int     errors;
  int     power_checks;
  int     stretch_checks;
  int     energy_checks;
  int     axi_transfers;
  bit     reset_seen;

  // register mirror
  logic [31:0]  reg_ctrl;
  logic [31:0]  reg_opsel;
  logic [31:0]  reg_droop;
  logic [31:0]  reg_interval;
  logic [31:0]  reg_energy_cfg;
  logic [31:0]  reg_refit_cfg;
  logic [7:0]   scale [GROUPS];
  logic [15:0]  thresh [OPS];

  // memories and core access registers
  logic [255:0] sram [GROUPS][OPS];
  bit           sram_known [GROUPS][OPS];
  logic [31:0]  leak [LEAK_ENTRIES];
  bit           leak_known [LEAK_ENTRIES];
  logic [2:0]   wsel_bank;
  logic [5:0]   wsel_row;
  logic [255:0] stage;
  bit           apply_effects;

  // parameters of the power and droop path as the core uses them
  typedef struct packed {
    logic [2047:0] w;
    logic [63:0]   scales;
    logic [15:0]   thresh;
    logic [3:0]    step;
    logic          known;
  } params_t;

  params_t      cur;
  params_t      alt_params [$];
  longint       alt_until [$];
  int           active_op_m;
  bit           reload_pending;
  bit           meter_m;
  longint       meter_until;
  logic [31:0]  leak_cur;
  bit           leak_cur_known;
  logic [31:0]  leak_alts [$];
  longint       leak_alt_until [$];

  // monitor
  logic [255:0] cap_evt [64];
  bit           pv_prev;
  droop_state_t droop;
  logic [3:0]   stretch_allowed [4];
  int           core_rst_low;
  int           core_rst_high;
  bit           core_reset_closed;
  int           first_handshake_after_reset;
  int           earliest_handshake_after_reset;
  int           cfg_rst_low;
  bit           cfg_pin_prev;
  longint       cfg_fall_cycle;
  bit           cfg_sync1_m;
  bit           cfg_sync2_m;
  bit           cfg_regs_reset_m;
  longint       acc_cand [$];
  int           unchecked_intervals;
  int           energy_count;
  longint       interval_cand [16][$];
  longint       interval_cycle [16];
  longint       last_interval_end;
  bit           interval_budget_done [16];
  int           interval_head;
  int           interval_tail;
  int           energy_latency;
  logic [31:0]  budget_m;
  bit           budget_fold_pending;
  logic [31:0]  energy_last_m;
  bit           budget_known;
  longint       valid_samples;
  int           stretch_seen [4];
  logic [15:0]  held_power;
  logic [31:0]  held_energy;
  bit           energy_held;
  logic [1:0]   stretch_history [256];
  logic         valid_history [256];
  logic         energy_history [256];
  longint       last_restart_cycle;

  // event generator
  typedef enum int {EVT_ZERO, EVT_FIXED, EVT_RANDOM} evt_mode_t;
  evt_mode_t    evt_mode;
  logic [255:0] evt_fixed;
  bit           zero_guard;
  logic [7:0]   group_zero;
  longint       group_zero_until;
  int           activity [GROUPS];
  int           activity_left [GROUPS];
  bit           track_refit;
  longint       cum_power;
  int unsigned  cum_count [EVENTS];

  // refit model
  bit           refit_m;
  bit           rf_open;
  int           rf_row;
  longint       rf_open_cycle;
  longint       rf_open_power;
  int unsigned  rf_open_count [EVENTS];
  int           rf_group;
  int           rf_updates;
  int           rf_discards;
  int           rf_drops;
  longint       rf_discard_length;
  logic [15:0]  rf_last_tlm;

  // telemetry snapshot of the last sample
  longint       ts_cycle;
  longint       ts_power;
  int unsigned  ts_count [EVENTS];

  // AXI master and checker
  bit           backpressure;
  int           w_outstanding;
  bit           aw_taken;
  bit           w_taken;
  int           r_outstanding;
  longint       w_accept_cycle;
  longint       r_accept_cycle;
  logic         chk_bvalid;
  logic         chk_bready;
  logic [1:0]   chk_bresp;
  logic         chk_rvalid;
  logic         chk_rready;
  logic [31:0]  chk_rdata;
  logic [1:0]   chk_rresp;
  logic         chk_awvalid;
  logic         chk_awready;
  logic [11:0]  chk_awaddr;
  logic         chk_wvalid;
  logic         chk_wready;
  logic [31:0]  chk_wdata;
  logic         chk_arvalid;
  logic         chk_arready;
  logic [11:0]  chk_araddr;
  event         write_accept;
  event         read_accept;
  event         tlm_sent;
  int           max_cfg_response;
  int           max_core_response;
  bit           slverr_allowed;

  // ---------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= 40 || (verbose && errors <= 4000))
      $display("ERROR [%s] cycle %0d: %s", test_name, core_cycle, message);
    if (errors == 41)
      $display("ERROR [%s] further errors not printed", test_name);
  endfunction

  // Random streams: each process that draws numbers has a stream of its own. Seed 1, the default, keeps the
  // simulator's own streams, so that a run at seed 1 repeats the runs made before the bench took seeds; another
  // seed restarts each process's stream from the seed and a number of the process's own.
  function automatic void seed_stream(int salt);
    int s;
    if (!$value$plusargs("seed=%d", s))
      s = 1;
    if (s != 1)
      void'($urandom(s * 7919 + salt * 104729));
  endfunction

  function automatic void note(string message);
    $display("NOTE  [%s] cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks. cfg_clk rises on every other core_clk rising edge. The bench
  // samples outputs 50 ps before a core edge and drives 50 ps after it.
  // ---------------------------------------------------------------------

  initial begin : core_clock
    longint k;
    real    rise;
    seed_stream(1);
    core_period = 0.9412;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_cycle = 0;
    edge_is_cfg = 1'b0;
    k = 0;
    forever begin
      rise = (real'(k) + 0.5) * core_period;
      #(rise - EDGE_OFFSET - $realtime);
      edge_is_cfg = (k % 2 == 0);
      monitor_cycle();
      if (edge_is_cfg) begin
        axi_check();
        cfg_reset_sync_model();
      end
      -> pre_edge;
      #(rise - $realtime);
      core_clk = 1'b1;
      cfg_clk = edge_is_cfg;
      core_cycle = core_cycle + 1;
      #(rise + EDGE_OFFSET - $realtime);
      drive_cycle();
      -> post_edge;
      #((real'(k) + 1.0) * core_period - $realtime);
      core_clk = 1'b0;
      k++;
    end
  end

  initial begin : telemetry_clock
    longint k;
    real    rise;
    tlm_clk = 1'b0;
    tlm_cycle = 0;
    k = 0;
    forever begin
      rise = TLM_PHASE + real'(k) * TLM_PERIOD;
      #(rise - $realtime);
      tlm_clk = 1'b1;
      tlm_cycle = tlm_cycle + 1;
      #(rise + 0.1 - $realtime);
      -> tlm_post;
      #(rise + TLM_PERIOD / 2.0 - $realtime);
      tlm_clk = 1'b0;
      k++;
    end
  end

  task automatic core_tick(input int count = 1);
    repeat (count) @(post_edge);
  endtask

  task automatic cfg_post();
    do @(post_edge); while (!edge_is_cfg);
  endtask

  task automatic cfg_pre();
    do @(pre_edge); while (!edge_is_cfg);
  endtask

  task automatic tlm_tick(input int count = 1);
    repeat (count) @(tlm_post);
  endtask

  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(post_edge);
  endtask

  // ---------------------------------------------------------------------
  // Model of the core's view
  // ---------------------------------------------------------------------

  function automatic params_t params_now();
    params_t p;
    p.known = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      p.w[256*g +: 256] = sram[g][active_op_m];
      p.scales[8*g +: 8] = scale[g];
      if (!sram_known[g][active_op_m])
        p.known = 1'b0;
    end
    p.thresh = thresh[active_op_m];
    p.step = reg_droop[3:0];
    return p;
  endfunction

  // The old parameter set stays allowed for samples captured up to the
  // edge where the write's BVALID rises (settle_changes).
  function automatic void params_changed();
    alt_params.push_back(cur);
    alt_until.push_back(FAR);
    cur = params_now();
  endfunction

  function automatic void leak_changed(logic [7:0] index);
    if (leak_cur_known) begin
      leak_alts.push_back(leak_cur);
      leak_alt_until.push_back(FAR);
    end
    leak_cur = leak[index];
    leak_cur_known = leak_known[index];
  endfunction

  // The outputs follow a meter switch from two cycles after BVALID rises
  // (the edge 'answered'), so the meter gets a shorter window than the rest.
  function automatic void settle_changes(longint answered);
    foreach (alt_until[i])
      if (alt_until[i] == FAR)
        alt_until[i] = answered + 3;
    foreach (leak_alt_until[i])
      if (leak_alt_until[i] == FAR)
        leak_alt_until[i] = answered + 12;
    if (meter_until == FAR)
      meter_until = answered - 1;
  endfunction

  function automatic void expire_alternatives(longint cycle);
    for (int i = alt_until.size() - 1; i >= 0; i--)
      if (alt_until[i] < cycle) begin
        alt_until.delete(i);
        alt_params.delete(i);
      end
    for (int i = leak_alt_until.size() - 1; i >= 0; i--)
      if (leak_alt_until[i] < cycle) begin
        leak_alt_until.delete(i);
        leak_alts.delete(i);
      end
  endfunction

  function automatic logic [7:0] current_leak_index();
    return leak_index(reg_opsel[5:0], reg_opsel[9:8]);
  endfunction

  function automatic void meter_change(bit on);
    if (on != meter_m) begin
      meter_m = on;
      meter_until = FAR;
    end
  endfunction

  function automatic void energy_reset();
    acc_cand.delete();
    acc_cand.push_back(0);
    energy_count = 0;
    interval_head = 0;
    interval_tail = 0;
    budget_m = 32'h0;
    budget_fold_pending = 1'b0;
    energy_last_m = 32'h0;
    budget_known = 1'b1;
  endfunction

  // model state of the core after its reset has acted
  function automatic void core_reset_model();
    pv_prev = 1'b0;
    energy_reset();
    active_op_m = reg_opsel[5:0];
    reload_pending = 1'b0;
    cur = params_now();
    alt_params.delete();
    alt_until.delete();
    leak_cur = leak[current_leak_index()];
    leak_cur_known = leak_known[current_leak_index()];
    leak_alts.delete();
    leak_alt_until.delete();
    for (int i = 0; i < 4; i++)
      stretch_allowed[i] = 4'b0001;
    wsel_bank = 3'd0;
    wsel_row = 6'd0;
    rf_open = 1'b0;
    rf_group = 0;
    rf_updates = 0;
    rf_discards = 0;
    rf_drops = 0;
    rf_last_tlm = 16'h0;
  endfunction

  function automatic void energy_sample(logic [15:0] power, longint cycle);
    longint grown [$];
    logic [31:0] values [$];
    bit seen;
    longint v;
    values.push_back(leak_cur);
    foreach (leak_alts[i])
      values.push_back(leak_alts[i]);
    if (!leak_cur_known)
      fail("bench: leakage word in use is not known to the model");
    // an empty set marks an interval whose leakage switches were too many to follow
    if (acc_cand.size() == 0)
      values.delete();
    foreach (acc_cand[a])
      foreach (values[l]) begin
        v = longint'(accumulate(32'(acc_cand[a]), power, values[l]));
        seen = 1'b0;
        foreach (grown[n])
          if (grown[n] == v)
            seen = 1'b1;
        if (!seen)
          grown.push_back(v);
      end
    acc_cand = grown;
    if (acc_cand.size() > 64) begin
      acc_cand.delete();
      unchecked_intervals++;
    end
    energy_count++;
    if (energy_count >= int'(interval_length(reg_interval[15:0]))) begin
      if ((interval_tail + 1) % 16 == interval_head)
        fail("bench: interval queue overflow");
      else begin
        interval_cand[interval_tail] = acc_cand;
        interval_cycle[interval_tail] = cycle;
        last_interval_end = cycle;
        interval_budget_done[interval_tail] = 1'b0;
        if (acc_cand.size() == 1) begin
          energy_last_m = 32'(acc_cand[0]);
          budget_fold_pending = 1'b1;
          interval_budget_done[interval_tail] = 1'b1;
        end
        interval_tail = (interval_tail + 1) % 16;
      end
      acc_cand.delete();
      acc_cand.push_back(0);
      energy_count = 0;
    end
  endfunction

  function automatic void energy_pulse(logic [31:0] data, longint cycle);
    bit match;
    int latency;
    if (interval_head == interval_tail) begin
      fail($sformatf("energy_valid with no interval end (energy_data %h)", data));
      return;
    end
    match = interval_cand[interval_head].size() == 0;
    foreach (interval_cand[interval_head][i])
      if (data === 32'(interval_cand[interval_head][i]))
        match = 1'b1;
    if (!match)
      fail($sformatf("energy_data %h, expected %h (of %0d candidates)", data,
                     interval_cand[interval_head][0], interval_cand[interval_head].size()));
    latency = int'(cycle - interval_cycle[interval_head]);
    if (energy_latency < 0)
      energy_latency = latency;
    if (latency != energy_latency || latency < 1 || latency > 3)
      fail($sformatf("energy_valid %0d cycles after the last sample of its interval (first seen %0d)",
                     latency, energy_latency));
    if (!interval_budget_done[interval_head]) begin
      energy_last_m = data;
      budget_m = budget_next(budget_m, data, reg_energy_cfg[3:0]);
    end
    energy_checks++;
    interval_head = (interval_head + 1) % 16;
  endfunction

  // pending interval ends that a meter switch-off may suppress
  function automatic void drop_pending_intervals();
    while (interval_head != interval_tail) begin
      if (!interval_budget_done[interval_head])
        budget_known = 1'b0;
      interval_head = (interval_head + 1) % 16;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Output monitor, called 50 ps before every core edge
  // ---------------------------------------------------------------------

  function automatic void monitor_cycle();
    longint       c;
    logic         pv;
    logic [15:0]  ps;
    logic [1:0]   sr;
    logic         ev;
    logic [31:0]  ed;
    bit           strict_reset;
    bit           reset_transition;
    bit           meter_transition;
    bit           restart;
    bit           match;
    int           difference;
    logic [3:0]   allowed;
    logic [15:0]  expected;

    c = core_cycle;
    // The budget takes an interval's energy at the edge after the interval's end, with ALPHA as it stands
    // then, so a write or a cfg reset at the end's edge applies to it.
    if (budget_fold_pending) begin
      budget_m = budget_next(budget_m, energy_last_m, reg_energy_cfg[3:0]);
      budget_fold_pending = 1'b0;
    end
    pv = pwr_valid;
    ps = pwr_sample;
    sr = stretch_req;
    ev = energy_valid;
    ed = energy_data;

    // the cycle after whose edge cfg_rst_n fell, for the outputs' bound
    if (cfg_rst_n === 1'b0 && cfg_pin_prev)
      cfg_fall_cycle = c;
    cfg_pin_prev = cfg_rst_n !== 1'b0;

    if (core_rst_n === 1'b0) begin
      core_rst_low++;
      core_rst_high = 0;
    end else begin
      core_rst_low = 0;
      core_rst_high++;
    end

    // no AXI handshake from the fifth edge after core_rst_n is sampled low
    // until it has been high for seven cycles
    if (core_rst_low >= 6) begin
      core_reset_closed = 1'b1;
      first_handshake_after_reset = -1;
    end else if (core_rst_high >= 7)
      core_reset_closed = 1'b0;

    // data outputs hold while their valid is 0; energy_data has no
    // meaning from a core reset, and its synchronizer's delay, to its next pulse
    if (check_hold && reset_seen && pv !== 1'b1 && !$isunknown(held_power) && ps !== held_power)
      fail($sformatf("pwr_sample changed from %0d to %0d with pwr_valid 0", held_power, ps));
    if (check_hold && reset_seen && ev !== 1'b1 && energy_held && ed !== held_energy &&
        core_rst_high > 4)
      fail($sformatf("energy_data changed from %h to %h with energy_valid 0", held_energy, ed));
    held_power = ps;
    // A flag, not X, marks an unknown hold value, since a two-state simulator turns X into a number
    held_energy = ed;
    energy_held = core_rst_high > 4 && !$isunknown(ed);
    if (c >= trace_from && c <= trace_to)
      $display("TRACE %0d rst_n %b pwr_valid %b pwr_sample %0d stretch_req %0d energy_valid %b meter %b aw %b%b b %b%b",
               c, core_rst_n, pv, ps, sr, ev, meter_m, s_axi_awvalid, s_axi_awready, s_axi_bvalid, s_axi_bready);
    strict_reset = core_rst_low >= 5;
    reset_transition = core_rst_low >= 1 && core_rst_low < 5;
    if (strict_reset && cfg_rst_low >= 3)
      reset_seen = 1'b1;

    expire_alternatives(c);

    // every control output known once reset has acted
    if (reset_seen) begin
      if ($isunknown({stretch_req, pwr_valid, energy_valid}))
        fail($sformatf("control output unknown: stretch_req %b pwr_valid %b energy_valid %b",
                       stretch_req, pwr_valid, energy_valid));
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %b in functional mode", scan_out));
      if (pv === 1'b1 && $isunknown(ps))
        fail("pwr_sample unknown while pwr_valid");
      if (ev === 1'b1 && $isunknown(ed))
        fail("energy_data unknown while energy_valid");
    end

    if (core_rst_low == 5)
      drop_pending_intervals();
    if (strict_reset || !reset_seen) begin
      if (reset_seen && (pv !== 1'b0 || sr !== 2'b00 || ev !== 1'b0))
        fail($sformatf("outputs not 0 in core reset: pwr_valid %b stretch_req %b energy_valid %b", pv, sr, ev));
      if (strict_reset)
        core_reset_model();
      pv_prev = 1'b0;
      return;
    end

    meter_transition = c <= meter_until;
    if (meter_until != FAR && c == meter_until + 1 && !meter_m)
      drop_pending_intervals();

    // reload: samples before the first gap use the old row
    if (reload_pending && pv !== 1'b1) begin
      active_op_m = reg_opsel[5:0];
      reload_pending = 1'b0;
      cur = params_now();
      alt_params.delete();
      alt_until.delete();
    end

    // power sample and droop
    if (pv === 1'b1) begin
      if (!meter_m && !meter_transition)
        fail("pwr_valid while the meter is off");
      if (!cur.known)
        fail("bench: a weight row in use is not known to the model");
      expected = power_sample(cap_evt[(c - 5) & 63], cur.w, cur.scales);
      match = ps === expected;
      foreach (alt_params[i])
        if (ps === power_sample(cap_evt[(c - 5) & 63], alt_params[i].w, alt_params[i].scales))
          match = 1'b1;
      if (!match)
        fail($sformatf("pwr_sample %0d, expected %0d (events captured at edge %0d)", ps, expected, c - 5));
      power_checks++;
      valid_samples++;
      restart = !pv_prev;
      if (restart)
        last_restart_cycle = c;
      difference = droop_update(droop, ps, restart);
      allowed = 4'b0000;
      allowed[droop_request(difference, restart, cur.thresh, cur.step)] = 1'b1;
      foreach (alt_params[i])
        allowed[droop_request(difference, restart, alt_params[i].thresh, alt_params[i].step)] = 1'b1;
      stretch_allowed[(c + 2) & 3] = allowed;
      energy_sample(ps, c);
    end else begin
      stretch_allowed[(c + 2) & 3] = 4'b0001;
    end
    pv_prev = pv === 1'b1;

    // stretch request, launched two edges after its sample
    allowed = stretch_allowed[c & 3];
    if (!meter_m && !meter_transition)
      allowed = 4'b0001;
    if (meter_transition || reset_transition)
      allowed[0] = 1'b1;
    if (!$isunknown(sr)) begin
      if (!allowed[sr])
        fail($sformatf("stretch_req %0d, allowed mask %b", sr, allowed));
      stretch_seen[sr]++;
    end
    stretch_checks++;
    stretch_history[c & 255] = sr;
    valid_history[c & 255] = pv;
    energy_history[c & 255] = ev;

    // interval energy
    if (ev === 1'b1) begin
      if (!meter_m && !meter_transition)
        fail("energy_valid while the meter is off");
      energy_pulse(ed, c);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Event generator, called 50 ps after every core edge
  // ---------------------------------------------------------------------

  function automatic logic [31:0] activity_word(int level);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] d;
    a = $urandom();
    b = $urandom();
    d = $urandom();
    case (level)
      0: return 32'h0;
      1: return a & b & d;
      2: return a & b;
      3: return a;
      4: return a | b;
      default: return a | b | d;
    endcase
  endfunction

  function automatic logic [255:0] random_events();
    logic [255:0] events;
    for (int g = 0; g < GROUPS; g++) begin
      if (activity_left[g] <= 0) begin
        activity[g] = $urandom_range(0, 5);
        activity_left[g] = $urandom_range(16, 64);
      end
      activity_left[g]--;
      events[32*g +: 32] = activity_word(activity[g]);
    end
    return events;
  endfunction

  function automatic void drive_cycle();
    logic [255:0] events;
    case (evt_mode)
      EVT_FIXED: events = evt_fixed;
      EVT_RANDOM: events = random_events();
      default: events = '0;
    endcase
    if (zero_guard)
      events = '0;
    if (core_cycle < group_zero_until)
      for (int g = 0; g < GROUPS; g++)
        if (group_zero[g])
          events[32*g +: 32] = 32'h0;
    evt_vec = events;
    cap_evt[(core_cycle + 1) & 63] = events;
    if (track_refit) begin
      for (int i = 0; i < EVENTS; i++)
        cum_count[i] += int'(events[i]);
      cum_power += longint'(power_sample(events, cur.w, cur.scales));
    end
  endfunction

  // ---------------------------------------------------------------------
  // AXI4-Lite checker, called 50 ps before every cfg edge
  // ---------------------------------------------------------------------

  function automatic void axi_check();
    bit aw_accept;
    bit ar_accept;
    bit handshake;

    if (cfg_rst_n === 1'b0)
      cfg_rst_low++;
    else
      cfg_rst_low = 0;

    // no handshake with the core in reset, checked from power-up on
    handshake = (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) || (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) ||
                (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1);
    if (core_reset_closed)
      assert (!handshake)
      else
        fail($sformatf("AXI handshake with the core in reset: aw %b%b w %b%b ar %b%b, core_rst_n low %0d high %0d",
                       s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_arvalid, s_axi_arready,
                       core_rst_low, core_rst_high));
    if (handshake && first_handshake_after_reset < 0 && core_rst_high > 0) begin
      first_handshake_after_reset = core_rst_high;
      if (earliest_handshake_after_reset < 0 || core_rst_high < earliest_handshake_after_reset)
        earliest_handshake_after_reset = core_rst_high;
    end
    if (!reset_seen) begin
      chk_bvalid = 1'b0;
      chk_rvalid = 1'b0;
      chk_awvalid = 1'b0;
      chk_wvalid = 1'b0;
      chk_arvalid = 1'b0;
      return;
    end

    if (cfg_rst_low >= 3 || core_rst_low >= 6) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready while in reset: awready %b wready %b arready %b",
                       s_axi_awready, s_axi_wready, s_axi_arready));
    end
    if (cfg_rst_low >= 3) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response valid during cfg reset");
      w_outstanding = 0;
      r_outstanding = 0;
      aw_taken = 1'b0;
      w_taken = 1'b0;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI control output unknown");

    // payload held while valid and not ready
    if (chk_bvalid === 1'b1 && chk_bready !== 1'b1 && cfg_rst_low == 0)
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== chk_bresp)
        fail("BVALID or BRESP changed before BREADY");
    if (chk_rvalid === 1'b1 && chk_rready !== 1'b1 && cfg_rst_low == 0)
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== chk_rdata || s_axi_rresp !== chk_rresp)
        fail("RVALID, RDATA or RRESP changed before RREADY");
    if (chk_awvalid === 1'b1 && chk_awready !== 1'b1)
      if (s_axi_awvalid !== 1'b1 || s_axi_awaddr !== chk_awaddr)
        fail("master changed AW before ready");
    if (chk_wvalid === 1'b1 && chk_wready !== 1'b1)
      if (s_axi_wvalid !== 1'b1 || s_axi_wdata !== chk_wdata)
        fail("master changed W before ready");
    if (chk_arvalid === 1'b1 && chk_arready !== 1'b1)
      if (s_axi_arvalid !== 1'b1 || s_axi_araddr !== chk_araddr)
        fail("master changed AR before ready");

    // responses
    if (s_axi_bvalid === 1'b1 && w_outstanding == 0)
      fail("BVALID with no accepted write");
    if (s_axi_rvalid === 1'b1 && r_outstanding == 0)
      fail("RVALID with no accepted read");
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && w_outstanding > 0)
      w_outstanding--;
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && r_outstanding > 0)
      r_outstanding--;
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== RESP_OKAY && !(s_axi_bresp === RESP_SLVERR && slverr_allowed))
      fail($sformatf("BRESP %b", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== RESP_OKAY && !(s_axi_rresp === RESP_SLVERR && slverr_allowed))
      fail($sformatf("RRESP %b", s_axi_rresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'h0)
      fail("SLVERR read with data other than 0");

    // acceptance: AW and W together, one transfer at a time
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
      aw_taken = 1'b1;
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      w_taken = 1'b1;
    aw_accept = aw_taken && w_taken;
    if (s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready !== s_axi_wready && !aw_taken && !w_taken)
      fail("AWREADY and WREADY differ with both valid");
    if (aw_accept) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
      w_outstanding++;
      w_accept_cycle = core_cycle;
      axi_transfers++;
      if (w_outstanding > 1)
        fail("second write accepted before the first was answered");
    end
    ar_accept = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    if (ar_accept) begin
      r_outstanding++;
      r_accept_cycle = core_cycle;
      axi_transfers++;
      if (r_outstanding > 1)
        fail("second read accepted before the first was answered");
    end
    if (w_outstanding > 0 && core_cycle - w_accept_cycle > 200)
      fail("write not answered within 100 cfg cycles");
    if (r_outstanding > 0 && core_cycle - r_accept_cycle > 200)
      fail("read not answered within 100 cfg cycles");

    chk_bvalid = s_axi_bvalid;
    chk_bready = s_axi_bready;
    chk_bresp = s_axi_bresp;
    chk_rvalid = s_axi_rvalid;
    chk_rready = s_axi_rready;
    chk_rdata = s_axi_rdata;
    chk_rresp = s_axi_rresp;
    chk_awvalid = s_axi_awvalid;
    chk_awready = s_axi_awready;
    chk_awaddr = s_axi_awaddr;
    chk_wvalid = s_axi_wvalid;
    chk_wready = s_axi_wready;
    chk_wdata = s_axi_wdata;
    chk_arvalid = s_axi_arvalid;
    chk_arready = s_axi_arready;
    chk_araddr = s_axi_araddr;
  endfunction

  // ---------------------------------------------------------------------
  // Register mirror
  // ---------------------------------------------------------------------

  function automatic logic [31:0] cfg_model_read(logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    case (a)
      ADDR_CTRL:       return reg_ctrl;
      ADDR_OPSEL:      return reg_opsel;
      ADDR_DROOP_CFG:  return reg_droop;
      ADDR_INTERVAL:   return reg_interval;
      ADDR_ENERGY_CFG: return reg_energy_cfg;
      ADDR_REFIT_CFG:  return reg_refit_cfg;
      default: ;
    endcase
    if (a >= ADDR_SCALE && a < ADDR_SCALE + 12'd32)
      return {24'h0, scale[(a - ADDR_SCALE) >> 2]};
    if (a >= ADDR_THRESH && a < ADDR_THRESH + 12'd256)
      return {16'h0, thresh[(a - ADDR_THRESH) >> 2]};
    return 32'h0;
  endfunction

  // refit window discarded by a mode change while open
  function automatic void rf_mark();
    if (rf_open) begin
      rf_open = 1'b0;
      rf_discards++;
      rf_discard_length = core_cycle - rf_open_cycle;
    end
  endfunction

  function automatic void cfg_model_write(logic [11:0] addr, logic [31:0] value);
    logic [11:0] a;
    logic [7:0]  old_index;
    a = {addr[11:2], 2'b00};
    old_index = current_leak_index();
    case (a)
      ADDR_CTRL: begin
        reg_ctrl = value;
        if (!value[0] || !value[1])
          rf_mark();
        meter_change(value[0]);
        refit_m = value[1];
      end
      ADDR_OPSEL: begin
        if (value[5:0] != reg_opsel[5:0]) begin
          rf_mark();
          reload_pending = 1'b1;
        end
        reg_opsel = value;
        if (current_leak_index() != old_index)
          leak_changed(current_leak_index());
      end
      ADDR_DROOP_CFG: begin
        reg_droop = value;
        params_changed();
      end
      ADDR_INTERVAL: reg_interval = value;
      ADDR_ENERGY_CFG: reg_energy_cfg = value;
      ADDR_REFIT_CFG: reg_refit_cfg = value;
      default: ;
    endcase
    if (a >= ADDR_SCALE && a < ADDR_SCALE + 12'd32) begin
      scale[(a - ADDR_SCALE) >> 2] = value[7:0];
      params_changed();
    end
    if (a >= ADDR_THRESH && a < ADDR_THRESH + 12'd256) begin
      thresh[(a - ADDR_THRESH) >> 2] = value[15:0];
      if (int'((a - ADDR_THRESH) >> 2) == active_op_m)
        params_changed();
    end
  endfunction

  int     cfg_resets_applied;
  longint reset_applied_at;

  function automatic void cfg_reset_model();
    cfg_model_write(ADDR_CTRL, 32'h0);
    cfg_model_write(ADDR_OPSEL, 32'h0);
    reg_droop = cfg_reset_value(ADDR_DROOP_CFG);
    reg_interval = cfg_reset_value(ADDR_INTERVAL);
    reg_energy_cfg = cfg_reset_value(ADDR_ENERGY_CFG);
    reg_refit_cfg = cfg_reset_value(ADDR_REFIT_CFG);
    for (int g = 0; g < GROUPS; g++)
      scale[g] = 8'h0;
    for (int r = 0; r < OPS; r++)
      thresh[r] = 16'hFFFF;
    params_changed();
  endfunction

  // The cfg reset's two-flop synchronizer, called 50 ps before every cfg edge. The synchronized reset rises at
  // the second cfg edge after cfg_rst_n falls, and the cfg registers take their reset values at the edge after
  // it (Ponoka-DPM interface, section "Resets of one domain"); until then the core reads the old values. The
  // bench drives the pin between edges, so the model follows the synchronizer exactly. The new values apply
  // from that edge as a write accepted at it would (its BVALID would rise two core cycles later), and the
  // outputs keep their bound of six cfg cycles from the fall.
  function automatic void cfg_reset_sync_model();
    bit take;
    take = cfg_sync2_m;
    cfg_sync2_m = cfg_sync1_m;
    cfg_sync1_m = cfg_rst_n !== 1'b1;
    if (take && !cfg_regs_reset_m) begin
      cfg_reset_model();
      if (meter_until == FAR)
        meter_until = cfg_fall_cycle + 11;
      settle_changes(core_cycle + 3);
      cfg_resets_applied++;
      reset_applied_at = core_cycle + 1;
    end
    cfg_regs_reset_m = take;
  endfunction

  // effect of an accepted write on the model
  function automatic void write_accepted(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [11:0] a;
    int          index;
    a = {addr[11:2], 2'b00};
    if (!apply_effects)
      return;
    if (is_cfg_register(a)) begin
      cfg_model_write(a, apply_strobe(cfg_model_read(a), data, strb) & cfg_mask(a));
      return;
    end
    if (a == ADDR_WSEL) begin
      wsel_bank = data[2:0];
      wsel_row = data[13:8];
    end else if (a == ADDR_WCMD) begin
      if (data == WCMD_WRITE) begin
        sram[wsel_bank][wsel_row] = stage;
        sram_known[wsel_bank][wsel_row] = 1'b1;
        if (int'(wsel_row) == active_op_m && !reload_pending)
          params_changed();
      end else if (data == WCMD_READ)
        stage = sram[wsel_bank][wsel_row];
    end else if (a >= ADDR_WSTAGE && a < ADDR_WSTAGE + 12'd32) begin
      index = int'((a - ADDR_WSTAGE) >> 2);
      stage[32*index +: 32] = data;
    end else if (is_leak_entry(a)) begin
      index = int'((a - ADDR_LEAK) >> 2);
      leak[index] = data;
      leak_known[index] = 1'b1;
      if (index == int'(current_leak_index()))
        leak_changed(8'(index));
    end
  endfunction

  // expected read data, or 'x where the bench cannot predict it
  function automatic logic [31:0] read_expected(logic [11:0] addr);
    logic [11:0] a;
    int          index;
    a = {addr[11:2], 2'b00};
    if (is_cfg_register(a))
      return cfg_model_read(a);
    if (a == ADDR_WSEL)
      return {18'h0, wsel_row, 5'h0, wsel_bank};
    if (a == ADDR_WCMD)
      return 32'h0;
    if (a >= ADDR_WSTAGE && a < ADDR_WSTAGE + 12'd32) begin
      index = int'((a - ADDR_WSTAGE) >> 2);
      return stage[32*index +: 32];
    end
    if (is_leak_entry(a)) begin
      index = int'((a - ADDR_LEAK) >> 2);
      return leak_known[index] ? leak[index] : 'x;
    end
    if (is_status_register(a))
      return 'x;
    return 32'h0;
  endfunction

  // ---------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------

  // cfg cycles from the accepting edge to the edge where BVALID or RVALID
  // rises; a transfer that waited behind one on the other channel is not timed
  function automatic void response_time(logic [11:0] addr, longint accepted, longint answered, bit shared);
    int cycles;
    cycles = int'((answered - 2 - accepted) / 2);
    if (shared)
      return;
    if (is_core_resource(addr)) begin
      if (cycles > max_core_response)
        max_core_response = cycles;
      if (cycles > CORE_RESPONSE_BOUND)
        fail($sformatf("core resource %h answered %0d cfg cycles after acceptance", addr, cycles));
    end else begin
      if (cycles > max_cfg_response)
        max_cfg_response = cycles;
      if (cycles > CFG_RESPONSE_BOUND)
        fail($sformatf("register %h answered %0d cfg cycles after acceptance", addr, cycles));
    end
  endfunction

  // One engine process per channel does the handshakes, so the tests
  // only queue a request and wait for its result. The simulator expands
  // every task at each call, and a full handshake at every call site made
  // the bench too large to compile.
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [1:0]  check;
    logic [31:0] expected;
    logic [31:0] mask;
    logic signed [3:0] w_delay;
  } axi_request_t;

  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_OKAY = 2'd1;
  localparam logic [1:0] CHECK_DATA = 2'd2;

  event         write_queued;
  event         read_queued;
  event         write_finished;
  event         read_finished;
  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  string        write_what [$];
  string        read_what [$];
  int           writes_issued;
  int           writes_done;
  int           reads_issued;
  int           reads_done;
  logic [1:0]   write_result_resp;
  longint       write_result_accepted;
  longint       write_result_answered;
  logic [31:0]  read_result_data;
  logic [1:0]   read_result_resp;
  longint       read_result_accepted;
  longint       read_result_answered;

  // An idle slave out of reset takes a waiting request within two cfg
  // cycles; a transfer on the other channel, a reset or the eight core
  // cycles after core_rst_n rises void the bound.
  function automatic void acceptance_time(logic [11:0] addr, longint presented, longint accepted, bit excused);
    if (!excused && accepted - presented > 4)
      fail($sformatf("request to %h waited %0d cfg cycles with the slave idle", addr,
                     (accepted - presented) / 2));
  endfunction

  initial begin : write_engine
    axi_request_t request;
    longint       accepted;
    longint       answered;
    longint       presented;
    int           step;
    int           aw_start;
    int           w_start;
    bit           aw_done;
    bit           w_done;
    bit           aw_now;
    bit           w_now;
    bit           excused;
    bit           shared;
    bit           cut;
    seed_stream(2);
    writes_issued = 0;
    writes_done = 0;
    forever begin
      while (write_queue.size() == 0)
        @(write_queued);
      request = write_queue[0];
      aw_start = request.w_delay < 0 ? -int'(request.w_delay) : 0;
      w_start = request.w_delay > 0 ? int'(request.w_delay) : 0;
      aw_done = 1'b0;
      w_done = 1'b0;
      excused = 1'b0;
      step = 0;
      cfg_post();
      presented = core_cycle + 2 * (aw_start > w_start ? aw_start : w_start);
      forever begin
        if (!aw_done && step >= aw_start) begin
          s_axi_awaddr = request.addr;
          s_axi_awvalid = 1'b1;
        end
        if (!w_done && step >= w_start) begin
          s_axi_wdata = request.data;
          s_axi_wstrb = request.strb;
          s_axi_wvalid = 1'b1;
        end
        cfg_pre();
        if (core_rst_n !== 1'b1 || core_rst_high < 8 || cfg_rst_n !== 1'b1 || r_outstanding != 0 || read_queue.size() != 0)
          excused = 1'b1;
        aw_now = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
        w_now = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
        if ((aw_done || aw_now) && (w_done || w_now)) begin
          shared = r_outstanding != 0;
          accepted = core_cycle + 1;
          write_accepted(request.addr, request.data, request.strb);
          -> write_accept;
        end
        cfg_post();
        if (aw_now) begin
          aw_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (w_now) begin
          w_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (aw_done && w_done)
          break;
        step++;
      end
      answered = 0;
      cut = 1'b0;
      forever begin
        s_axi_bready = backpressure ? 1'($urandom_range(0, 1)) : 1'b1;
        cfg_pre();
        if (s_axi_bvalid === 1'b1 && answered == 0)
          answered = core_cycle + 1;
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
          break;
        // a transfer accepted before a cfg reset gets no response once the slave is in reset
        if (cfg_rst_low >= 3) begin
          cut = 1'b1;
          break;
        end
        cfg_post();
      end
      write_result_resp = cut ? 2'bxx : s_axi_bresp;
      cfg_post();
      s_axi_bready = 1'b1;
      if (!cut) begin
        settle_changes(answered);
        response_time(request.addr, accepted, answered, shared);
      end
      acceptance_time(request.addr, presented, accepted, excused);
      write_result_accepted = accepted;
      write_result_answered = cut ? -1 : answered;
      if (request.check != CHECK_NONE && write_result_resp !== RESP_OKAY)
        fail($sformatf("write %h %s: BRESP %b", request.addr, write_what[0], write_result_resp));
      void'(write_queue.pop_front());
      void'(write_what.pop_front());
      writes_done++;
      -> write_finished;
    end
  end

  initial begin : read_engine
    axi_request_t request;
    longint       accepted;
    longint       answered;
    longint       presented;
    bit           excused;
    bit           shared;
    bit           cut;
    seed_stream(3);
    reads_issued = 0;
    reads_done = 0;
    forever begin
      while (read_queue.size() == 0)
        @(read_queued);
      request = read_queue[0];
      excused = 1'b0;
      cfg_post();
      presented = core_cycle;
      s_axi_araddr = request.addr;
      s_axi_arvalid = 1'b1;
      forever begin
        cfg_pre();
        if (core_rst_n !== 1'b1 || core_rst_high < 8 || cfg_rst_n !== 1'b1 || w_outstanding != 0 || write_queue.size() != 0)
          excused = 1'b1;
        if (s_axi_arready === 1'b1)
          break;
      end
      shared = w_outstanding != 0;
      accepted = core_cycle + 1;
      -> read_accept;
      cfg_post();
      s_axi_arvalid = 1'b0;
      answered = 0;
      cut = 1'b0;
      forever begin
        s_axi_rready = backpressure ? 1'($urandom_range(0, 1)) : 1'b1;
        cfg_pre();
        if (s_axi_rvalid === 1'b1 && answered == 0)
          answered = core_cycle + 1;
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
          break;
        // a transfer accepted before a cfg reset gets no response once the slave is in reset
        if (cfg_rst_low >= 3) begin
          cut = 1'b1;
          break;
        end
        cfg_post();
      end
      read_result_data = cut ? 'x : s_axi_rdata;
      read_result_resp = cut ? 2'bxx : s_axi_rresp;
      cfg_post();
      s_axi_rready = 1'b1;
      if (!cut)
        response_time(request.addr, accepted, answered, shared);
      acceptance_time(request.addr, presented, accepted, excused);
      read_result_accepted = accepted;
      read_result_answered = cut ? -1 : answered;
      if (request.check != CHECK_NONE && read_result_resp !== RESP_OKAY)
        fail($sformatf("read %h %s: RRESP %b", request.addr, read_what[0], read_result_resp));
      if (request.check == CHECK_DATA && (read_result_data & request.mask) !== (request.expected & request.mask))
        fail($sformatf("read %h %s: %h, expected %h (mask %h)", request.addr, read_what[0], read_result_data,
                       request.expected, request.mask));
      void'(read_queue.pop_front());
      void'(read_what.pop_front());
      reads_done++;
      -> read_finished;
    end
  end

  task automatic axi_write_request(input axi_request_t request, input string what);
    int id;
    id = writes_issued;
    writes_issued++;
    write_queue.push_back(request);
    write_what.push_back(what);
    -> write_queued;
    while (writes_done <= id)
      @(write_finished);
  endtask

  task automatic axi_read_request(input axi_request_t request, input string what);
    int id;
    id = reads_issued;
    reads_issued++;
    read_queue.push_back(request);
    read_what.push_back(what);
    -> read_queued;
    while (reads_done <= id)
      @(read_finished);
  endtask

  task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 output logic [1:0] resp, output longint accepted, output longint answered);
    axi_write_request({addr, data, strb, CHECK_NONE, 32'h0, 32'h0, 4'sd0}, "");
    resp = write_result_resp;
    accepted = write_result_accepted;
    answered = write_result_answered;
  endtask

  task automatic axi_read_timed(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                                output longint accepted, output longint answered);
    axi_read_request({addr, 32'h0, 4'h0, CHECK_NONE, 32'h0, 32'h0, 4'sd0}, "");
    data = read_result_data;
    resp = read_result_resp;
    accepted = read_result_accepted;
    answered = read_result_answered;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    axi_write_request({addr, data, strb, CHECK_OKAY, 32'h0, 32'h0, 4'sd0}, "");
  endtask

  // write with AW and W presented in different cfg cycles: W comes
  // w_delay cycles after AW, or before it when w_delay is negative
  task automatic reg_write_split(input logic [11:0] addr, input logic [31:0] data, input int w_delay);
    axi_write_request({addr, data, 4'hF, CHECK_OKAY, 32'h0, 32'h0, 4'(w_delay)}, "split");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    axi_read_request({addr, 32'h0, 4'h0, CHECK_OKAY, 32'h0, 32'h0, 4'sd0}, "");
    data = read_result_data;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    axi_read_request({addr, 32'h0, 4'h0, CHECK_DATA, expected, mask, 4'sd0}, what);
  endtask

  // read compared with the register mirror
  task automatic reg_check(input logic [11:0] addr);
    reg_expect(addr, read_expected(addr));
  endtask

  // ---------------------------------------------------------------------
  // Higher-level register access
  // ---------------------------------------------------------------------

  task automatic set_ctrl(input bit meter, input bit refit);
    reg_write(ADDR_CTRL, {30'h0, refit, meter});
  endtask

  task automatic set_opsel(input int op, input int tband);
    reg_write(ADDR_OPSEL, {22'h0, 2'(tband), 2'b00, 6'(op)});
  endtask

  task automatic write_row_body(input int bank, input int row, input logic [255:0] data);
    reg_write(ADDR_WSEL, {18'h0, 6'(row), 5'h0, 3'(bank)});
    for (int j = 0; j < 8; j++)
      reg_write(ADDR_WSTAGE + 12'(4 * j), data[32*j +: 32]);
    reg_write(ADDR_WCMD, WCMD_WRITE);
  endtask

  task automatic read_row_body(input int bank, input int row, output logic [255:0] data);
    logic [31:0] word;
    reg_write(ADDR_WSEL, {18'h0, 6'(row), 5'h0, 3'(bank)});
    reg_write(ADDR_WCMD, WCMD_READ);
    for (int j = 0; j < 8; j++) begin
      reg_read(ADDR_WSTAGE + 12'(4 * j), word);
      data[32*j +: 32] = word;
    end
  endtask

  task automatic check_row_body(input int bank, input int row, input string what = "");
    logic [255:0] data;
    read_row_body(bank, row, data);
    if (!sram_known[bank][row])
      fail("bench: row check of an unknown row");
    else if (data !== sram[bank][row])
      fail($sformatf("weight row bank %0d row %0d %s differs from the model: %h, expected %h",
                     bank, row, what, data, sram[bank][row]));
  endtask

  task automatic program_op_body(input int op, input logic [2047:0] weights);
    for (int g = 0; g < GROUPS; g++)
      write_row_body(g, op, weights[256*g +: 256]);
  endtask

  task automatic check_op_rows_body(input int op, input string what = "");
    for (int g = 0; g < GROUPS; g++)
      check_row_body(g, op, what);
  endtask

  task automatic write_leak(input int entry, input logic [31:0] value);
    reg_write(ADDR_LEAK + 12'(4 * entry), value);
  endtask

  task automatic write_scales(input logic [63:0] values);
    for (int g = 0; g < GROUPS; g++)
      reg_write(ADDR_SCALE + 12'(4 * g), {24'h0, values[8*g +: 8]});
  endtask

  task automatic write_thresh(input int op, input logic [15:0] value);
    reg_write(ADDR_THRESH + 12'(4 * op), {16'h0, value});
  endtask

  // STATUS once loads, lookups and updates have finished
  task automatic check_status_quiet_body(input string what = "");
    logic [31:0] expected;
    expected = 32'h0;
    expected[STATUS_ACTIVE_VALID] = 1'b1;
    expected[STATUS_LOAD_BUSY] = 1'b0;
    expected[STATUS_WINDOW_OPEN] = rf_open;
    expected[STATUS_UPDATE_BUSY] = 1'b0;
    expected[STATUS_LEAK_READY] = 1'b1;
    expected[13:8] = 6'(active_op_m);
    reg_expect(ADDR_STATUS, expected, 32'h0000_3F1F, {"STATUS ", what});
  endtask

  task automatic check_energy_registers_body(input string what = "");
    reg_expect(ADDR_ENERGY_LAST, energy_last_m, 32'hFFFF_FFFF, {"ENERGY_LAST ", what});
    if (budget_known)
      reg_expect(ADDR_BUDGET, budget_m, 32'hFFFF_FFFF, {"BUDGET ", what});
    if (leak_cur_known)
      reg_expect(ADDR_LEAK_ACTIVE, leak_cur, 32'hFFFF_FFFF, {"LEAK_ACTIVE ", what});
  endtask

  // ---------------------------------------------------------------------
  // Weight sets and event vectors
  // ---------------------------------------------------------------------

  function automatic logic [2047:0] random_weights(int low, int high);
    logic [2047:0] w;
    for (int i = 0; i < EVENTS; i++)
      w[8*i +: 8] = 8'($urandom_range(low, high));
    return w;
  endfunction

  function automatic logic [2047:0] full_weights();
    return {2048{1'b1}};
  endfunction

  // per group: events 0..7 weigh 1, 2, .. 128 and events 8..31 weigh 255
  function automatic logic [2047:0] dac_weights();
    logic [2047:0] w;
    for (int g = 0; g < GROUPS; g++)
      for (int j = 0; j < GROUP_EVENTS; j++)
        w[8*(32*g + j) +: 8] = j < 8 ? 8'(1 << j) : 8'd255;
    return w;
  endfunction

  // events that give power P on the DAC weights with every scale at 255
  function automatic logic [255:0] dac_events(int power);
    logic [255:0] events;
    int total;
    int part;
    int ones;
    int rest;
    events = '0;
    total = (256 * power + 254) / 255;
    for (int g = 0; g < GROUPS; g++) begin
      part = total > 6375 ? 6375 : total;
      total -= part;
      ones = part / 255;
      if (ones > 24)
        ones = 24;
      rest = part - 255 * ones;
      for (int j = 0; j < 8; j++)
        events[32*g + j] = rest[j];
      for (int j = 0; j < ones; j++)
        events[32*g + 8 + j] = 1'b1;
    end
    return events;
  endfunction

  task automatic set_events(input logic [255:0] events);
    evt_mode = EVT_FIXED;
    evt_fixed = events;
  endtask

  task automatic set_power(input int power);
    logic [255:0] events;
    events = dac_events(power);
    if (power_sample(events, dac_weights(), {64{1'b1}}) != 16'(power))
      fail($sformatf("bench: DAC events miss power %0d", power));
    set_events(events);
  endtask

  // ---------------------------------------------------------------------
  // Telemetry and the refit model
  // ---------------------------------------------------------------------

  function automatic logic [15:0] tlm_value_near_mean(int noise);
    longint mean;
    longint value;
    if (rf_open && core_cycle > rf_open_cycle)
      mean = (cum_power - rf_open_power) / (core_cycle - rf_open_cycle);
    else
      mean = 20000;
    value = mean + longint'($urandom_range(0, 2 * noise)) - longint'(noise);
    return 16'(clamp(value, 0, 65535));
  endfunction

  // one tlm_valid pulse, sampled at the next tlm edge; events are quiet
  // around it so that the window sums do not depend on the exact edge
  // at which the core takes the sample
  task automatic tlm_pulse(input logic [15:0] value, input int extra = 0, input int lead = 1);
    repeat (lead)
      @(tlm_post);
    tlm_data = value;
    tlm_valid = 1'b1;
    @(tlm_post);
    ts_cycle = core_cycle;
    ts_power = cum_power;
    ts_count = cum_count;
    -> tlm_sent;
    for (int i = 0; i < extra; i++) begin
      tlm_data = 16'($urandom());
      @(tlm_post);
    end
    tlm_valid = 1'b0;
    tlm_data = 16'($urandom());
  endtask

  function automatic logic [1023:0] window_counts(int group, int unsigned open_count [EVENTS]);
    logic [1023:0] counts;
    counts = '0;
    for (int j = 0; j < LANES; j++)
      counts[16*j +: 16] = 16'(ts_count[group * LANES + j] - open_count[group * LANES + j]);
    return counts;
  endfunction

  // weight banks that refit group q writes
  function automatic logic [7:0] refit_banks(int group);
    logic [7:0] banks;
    banks = 8'h0;
    for (int j = 0; j < LANES; j += GROUP_EVENTS / 2)
      banks[(group * LANES + j) / GROUP_EVENTS] = 1'b1;
    return banks;
  endfunction

  function automatic int refit_bank(int group);
    return (group * LANES) / GROUP_EVENTS;
  endfunction

  function automatic logic [2047:0] row_set(int op);
    logic [2047:0] w;
    for (int g = 0; g < GROUPS; g++)
      w[256*g +: 256] = sram[g][op];
    return w;
  endfunction

  function automatic void store_row_set(int op, logic [2047:0] w);
    for (int g = 0; g < GROUPS; g++)
      sram[g][op] = w[256*g +: 256];
  endfunction

  // expected weights of op after an update of refit group 'group' with window length n
  function automatic logic [2047:0] updated_rows(int op, int group, int n, longint energy,
                                                 logic [15:0] value, logic [1023:0] counts);
    logic [1023:0] deltas;
    deltas = refit_deltas(LANES, 16'(n), 32'(energy > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : energy), value,
                          counts, reg_refit_cfg[3:0], reg_refit_cfg[11:8]);
    return refit_apply(LANES, group, row_set(op), deltas);
  endfunction

  // sample that the core accepts, with the refit bookkeeping of a normal close
  // control_after[2] asks for a CTRL write of control_after[1:0] a few
  // cycles after the close, while the update is in flight. WIN_LEN then
  // already holds the length of the window that the write discards, so
  // the closed window's length is found from the written-back row.
  // control_after[3] takes the length from the row as well, for a test
  // that disturbs the block itself after the close.
  task automatic tlm_sample_body(input logic [15:0] value, input int extra = 0,
                                 input logic [3:0] control_after = 4'b0000);
    logic [31:0]   status;
    logic [31:0]   n;
    logic [255:0]  row;
    logic [2047:0] candidate;
    bit            closing;
    longint        nominal;
    longint        energy;
    int            group;
    int            bank;
    int            window_row;
    int            length;
    int unsigned   open_count [EVENTS];
    longint        open_cycle;
    longint        open_power;

    if (rf_open && meter_m && refit_m) begin
      group_zero = refit_banks(rf_group);
      group_zero_until = FAR;
    end
    zero_guard = 1'b1;
    core_tick(8);
    tlm_pulse(value, extra);

    // the closed window, and the one that this sample opens
    closing = rf_open && meter_m && refit_m;
    group = rf_group;
    bank = refit_bank(group);
    window_row = rf_row;
    open_count = rf_open_count;
    open_cycle = rf_open_cycle;
    open_power = rf_open_power;
    rf_open = meter_m && refit_m;
    rf_row = active_op_m;
    rf_open_cycle = ts_cycle;
    rf_open_power = ts_power;
    rf_open_count = ts_count;
    rf_drops += extra;
    rf_last_tlm = value;
    if (closing) begin
      rf_group = (group + 1) % REFIT_GROUPS;
      rf_updates++;
    end

    if (control_after[2]) begin
      wait_cycle(ts_cycle + 2);
      reg_write(ADDR_CTRL, {30'h0, control_after[1:0]});
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_UPDATE_BUSY])
        note("update finished before the control write reached the core");
    end
    wait_cycle(ts_cycle + 10);
    zero_guard = 1'b0;
    if (!closing)
      return;

    nominal = ts_cycle - open_cycle;
    energy = ts_power - open_power;
    if (control_after[2] || control_after[3]) begin
      wait_cycle(ts_cycle + UPDATE_GUARD);
      read_row_body(bank, window_row, row);
      length = 0;
      for (int k = int'(nominal) - 3; k <= int'(nominal) + 3; k++) begin
        candidate = updated_rows(window_row, group, k, energy, value, window_counts(group, open_count));
        if (length == 0 && row === candidate[256*bank +: 256])
          length = k;
      end
      if (length == 0) begin
        fail($sformatf("row written back by group %0d matches no window length near %0d", group, nominal));
        length = int'(nominal);
      end
    end else begin
      reg_read(ADDR_WIN_LEN, n);
      length = int'(n[15:0]);
      if (longint'(length) > nominal + 3 || longint'(length) + 3 < nominal)
        fail($sformatf("WIN_LEN %0d for a window of about %0d cycles", length, nominal));
    end
    if (length == 0) begin
      fail("closed window with N = 0");
      return;
    end
    if (verbose)
      note($sformatf("window closed: N %0d (nominal %0d), E %0d, X %0d, error term %0d, group %0d, row %0d",
                     length, nominal, energy, value, refit_error(16'(length), 32'(energy), value, reg_refit_cfg[3:0]),
                     group, window_row));
    store_row_set(window_row, updated_rows(window_row, group, length, energy, value,
                                           window_counts(group, open_count)));
    if (window_row == active_op_m && !reload_pending)
      cur = params_now();
    group_zero_until = control_after[2] || control_after[3] ? core_cycle : ts_cycle + UPDATE_GUARD;
  endtask

  task automatic refit_check_counters_body(input string what = "");
    reg_expect(ADDR_REFIT_UPDATES, 32'(rf_updates), 32'hFFFF, {"REFIT_UPDATES ", what});
    reg_expect(ADDR_REFIT_GROUP, 32'(rf_group), 32'h3F, {"REFIT_GROUP ", what});
    reg_expect(ADDR_WIN_DISCARDS, 32'(rf_discards), 32'hFFFF, {"WIN_DISCARDS ", what});
    reg_expect(ADDR_TLM_DROPS, 32'(rf_drops), 32'hFFFF, {"TLM_DROPS ", what});
    reg_expect(ADDR_LAST_TLM, {16'h0, rf_last_tlm}, 32'hFFFF, {"LAST_TLM ", what});
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    core_tick(cycles);
    core_rst_n = 1'b1;
  endtask

  // cfg reset alone, falling just after a cfg edge. The model takes it where the design does, through
  // cfg_reset_sync_model.
  task automatic cfg_reset(input int cycles);
    cfg_post();
    cfg_reset_from(core_cycle, cycles);
  endtask

  // cfg_rst_n falls 50 ps after core edge 'fall', which may lie between two cfg edges, and rises after
  // 'cycles' cfg edges
  task automatic cfg_reset_from(input longint fall, input int cycles);
    if (core_cycle > fall)
      fail($sformatf("bench: cfg reset asked to fall at cycle %0d, already past", fall));
    wait_cycle(fall);
    cfg_rst_n = 1'b0;
    repeat (cycles)
      cfg_post();
    cfg_rst_n = 1'b1;
  endtask

  // the core's copy of the tlm reset discards an open window
  task automatic tlm_reset(input int cycles);
    @(tlm_post);
    tlm_rst_n = 1'b0;
    rf_mark();
    tlm_tick(cycles);
    tlm_rst_n = 1'b1;
  endtask

  // pwr_valid within 'bound' cycles of edge 'from'
  task automatic valid_by(input longint from, input int bound, input string what);
    while (pwr_valid !== 1'b1 && core_cycle < from + bound)
      core_tick();
    if (pwr_valid !== 1'b1)
      fail($sformatf("pwr_valid not 1 within %0d cycles %s", bound, what));
  endtask

  task automatic wait_valid(input int bound, input string what);
    int waited;
    waited = 0;
    while (pwr_valid !== 1'b1 && waited < bound) begin
      core_tick();
      waited++;
    end
    if (pwr_valid !== 1'b1)
      fail($sformatf("pwr_valid not back within %0d cycles %s", bound, what));
    core_tick();
  endtask

  task automatic start_bench();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tlm_rst_n = 1'b0;
    core_tick(32);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tlm_rst_n = 1'b1;
    core_tick(8);
  endtask

  // ---------------------------------------------------------------------
  // Common configuration
  // ---------------------------------------------------------------------

  task automatic write_leak_entries(input int first_op, input int last_op, input int low, input int high);
    for (int op = first_op; op <= last_op; op++)
      for (int band = 0; band < 4; band++)
        write_leak(4 * op + band, 32'($urandom_range(low, high)));
  endtask

  function automatic logic [63:0] random_scales(int low, int high);
    logic [63:0] s;
    for (int g = 0; g < GROUPS; g++)
      s[8*g +: 8] = 8'($urandom_range(low, high));
    return s;
  endfunction

  task automatic idle_check_body(input string what);
    check_status_quiet_body(what);
    refit_check_counters_body(what);
  endtask

  // ---------------------------------------------------------------------
  // Service process for the composite operations, for the same reason as
  // the AXI engines: each body is expanded once, here, and the tests only
  // queue a command.
  // ---------------------------------------------------------------------

  typedef enum int {
    SERVICE_WRITE_ROW,
    SERVICE_READ_ROW,
    SERVICE_CHECK_ROW,
    SERVICE_PROGRAM_OP,
    SERVICE_CHECK_OP_ROWS,
    SERVICE_STATUS_QUIET,
    SERVICE_ENERGY_REGISTERS,
    SERVICE_REFIT_COUNTERS,
    SERVICE_IDLE_CHECK,
    SERVICE_TLM_SAMPLE
  } service_t;

  typedef struct packed {
    service_t      command;
    int            a;
    int            b;
    logic [2047:0] wide;
  } service_request_t;

  event             service_queued;
  event             service_finished;
  service_request_t service_queue [$];
  string            service_what [$];
  int               services_issued;
  int               services_done;
  logic [255:0]     service_row;

  initial begin : service
    service_request_t request;
    string            what;
    seed_stream(4);
    services_issued = 0;
    services_done = 0;
    forever begin
      while (service_queue.size() == 0)
        @(service_queued);
      request = service_queue[0];
      what = service_what[0];
      case (request.command)
        SERVICE_WRITE_ROW: write_row_body(request.a, request.b, request.wide[255:0]);
        SERVICE_READ_ROW: read_row_body(request.a, request.b, service_row);
        SERVICE_CHECK_ROW: check_row_body(request.a, request.b, what);
        SERVICE_PROGRAM_OP: program_op_body(request.a, request.wide);
        SERVICE_CHECK_OP_ROWS: check_op_rows_body(request.a, what);
        SERVICE_STATUS_QUIET: check_status_quiet_body(what);
        SERVICE_ENERGY_REGISTERS: check_energy_registers_body(what);
        SERVICE_REFIT_COUNTERS: refit_check_counters_body(what);
        SERVICE_IDLE_CHECK: idle_check_body(what);
        default: tlm_sample_body(16'(request.a), request.b, request.wide[3:0]);
      endcase
      void'(service_queue.pop_front());
      void'(service_what.pop_front());
      services_done++;
      -> service_finished;
    end
  end

  task automatic service_call(input service_t command, input int a, input int b, input logic [2047:0] wide,
                              input string what);
    int id;
    id = services_issued;
    services_issued++;
    service_queue.push_back({command, a, b, wide});
    service_what.push_back(what);
    -> service_queued;
    while (services_done <= id)
      @(service_finished);
  endtask

  task automatic write_row(input int bank, input int row, input logic [255:0] data);
    service_call(SERVICE_WRITE_ROW, bank, row, {1792'h0, data}, "");
  endtask

  task automatic read_row(input int bank, input int row, output logic [255:0] data);
    service_call(SERVICE_READ_ROW, bank, row, '0, "");
    data = service_row;
  endtask

  task automatic check_row(input int bank, input int row, input string what = "");
    service_call(SERVICE_CHECK_ROW, bank, row, '0, what);
  endtask

  task automatic program_op(input int op, input logic [2047:0] weights);
    service_call(SERVICE_PROGRAM_OP, op, 0, weights, "");
  endtask

  task automatic check_op_rows(input int op, input string what = "");
    service_call(SERVICE_CHECK_OP_ROWS, op, 0, '0, what);
  endtask

  task automatic check_status_quiet(input string what = "");
    service_call(SERVICE_STATUS_QUIET, 0, 0, '0, what);
  endtask

  task automatic check_energy_registers(input string what = "");
    service_call(SERVICE_ENERGY_REGISTERS, 0, 0, '0, what);
  endtask

  task automatic refit_check_counters(input string what = "");
    service_call(SERVICE_REFIT_COUNTERS, 0, 0, '0, what);
  endtask

  task automatic idle_check(input string what = "");
    service_call(SERVICE_IDLE_CHECK, 0, 0, '0, what);
  endtask

  task automatic tlm_sample(input logic [15:0] value, input int extra = 0, input logic [3:0] control_after = 4'b0000);
    service_call(SERVICE_TLM_SAMPLE, int'(value), extra, {2044'h0, control_after}, "");
  endtask

  `include "dpm_tb_tests.svh"

  // ---------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------

  function automatic void init_state();
    check_hold = 1'b1;
    trace_from = FAR;
    trace_to = 0;
    test_running = 1'b0;
    errors = 0;
    power_checks = 0;
    stretch_checks = 0;
    energy_checks = 0;
    axi_transfers = 0;
    reset_seen = 1'b0;
    reg_ctrl = 32'h0;
    reg_opsel = 32'h0;
    reg_droop = cfg_reset_value(ADDR_DROOP_CFG);
    reg_interval = cfg_reset_value(ADDR_INTERVAL);
    reg_energy_cfg = cfg_reset_value(ADDR_ENERGY_CFG);
    reg_refit_cfg = cfg_reset_value(ADDR_REFIT_CFG);
    for (int g = 0; g < GROUPS; g++)
      scale[g] = 8'h0;
    for (int r = 0; r < OPS; r++)
      thresh[r] = 16'hFFFF;
    for (int g = 0; g < GROUPS; g++)
      for (int r = 0; r < OPS; r++) begin
        sram[g][r] = '0;
        sram_known[g][r] = 1'b0;
      end
    for (int e = 0; e < LEAK_ENTRIES; e++) begin
      leak[e] = 32'h0;
      leak_known[e] = 1'b0;
    end
    stage = '0;
    apply_effects = 1'b1;
    meter_m = 1'b0;
    meter_until = 0;
    refit_m = 1'b0;
    core_rst_low = 0;
    core_rst_high = 0;
    core_reset_closed = 1'b0;
    first_handshake_after_reset = 0;
    earliest_handshake_after_reset = -1;
    cfg_rst_low = 0;
    cfg_pin_prev = 1'b0;
    cfg_fall_cycle = 0;
    cfg_sync1_m = 1'b0;
    cfg_sync2_m = 1'b0;
    cfg_regs_reset_m = 1'b0;
    cfg_resets_applied = 0;
    last_interval_end = -1;
    for (int i = 0; i < 64; i++)
      cap_evt[i] = '0;
    core_reset_model();
    energy_latency = -1;
    held_power = 'x;
    held_energy = '0;
    energy_held = 1'b0;
    unchecked_intervals = 0;
    valid_samples = 0;
    last_restart_cycle = 0;
    for (int i = 0; i < 4; i++)
      stretch_seen[i] = 0;
    for (int i = 0; i < 256; i++) begin
      stretch_history[i] = 2'b00;
      valid_history[i] = 1'b0;
      energy_history[i] = 1'b0;
    end
    evt_mode = EVT_ZERO;
    evt_fixed = '0;
    zero_guard = 1'b0;
    group_zero = 8'h0;
    group_zero_until = 0;
    for (int g = 0; g < GROUPS; g++) begin
      activity[g] = 0;
      activity_left[g] = 0;
    end
    track_refit = 1'b0;
    cum_power = 0;
    for (int i = 0; i < EVENTS; i++) begin
      cum_count[i] = 0;
      rf_open_count[i] = 0;
      ts_count[i] = 0;
    end
    rf_row = 0;
    rf_open_cycle = 0;
    rf_discard_length = 0;
    rf_open_power = 0;
    ts_cycle = 0;
    ts_power = 0;
    backpressure = 1'b0;
    w_outstanding = 0;
    r_outstanding = 0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    w_accept_cycle = 0;
    r_accept_cycle = 0;
    chk_bvalid = 1'b0;
    chk_bready = 1'b1;
    chk_bresp = 2'b00;
    chk_rvalid = 1'b0;
    chk_rready = 1'b1;
    chk_rdata = 32'h0;
    chk_rresp = 2'b00;
    chk_awvalid = 1'b0;
    chk_awready = 1'b0;
    chk_awaddr = 12'h0;
    chk_wvalid = 1'b0;
    chk_wready = 1'b0;
    chk_wdata = 32'h0;
    chk_arvalid = 1'b0;
    chk_arready = 1'b0;
    chk_araddr = 12'h0;
    max_cfg_response = 0;
    max_core_response = 0;
    slverr_allowed = 1'b0;
  endfunction

  initial begin : inputs
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tlm_rst_n = 1'b0;
    evt_vec = '0;
    s_axi_awaddr = 12'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 12'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    tlm_data = 16'h0;
    tlm_valid = 1'b0;
  end

  initial begin : main
    init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = FAR;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = 0;
    void'($urandom(seed));
    test_running = 1'b1;
    case (test_name)
      "workload", "latency", "boot", "droop", "refit_opchange", "tlm_resets", "axi_core_reset",
      "core_reset_load", "domain_resets", "collisions", "energy", "long_windows", "cfg_reset_window":
        @(test_finished);
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  // watchdog
  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test did not finish within %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

  // one process per test keeps each expanded test body apart
  initial begin : run_workload
    wait (test_running);
    seed_stream(11);
    if (test_name == "workload") begin
      test_workload();
      -> test_finished;
    end
  end

  initial begin : run_latency
    wait (test_running);
    seed_stream(12);
    if (test_name == "latency") begin
      test_latency();
      -> test_finished;
    end
  end

  initial begin : run_boot
    wait (test_running);
    seed_stream(13);
    if (test_name == "boot") begin
      test_boot();
      -> test_finished;
    end
  end

  initial begin : run_droop
    wait (test_running);
    seed_stream(14);
    if (test_name == "droop") begin
      test_droop();
      -> test_finished;
    end
  end

  initial begin : run_refit_opchange
    wait (test_running);
    seed_stream(15);
    if (test_name == "refit_opchange") begin
      test_refit_opchange();
      -> test_finished;
    end
  end

  initial begin : run_tlm_resets
    wait (test_running);
    seed_stream(16);
    if (test_name == "tlm_resets") begin
      test_tlm_resets();
      -> test_finished;
    end
  end

  initial begin : run_axi_core_reset
    wait (test_running);
    seed_stream(17);
    if (test_name == "axi_core_reset") begin
      test_axi_core_reset();
      -> test_finished;
    end
  end

  initial begin : run_core_reset_load
    wait (test_running);
    seed_stream(18);
    if (test_name == "core_reset_load") begin
      test_core_reset_load();
      -> test_finished;
    end
  end

  initial begin : run_domain_resets
    wait (test_running);
    seed_stream(19);
    if (test_name == "domain_resets") begin
      test_domain_resets();
      -> test_finished;
    end
  end

  initial begin : run_collisions
    wait (test_running);
    seed_stream(20);
    if (test_name == "collisions") begin
      test_collisions();
      -> test_finished;
    end
  end

  initial begin : run_long_windows
    wait (test_running);
    seed_stream(21);
    if (test_name == "long_windows") begin
      test_long_windows();
      -> test_finished;
    end
  end

  initial begin : run_energy
    wait (test_running);
    seed_stream(22);
    if (test_name == "energy") begin
      test_energy();
      -> test_finished;
    end
  end

  initial begin : run_cfg_reset_window
    wait (test_running);
    seed_stream(23);
    if (test_name == "cfg_reset_window") begin
      test_cfg_reset_window();
      -> test_finished;
    end
  end

  task automatic finish_bench();
    core_tick(4);
    if (w_outstanding != 0 || r_outstanding != 0)
      fail("AXI transfer left without a response");
    $display("SUMMARY [%s] %0d core cycles, %0d power samples, %0d stretch checks, %0d intervals, %0d AXI transfers",
             test_name, core_cycle, power_checks, stretch_checks, energy_checks, axi_transfers);
    $display("SUMMARY [%s] longest response: %0d cfg cycles for registers, %0d for core resources",
             test_name, max_cfg_response, max_core_response);
    if (earliest_handshake_after_reset >= 0)
      $display("SUMMARY [%s] earliest AXI handshake after a core reset: at the edge that saw core_rst_n high %0d times",
               test_name, earliest_handshake_after_reset);
    if (unchecked_intervals != 0)
      $display("SUMMARY [%s] %0d intervals left unchecked: too many leakage switches in them", test_name,
               unchecked_intervals);
    $display("SUMMARY [%s] stretch_req seen: 0 x%0d, 1 x%0d, 2 x%0d, 3 x%0d", test_name,
             stretch_seen[0], stretch_seen[1], stretch_seen[2], stretch_seen[3]);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d errors in test %s", errors, test_name);
    end else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
