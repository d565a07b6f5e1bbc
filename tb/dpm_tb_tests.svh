// Test sequences of ponoka_dpm_tb, included inside the bench module

  // ---------------------------------------------------------------------
  // Tasks common to the tests
  // ---------------------------------------------------------------------

  // hold a fixed power level and record the largest request seen
  task automatic hold_power(input int power, input int cycles, output int max_request);
    max_request = 0;
    set_power(power);
    repeat (cycles) begin
      core_tick();
      if (!$isunknown(stretch_req) && int'(stretch_req) > max_request)
        max_request = int'(stretch_req);
    end
  endtask

  // droop model run on a level step: the largest request after it
  function automatic int predicted_step_request(int level_before, int level_after, int cycles, logic [15:0] threshold,
                                                logic [3:0] step);
    droop_state_t state;
    int result;
    int request;
    result = 0;
    droop_restart(state, 16'(level_before));
    for (int i = 0; i < cycles; i++) begin
      droop_push(state, 16'(level_after));
      request = int'(droop_quantize(droop_difference(state), threshold, step));
      if (request > result)
        result = request;
    end
    return result;
  endfunction

  task automatic common_setup(input logic [63:0] scales, input int interval, input int alpha);
    write_scales(scales);
    reg_write(ADDR_INTERVAL, interval);
    reg_write(ADDR_ENERGY_CFG, alpha);
  endtask

  // loads and lookups are done by the time the write arrives, so pwr_valid
  // must rise within ten cycles of BVALID
  task automatic meter_on_and_wait(input bit refit);
    logic [1:0] resp;
    longint     accepted;
    longint     answered;
    core_tick(16);
    axi_write_timed(ADDR_CTRL, {30'h0, refit, 1'b1}, 4'hF, resp, accepted, answered);
    if (resp !== RESP_OKAY)
      fail("CTRL write failed");
    valid_by(answered - 2, 10, "after BVALID of a meter-on write");
    core_tick();
  endtask

  // with the meter on, pwr_valid within 32 cycles of the end of a core reset
  task automatic core_reset_and_wait(input int cycles);
    longint released;
    core_reset(cycles);
    released = core_cycle;
    valid_by(released, 32, "after core_rst_n rose");
    core_tick();
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload: sample rate and activity for power
  // ---------------------------------------------------------------------

  task automatic test_workload();
    longint start;
    longint samples_at_start;
    int     rate;
    int     windows;

    start_bench();
    common_setup(random_scales(96, 255), 100, 3);
    for (int op = 0; op < 4; op++)
      write_thresh(op, 16'($urandom_range(2500, 6000)));
    reg_write(ADDR_DROOP_CFG, 9);
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd12, 4'h0, 4'd2});
    write_leak_entries(2, 2, 0, 3000);
    program_op(2, random_weights(0, 255));
    set_opsel(2, 1);
    core_tick(20);
    check_status_quiet("after setup");
    check_energy_registers("after setup");

    track_refit = 1'b1;
    evt_mode = EVT_RANDOM;
    meter_on_and_wait(1'b1);
    core_tick(16);

    // steady traffic with a telemetry window every 180 to 300 cycles
    start = core_cycle;
    samples_at_start = valid_samples;
    windows = 0;
    tlm_sample(tlm_value_near_mean(0));
    while (core_cycle < start + 20000) begin
      core_tick($urandom_range(180, 300));
      tlm_sample(tlm_value_near_mean(3000));
      windows++;
    end
    // two long windows, so that the activity counts are scaled down before the multiply
    core_tick(4600);
    tlm_sample(tlm_value_near_mean(3000));
    core_tick(9000);
    tlm_sample(tlm_value_near_mean(3000));
    windows += 2;
    rate = int'((valid_samples - samples_at_start) * 100 / (core_cycle - start));
    $display("FIGURE sample_rate_pct %0d", rate);
    note($sformatf("%0d valid samples in %0d cycles, %0d refit windows", valid_samples - samples_at_start,
                   core_cycle - start, windows));
    if (rate < 100)
      fail($sformatf("sample rate %0d%% in steady traffic", rate));

    core_tick(UPDATE_GUARD);
    evt_mode = EVT_ZERO;
    set_ctrl(1'b0, 1'b0);
    core_tick(20);
    idle_check("after the workload");
    check_energy_registers("after the workload");
    check_op_rows(2, "after the workload");
  endtask

  // ---------------------------------------------------------------------
  // Latency from evt_vec to pwr_sample and stretch_req
  // ---------------------------------------------------------------------

  task automatic test_latency();
    longint step_capture;
    int     stretch_latency;
    int     power_latency;
    int     worst;
    logic [255:0] events;

    start_bench();
    common_setup({64{1'b1}}, 16, 4);
    write_thresh(1, 1000);
    write_leak_entries(1, 1, 0, 100);
    program_op(1, full_weights());
    set_opsel(1, 0);
    set_events('0);
    meter_on_and_wait(1'b0);

    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      set_events('0);
      core_tick(48);
      events = trial == 0 ? {256{1'b1}} : random_events() | {8{32'h0000_FFFF}};
      set_events(events);
      // the driver applies it at the next post-edge, so the edge after that samples it
      step_capture = core_cycle + 2;
      stretch_latency = -1;
      power_latency = -1;
      for (int i = 0; i < 16; i++) begin
        core_tick();
        if (power_latency < 0 && pwr_valid === 1'b1 && pwr_sample !== 16'h0)
          power_latency = int'(core_cycle - step_capture);
        if (stretch_latency < 0 && stretch_req !== 2'b00)
          stretch_latency = int'(core_cycle - step_capture);
      end
      note($sformatf("trial %0d: pwr_sample after %0d cycles, stretch_req after %0d cycles",
                     trial, power_latency, stretch_latency));
      if (stretch_latency < 0)
        fail("no stretch request after a full-scale step");
      else if (stretch_latency > worst)
        worst = stretch_latency;
      if (power_latency != 5)
        fail($sformatf("pwr_sample follows evt_vec by %0d cycles, specified 5", power_latency));
      if (stretch_latency != 7)
        fail($sformatf("stretch_req follows evt_vec by %0d cycles, specified 7", stretch_latency));
    end
    $display("FIGURE stretch_latency_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("stretch latency %0d above the limit of 10", worst));
    set_events('0);
    core_tick(40);
  endtask

  // ---------------------------------------------------------------------
  // Reset values, boot with the meter off, leakage read-back
  // ---------------------------------------------------------------------

  task automatic test_boot();
    logic [11:0]  addresses [$];
    logic [31:0]  value;
    int           rows;

    // Every control output known and 0 from the time the first reset has
    // acted (five core and three cfg edges) to 16 cycles after it ends. The
    // meter is off throughout, so the regional gates open only for the reset.
    fork
      start_bench();
      begin
        core_tick(8);
        while (core_rst_n !== 1'b1 || core_rst_high < 16) begin
          if ($isunknown({stretch_req, pwr_valid, energy_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                          s_axi_bvalid, s_axi_rvalid, scan_out}))
            fail($sformatf("control output unknown %s the first reset: stretch_req %b pwr_valid %b energy_valid %b awready %b wready %b arready %b bvalid %b rvalid %b scan_out %b",
                           core_rst_n === 1'b1 ? "after" : "in", stretch_req, pwr_valid, energy_valid,
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, scan_out));
          if (stretch_req !== 2'b00 || pwr_valid !== 1'b0 || energy_valid !== 1'b0 || s_axi_bvalid !== 1'b0 ||
              s_axi_rvalid !== 1'b0 || scan_out !== 8'h00)
            fail("stretch_req, pwr_valid, energy_valid, BVALID, RVALID or scan_out not 0 around the first reset");
          if (core_rst_n !== 1'b1 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
            fail("AXI ready output not 0 in the first reset");
          if (core_rst_n === 1'b1 && core_rst_high > 4 && energy_data !== 32'h0)
            fail($sformatf("energy_data %h after the first core reset, expected 0", energy_data));
          core_tick();
        end
      end
    join

    // reset values of the register map
    addresses = '{ADDR_CTRL, ADDR_OPSEL, ADDR_DROOP_CFG, ADDR_INTERVAL, ADDR_ENERGY_CFG, ADDR_REFIT_CFG};
    for (int g = 0; g < GROUPS; g++)
      addresses.push_back(ADDR_SCALE + 12'(4 * g));
    for (int r = 0; r < OPS; r++)
      addresses.push_back(ADDR_THRESH + 12'(4 * r));
    foreach (addresses[i])
      reg_expect(addresses[i], cfg_reset_value(addresses[i]), 32'hFFFF_FFFF, "reset value");
    foreach (addresses[i])
      reg_expect(addresses[i], cfg_reset_value(addresses[i]), 32'hFFFF_FFFF, "reset value");
    addresses = '{ADDR_REFIT_GROUP, ADDR_REFIT_UPDATES, ADDR_WIN_DISCARDS, ADDR_TLM_DROPS, ADDR_WIN_LEN,
                  ADDR_LAST_TLM, ADDR_ENERGY_LAST, ADDR_BUDGET, ADDR_WSEL, ADDR_WCMD};
    foreach (addresses[i])
      reg_expect(addresses[i], 32'h0, 32'hFFFF_FFFF, "after reset");
    reg_expect(12'h3FC, 32'h0, 32'hFFFF_FFFF, "unmapped");
    reg_write(12'h3FC, 32'hDEAD_BEEF);
    reg_expect(12'h03C, 32'h0, 32'hFFFF_FFFF, "unmapped");
    check_status_quiet("after reset");

    // the telemetry handshake is defined after the first reset: one sample
    // with the meter off is taken, counts no drop and opens no window
    tlm_sample(16'h2D4B);
    core_tick(10);
    idle_check("after the first telemetry sample");

    // configuration with the meter off, each item read back, with the
    // responses held off at random
    backpressure = 1'b1;
    write_scales(random_scales(1, 255));
    for (int g = 0; g < GROUPS; g++)
      reg_check(ADDR_SCALE + 12'(4 * g));
    for (int r = 0; r < OPS; r++)
      write_thresh(r, 16'($urandom_range(1500, 9000)));
    for (int r = 0; r < OPS; r++)
      reg_check(ADDR_THRESH + 12'(4 * r));
    for (int e = 0; e < LEAK_ENTRIES; e++)
      write_leak(e, $urandom());
    for (int e = 0; e < LEAK_ENTRIES; e++)
      reg_check(ADDR_LEAK + 12'(4 * e));
    rows = OPS;
    if ($value$plusargs("boot_rows=%d", rows))
      ;
    for (int r = 0; r < rows; r++)
      program_op(r, random_weights(0, 255));
    for (int r = 0; r < rows; r++)
      check_op_rows(r, "boot");

    backpressure = 1'b0;

    // address bits 1:0 are ignored, and core resources take the whole word
    reg_expect(ADDR_REFIT_CFG + 12'd3, reg_refit_cfg, 32'hFFFF_FFFF, "through address bits 1:0");
    reg_write(ADDR_LEAK + 12'(4 * 77) + 12'd2, 32'h1234_5678, 4'b0001);
    leak[77] = 32'h1234_5678;
    reg_check(ADDR_LEAK + 12'(4 * 77));
    reg_write(ADDR_WSEL, {18'h0, 6'd3, 5'h0, 3'd4});
    reg_write(ADDR_WCMD, 32'd3);
    reg_check(ADDR_WCMD);
    check_row(4, 3, "after an undefined WCMD value");

    // byte strobes on a configuration register
    reg_write(ADDR_REFIT_CFG, 32'h0000_0305, 4'b0001);
    reg_check(ADDR_REFIT_CFG);
    reg_write(ADDR_REFIT_CFG, 32'h0000_0A00, 4'b0010);
    reg_check(ADDR_REFIT_CFG);

    // The upper half of the map, 0x800 to 0xFFF, is unmapped. Writes there
    // alias real registers in the lower bits, with the address first, the
    // data first or both together, and each real register must keep its value.
    addresses = '{ADDR_OPSEL, ADDR_INTERVAL, ADDR_SCALE + 12'd20, ADDR_THRESH + 12'(4 * 33), ADDR_WSEL,
                  ADDR_WSTAGE + 12'd8, ADDR_LEAK + 12'(4 * 9), ADDR_LEAK + 12'(4 * 255)};
    foreach (addresses[i]) begin
      value = ~read_expected(addresses[i]);
      reg_write_split(ADDR_UNMAPPED_HIGH | addresses[i], value, 2);
      reg_write_split(ADDR_UNMAPPED_HIGH | addresses[i], value ^ 32'h0000_0101, -2);
      reg_write(ADDR_UNMAPPED_HIGH | addresses[i], value ^ 32'h0001_0010);
      reg_expect(ADDR_UNMAPPED_HIGH | addresses[i], 32'h0, 32'hFFFF_FFFF, "unmapped");
      reg_check(addresses[i]);
    end
    check_row(4, 3, "after writes to the unmapped upper half");

    // operating point change with the meter off
    set_opsel(5, 2);
    core_tick(24);
    check_status_quiet("after an op change with the meter off");
    check_energy_registers("after an op change with the meter off");

    // meter on and compare
    reg_write(ADDR_INTERVAL, 50);
    reg_write(ADDR_ENERGY_CFG, 2);
    evt_mode = EVT_RANDOM;
    meter_on_and_wait(1'b0);
    core_tick(1200);

    // leakage entry read back with two values, then the entry in use
    value = $urandom();
    write_leak(200, value);
    reg_check(ADDR_LEAK + 12'(4 * 200));
    write_leak(200, ~value);
    reg_check(ADDR_LEAK + 12'(4 * 200));
    write_leak(22, 32'(32'd5000 + $urandom_range(0, 1000)));
    core_tick(30);
    reg_expect(ADDR_LEAK_ACTIVE, leak[22], 32'hFFFF_FFFF, "after a write to the entry in use");
    core_tick(600);
    set_ctrl(1'b0, 1'b0);
    evt_mode = EVT_ZERO;
    core_tick(20);
    check_energy_registers("after boot traffic");
  endtask

  // ---------------------------------------------------------------------
  // Droop steps and switching the meter off under a request
  // ---------------------------------------------------------------------

  task automatic test_droop();
    int     max_request;
    int     predicted;
    longint accepted;
    longint answered;
    longint step_capture;
    longint cleared;
    logic [1:0] resp;
    int     base;
    int     slope_x2;
    bit     ramp_run;
    int     request_at_accept;

    start_bench();
    common_setup({64{1'b1}}, 64, 4);
    program_op(1, dac_weights());
    program_op(2, full_weights());
    program_op(3, dac_weights());
    write_thresh(1, 7000);
    write_thresh(2, 1000);
    write_thresh(3, 0);
    write_leak_entries(1, 3, 0, 500);
    set_opsel(1, 0);
    set_power(20000);
    meter_on_and_wait(1'b0);
    core_tick(40);

    // a 10% step held raises no request, a 15% step does
    predicted = predicted_step_request(20000, 26500, 40, 16'd7000, 4'd8);
    if (predicted != 0)
      fail("bench: the 10% step should stay below the threshold");
    hold_power(26500, 48, max_request);
    if (max_request != 0)
      fail($sformatf("a 10%% step raised request %0d", max_request));
    hold_power(20000, 48, max_request);
    predicted = predicted_step_request(20000, 29753, 40, 16'd7000, 4'd8);
    if (predicted == 0)
      fail("bench: the 15% step should cross the threshold");
    hold_power(29753, 48, max_request);
    if (max_request == 0)
      fail("a 15% step raised no request");
    note($sformatf("15%% step: request %0d, model %0d", max_request, predicted));

    // full scale, then no events at all, then full scale again
    set_opsel(2, 0);
    set_events({256{1'b1}});
    wait_valid(80, "after the reload of op 2");
    core_tick(48);
    set_events('0);
    step_capture = core_cycle + 2;
    max_request = 0;
    for (int i = 0; i < 48; i++) begin
      core_tick();
      if (core_cycle >= step_capture + 7 && stretch_req !== 2'b00)
        max_request = 1;
    end
    if (max_request != 0)
      fail("request while the load fell from full scale to zero");
    set_events({256{1'b1}});
    max_request = 0;
    for (int i = 0; i < 20; i++) begin
      core_tick();
      if (!$isunknown(stretch_req) && int'(stretch_req) > max_request)
        max_request = int'(stretch_req);
    end
    if (max_request != 3)
      fail($sformatf("step from zero to full scale gave request %0d, expected 3", max_request));
    core_tick(40);

    // meter cleared while stretch_req is 1, 2 and 3
    set_opsel(3, 0);
    reg_write(ADDR_DROOP_CFG, 4);
    set_power(10000);
    wait_valid(80, "after the reload of op 3");
    for (int level = 1; level <= 3; level++) begin
      if (!meter_m) begin
        set_power(10000);
        meter_on_and_wait(1'b0);
      end
      base = 10000;
      slope_x2 = level == 1 ? 0 : (level == 2 ? 3 : 10);
      ramp_run = 1'b1;
      fork
        begin : ramp
          int t;
          t = 0;
          while (ramp_run) begin
            set_power(base + (slope_x2 * t) / 2);
            t++;
            core_tick();
          end
        end
        begin : clear
          int stable;
          int waited;
          stable = 0;
          waited = 0;
          while (stable < 8 && waited < 300) begin
            core_tick();
            waited++;
            stable = stretch_req === 2'(level) ? stable + 1 : 0;
          end
          if (stable < 8)
            fail($sformatf("stretch_req never held at %0d on the ramp", level));
          axi_write_timed(ADDR_CTRL, 32'h0, 4'hF, resp, accepted, answered);
          request_at_accept = int'(stretch_history[(accepted - 1) & 255]);
          core_tick(8);
          cleared = -1;
          for (longint c = accepted - 1; c < core_cycle && cleared < 0; c++)
            if (stretch_history[c & 255] === 2'b00 && valid_history[c & 255] === 1'b0 &&
                energy_history[c & 255] === 1'b0)
              cleared = c;
          ramp_run = 1'b0;
        end
      join
      note($sformatf("meter cleared with stretch_req %0d: outputs 0 from %0d cycles after the accepting edge, %0d after BVALID",
                     request_at_accept, cleared - accepted, cleared - (answered - 2)));
      if (request_at_accept != level)
        fail($sformatf("stretch_req was %0d, not %0d, when the meter was cleared", request_at_accept, level));
      if (cleared < 0 || cleared > answered)
        fail($sformatf("outputs not 0 by two cycles after BVALID of the meter-off write"));
      core_tick(10);
    end
    set_events('0);
    core_tick(20);
    check_energy_registers("after the droop steps");
  endtask

  // ---------------------------------------------------------------------
  // Operating-point change swept around a window close and write-back
  // ---------------------------------------------------------------------

  // STATUS shows op loaded, by a STATUS read accepted no later than 'deadline'
  task automatic wait_loaded(input int op, input longint deadline, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      accepted;
    longint      answered;
    bit          loaded;
    loaded = 1'b0;
    accepted = 0;
    while (!loaded && core_cycle < deadline + 40) begin
      axi_read_timed(ADDR_STATUS, data, resp, accepted, answered);
      loaded = resp === RESP_OKAY && data[13:8] == 6'(op) && data[STATUS_ACTIVE_VALID] === 1'b1 &&
               data[STATUS_LOAD_BUSY] === 1'b0;
    end
    if (!loaded || accepted > deadline)
      fail($sformatf("op %0d %s: not loaded by cycle %0d (STATUS %h at %0d)", op, what, deadline, data, accepted));
    else
      note($sformatf("op %0d %s: loaded at cycle %0d, deadline %0d", op, what, accepted, deadline));
  endtask

  // An update in flight when refit is switched off, or when cfg resets
  // alone, two cycles after the close: the update completes in its own row,
  // and a later operating-point change loads once it has.
  task automatic update_then_op_change(input bit by_cfg_reset, input int x, input int y);
    logic [63:0] saved_scales;
    for (int g = 0; g < GROUPS; g++)
      saved_scales[8*g +: 8] = scale[g];
    set_opsel(x, 0);
    set_ctrl(1'b1, 1'b0);
    set_ctrl(1'b1, 1'b1);
    wait_loaded(x, core_cycle + 40, "before the window");
    tlm_sample(tlm_value_near_mean(0));
    core_tick(150);
    fork
      tlm_sample(tlm_value_near_mean(2000), 0, by_cfg_reset ? 4'b1000 : 4'b0101);
      begin
        @(tlm_sent);
        if (by_cfg_reset) begin
          wait_cycle(ts_cycle + 2);
          cfg_reset(6);
        end else
          @(write_accept);
        set_opsel(y, 0);
        wait_loaded(y, ts_cycle + UPDATE_GUARD, by_cfg_reset ? "after a cfg reset during an update" :
                                                               "after refit off during an update");
      end
    join
    refit_check_counters(by_cfg_reset ? "cfg reset during an update" : "refit off during an update");
    check_op_rows(x, "updated with an op change waiting");
    check_op_rows(y, "loaded after the update");
    if (by_cfg_reset) begin
      write_scales(saved_scales);
      for (int op = 0; op < 4; op++)
        write_thresh(op, 16'd6000);
      reg_write(ADDR_INTERVAL, 200);
      reg_write(ADDR_REFIT_CFG, {20'h0, 4'd10, 4'h0, 4'd1});
    end
    meter_on_and_wait(1'b1);
  endtask

  task automatic test_refit_opchange();
    logic [31:0]  data;
    logic [1:0]   resp;
    longint       accepted;
    longint       answered;
    longint       predicted_ts;
    longint       open_cycle;
    longint       open_power;
    int unsigned  open_count [EVENTS];
    logic [2047:0] weights_before;
    logic [2047:0] candidate;
    logic [255:0] row;
    logic [15:0]  value;
    int           x;
    int           y;
    int           q;
    int           bank;
    int           target_edge;
    int           updates_before;
    int           matched;
    int           last_discard_offset;
    int           first_update_offset;
    int           offset_actual;
    int           cases;

    start_bench();
    common_setup(random_scales(64, 200), 200, 4);
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd10, 4'h0, 4'd1});
    for (int op = 0; op < 4; op++) begin
      program_op(op, random_weights(40, 215));
      write_thresh(op, 16'd6000);
    end
    program_op(9, random_weights(0, 255));
    write_leak_entries(0, 3, 0, 1000);
    set_opsel(0, 0);
    track_refit = 1'b1;
    evt_mode = EVT_RANDOM;
    meter_on_and_wait(1'b1);

    x = 0;
    last_discard_offset = -1000;
    first_update_offset = 1000;
    cases = 0;
    for (int offset = -8; offset <= 76; offset += 2) begin
      // start without an open window
      set_ctrl(1'b1, 1'b0);
      set_ctrl(1'b1, 1'b1);
      y = (x + 1) % 4;
      tlm_sample(16'($urandom()));
      core_tick($urandom_range(90, 130));

      // close at a predicted tlm edge with the op change 'offset' cycles from it
      q = rf_group;
      bank = refit_bank(q);
      value = tlm_value_near_mean(2000);
      open_cycle = rf_open_cycle;
      open_power = rf_open_power;
      open_count = rf_open_count;
      weights_before = row_set(x);
      updates_before = rf_updates;
      group_zero = refit_banks(q);
      group_zero_until = FAR;
      zero_guard = 1'b1;
      target_edge = int'(tlm_cycle) + 4;
      predicted_ts = longint'((TLM_PHASE + real'(target_edge) * TLM_PERIOD + 0.1) / core_period + 0.5);
      fork
        begin
          while (tlm_cycle < target_edge)
            @(tlm_post);
          tlm_pulse(value, 0, 0);
        end
        begin
          wait_cycle(predicted_ts + offset - 3);
          axi_write_timed(ADDR_OPSEL, {26'h0, 6'(y)}, 4'hF, resp, accepted, answered);
        end
      join
      wait_cycle(ts_cycle + 10);
      zero_guard = 1'b0;
      rf_last_tlm = value;
      offset_actual = int'(accepted - ts_cycle);
      core_tick(100);

      // which outcome did the core take
      reg_read(ADDR_REFIT_UPDATES, data);
      if (data[15:0] == 16'(updates_before + 1)) begin
        matched = 0;
        read_row(bank, x, row);
        for (int n = int'(ts_cycle - open_cycle) - 3; n <= int'(ts_cycle - open_cycle) + 3; n++) begin
          candidate = refit_apply(LANES, q, weights_before,
                                  refit_deltas(LANES, 16'(n), 32'(ts_power - open_power), value,
                                               window_counts(q, open_count), reg_refit_cfg[3:0],
                                               reg_refit_cfg[11:8]));
          if (matched == 0 && row === candidate[256*bank +: 256]) begin
            matched = n;
            sram[bank][x] = row;
          end
        end
        if (matched == 0)
          fail($sformatf("op change at %0d: refit row bank %0d row %0d matches no window length: %h",
                         offset_actual, bank, x, row));
        rf_group = (rf_group + 1) % REFIT_GROUPS;
        rf_updates++;
        if (offset_actual < first_update_offset)
          first_update_offset = offset_actual;
      end else if (data[15:0] == 16'(updates_before)) begin
        check_row(bank, x, "after a discarded window");
        if (offset_actual > last_discard_offset)
          last_discard_offset = offset_actual;
      end else
        fail($sformatf("REFIT_UPDATES %0d after one window", data[15:0]));
      group_zero_until = 0;

      // the window opened by the closing sample is discarded by the reload
      reg_read(ADDR_STATUS, data);
      rf_open = data[STATUS_WINDOW_OPEN];
      if (rf_open) begin
        rf_row = y;
        rf_open_cycle = ts_cycle;
        rf_open_power = ts_power;
        rf_open_count = ts_count;
      end
      if (data[13:8] != 6'(y) || data[STATUS_ACTIVE_VALID] != 1'b1)
        fail($sformatf("STATUS %h after the op change to %0d", data, y));
      check_row(bank, y, "of the new operating point");
      refit_check_counters($sformatf("op change at %0d", offset_actual));
      cases++;
      x = y;
    end

    note($sformatf("%0d cases: last discard at offset %0d, first update at offset %0d",
                   cases, last_discard_offset, first_update_offset));
    if (last_discard_offset >= first_update_offset)
      fail("outcome not monotonic in the op change offset");
    if (first_update_offset < -1)
      fail("update although the op change came before the closing sample");
    if (last_discard_offset > 10)
      fail("window discarded although the op change came after the close");

    update_then_op_change(1'b0, 2, 3);
    // REFIT_CFG at its reset value, so that the update is the same with the old or the new fields
    reg_write(ADDR_REFIT_CFG, 32'h0000_0800);
    update_then_op_change(1'b1, 1, 2);

    set_ctrl(1'b0, 1'b0);
    evt_mode = EVT_ZERO;
    core_tick(20);
    for (int op = 0; op < 4; op++)
      check_op_rows(op, "after the sweep");
    check_op_rows(9, "never selected");
    check_energy_registers("after the sweep");
  endtask

  // ---------------------------------------------------------------------
  // Telemetry reset and core reset alone, and a tlm_valid burst
  // ---------------------------------------------------------------------

  task automatic tlm_burst(input int count, input int spacing, output int first_value);
    first_value = $urandom_range(1, 30000);
    @(tlm_post);
    for (int i = 0; i < count; i++) begin
      tlm_data = 16'(first_value + i);
      tlm_valid = 1'b1;
      @(tlm_post);
      if (spacing > 1) begin
        tlm_valid = 1'b0;
        repeat (spacing - 1)
          @(tlm_post);
      end
    end
    tlm_valid = 1'b0;
  endtask

  task automatic test_tlm_resets();
    logic [31:0]   data;
    logic [255:0]  row;
    logic [255:0]  old_row;
    logic [2047:0] candidate;
    logic [15:0]   value;
    longint        open_cycle;
    longint        open_power;
    int unsigned   open_count [EVENTS];
    int            group;
    int            bank;
    bit            matched;
    logic [15:0]   previous_value;
    int          first_value;
    int          drops_before;
    int          last_index;
    int          drops;
    bit          consistent;

    start_bench();
    backpressure = 1'b1;
    common_setup(random_scales(64, 200), 500, 4);
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd11, 4'h0, 4'd2});
    program_op(0, random_weights(30, 225));
    write_thresh(0, 6000);
    write_leak_entries(0, 0, 0, 1000);
    set_opsel(0, 0);
    track_refit = 1'b1;
    evt_mode = EVT_RANDOM;
    meter_on_and_wait(1'b1);

    // tlm reset alone after an odd number of samples
    tlm_sample(16'd1111);
    core_tick(60);
    tlm_reset(6);
    tlm_tick(8);
    core_tick(10);
    idle_check("after a tlm reset, odd count");
    check_op_rows(0, "after a tlm reset, odd count");
    tlm_sample(tlm_value_near_mean(0));
    core_tick(20);
    refit_check_counters("first sample after the tlm reset");
    core_tick(150);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("window after the tlm reset");

    // a dropped sample, then a tlm reset after an even number of samples
    core_tick(150);
    tlm_sample(tlm_value_near_mean(2500), 1);
    core_tick(150);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(60);
    tlm_reset(6);
    tlm_tick(8);
    core_tick(10);
    idle_check("after a tlm reset, even count");
    check_op_rows(0, "after a tlm reset, even count");
    tlm_sample(tlm_value_near_mean(0));
    core_tick(150);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("window after the second tlm reset");

    // core reset alone after an even number of samples
    core_reset_and_wait(8);
    core_tick(60);
    idle_check("after a core reset, even count");
    check_op_rows(0, "after a core reset, even count");
    tlm_sample(tlm_value_near_mean(0));
    core_tick(40);
    refit_check_counters("first sample after the core reset");

    // core reset alone after an odd number of samples
    core_reset_and_wait(8);
    core_tick(60);
    idle_check("after a core reset, odd count");
    check_op_rows(0, "after a core reset, odd count");
    tlm_sample(tlm_value_near_mean(0));
    core_tick(150);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("window after the core reset");
    check_op_rows(0, "after an update following the core reset");

    // a sample during a core reset is acknowledged and discarded
    fork
      core_reset(30);
      begin
        core_tick(8);
        tlm_pulse(16'h0BAD);
      end
    join
    valid_by(core_cycle, 32, "after core_rst_n rose");
    core_tick(40);
    idle_check("after a sample during a core reset");
    tlm_sample(tlm_value_near_mean(0));
    core_tick(20);
    refit_check_counters("after a sample following the core reset");

    // a core reset during an update: the row holds the old or the new weights
    core_tick(150);
    group = rf_group;
    bank = refit_bank(group);
    value = tlm_value_near_mean(2500);
    open_cycle = rf_open_cycle;
    open_power = rf_open_power;
    open_count = rf_open_count;
    old_row = sram[bank][0];
    group_zero = refit_banks(group);
    group_zero_until = FAR;
    zero_guard = 1'b1;
    core_tick(8);
    tlm_pulse(value);
    wait_cycle(ts_cycle + 4);
    core_reset(8);
    zero_guard = 1'b0;
    valid_by(core_cycle, 32, "after core_rst_n rose");
    read_row(bank, 0, row);
    matched = row === old_row;
    for (int n = int'(ts_cycle - open_cycle) - 3; n <= int'(ts_cycle - open_cycle) + 3; n++) begin
      candidate = updated_rows(0, group, n, ts_power - open_power, value, window_counts(group, open_count));
      if (row === candidate[256*bank +: 256])
        matched = 1'b1;
    end
    note(row === old_row ? "core reset before the write-back" : "core reset after the write-back");
    if (!matched)
      fail("row after a core reset during an update is neither the old nor the updated row");
    sram[bank][0] = row;
    cur = params_now();
    group_zero_until = 0;
    idle_check("after a core reset during an update");

    // Telemetry reset around a sample that sets the request toggle: the
    // third sample after a tlm reset closes a window, and tlm_rst_n falls from
    // two tlm cycles before its sampling edge to one cycle after it. The
    // sample may be taken or lost. Either way the toggle's return to 0 must
    // not look like a sample, and no weight may change but by the update of
    // the closed window.
    for (int lead = -2; lead <= 1; lead++) begin
      tlm_reset(6);
      tlm_tick(8);
      core_tick(10);
      tlm_sample(tlm_value_near_mean(0));
      core_tick(150);
      tlm_sample(tlm_value_near_mean(2500));
      core_tick(150);
      group = rf_group;
      bank = refit_bank(group);
      value = tlm_value_near_mean(2500);
      previous_value = rf_last_tlm;
      if (value == previous_value)
        value = value ^ 16'h0001;
      open_cycle = rf_open_cycle;
      open_power = rf_open_power;
      open_count = rf_open_count;
      old_row = sram[bank][0];
      group_zero = refit_banks(group);
      group_zero_until = FAR;
      zero_guard = 1'b1;
      core_tick(8);
      fork
        tlm_pulse(value, 0, 2);
        begin
          repeat (3 + lead)
            @(tlm_post);
          tlm_rst_n = 1'b0;
          tlm_tick(6);
          tlm_rst_n = 1'b1;
        end
      join
      zero_guard = 1'b0;
      tlm_tick(8);
      core_tick(UPDATE_GUARD);
      reg_read(ADDR_LAST_TLM, data);
      read_row(bank, 0, row);
      if (data[15:0] === value) begin
        matched = 1'b0;
        for (int n = int'(ts_cycle - open_cycle) - 3; n <= int'(ts_cycle - open_cycle) + 3; n++) begin
          candidate = updated_rows(0, group, n, ts_power - open_power, value, window_counts(group, open_count));
          if (row === candidate[256*bank +: 256])
            matched = 1'b1;
        end
        if (!matched)
          fail($sformatf("tlm reset %0d tlm cycles from a sample: the row matches no update of the window it closed",
                         lead));
        rf_updates++;
        rf_group = (group + 1) % REFIT_GROUPS;
        rf_last_tlm = value;
      end else if (data[15:0] === previous_value) begin
        if (row !== old_row)
          fail($sformatf("tlm reset %0d tlm cycles from a sample: weight row changed although the sample was lost",
                         lead));
      end else
        fail($sformatf("LAST_TLM %h after a tlm reset %0d tlm cycles from a sample, expected %h or %h", data[15:0],
                       lead, value, previous_value));
      if (data[15:0] === value)
        note($sformatf("tlm reset %0d tlm cycles from a sample: sample taken, its window updated", lead));
      else
        note($sformatf("tlm reset %0d tlm cycles from a sample: sample lost, the open window discarded", lead));
      rf_discards++;
      rf_open = 1'b0;
      sram[bank][0] = row;
      cur = params_now();
      group_zero_until = 0;
      idle_check($sformatf("after a tlm reset %0d tlm cycles from a sample", lead));
      check_op_rows(0, $sformatf("after a tlm reset %0d tlm cycles from a sample", lead));

      // no phantom sample: the next real one only opens a window
      tlm_sample(tlm_value_near_mean(0));
      core_tick(20);
      refit_check_counters($sformatf("first sample after a tlm reset %0d tlm cycles from a sample", lead));
      core_tick(150);
      tlm_sample(tlm_value_near_mean(2500));
      core_tick(UPDATE_GUARD);
      refit_check_counters($sformatf("window after a tlm reset %0d tlm cycles from a sample", lead));
    end
    check_op_rows(0, "after the tlm resets around a sample");

    // back-to-back tlm_valid with refit off
    set_ctrl(1'b1, 1'b0);
    drops_before = rf_drops;
    tlm_burst(8, 1, first_value);
    tlm_tick(12);
    reg_read(ADDR_LAST_TLM, data);
    last_index = int'(data[15:0]) - first_value;
    reg_read(ADDR_TLM_DROPS, data);
    drops = int'(data[15:0]) - drops_before;
    consistent = 1'b0;
    for (int r = 2; r <= 4; r++)
      if (last_index == ((8 - 1) / r) * r && drops == 8 - ((8 - 1) / r + 1))
        consistent = 1'b1;
    note($sformatf("burst of 8: last accepted sample %0d, %0d dropped", last_index, drops));
    if (!consistent)
      fail($sformatf("burst of 8: last accepted %0d and %0d drops fit no acknowledge spacing of 2 to 4",
                     last_index, drops));
    rf_drops = drops_before + drops;
    rf_last_tlm = 16'(first_value + last_index);

    // four samples spaced four tlm cycles apart are all taken
    tlm_burst(4, 4, first_value);
    tlm_tick(12);
    rf_last_tlm = 16'(first_value + 3);
    refit_check_counters("after samples four tlm cycles apart");
    set_ctrl(1'b0, 1'b0);
    evt_mode = EVT_ZERO;
    core_tick(20);
    check_energy_registers("after the telemetry resets");
  endtask

  // ---------------------------------------------------------------------
  // Core reset shortly after an accepted access to a core resource
  // ---------------------------------------------------------------------

  // Both channels keep a request waiting, back to back, from before a core
  // reset to after it: THRESH[60] and WSEL writes, THRESH[61] and LEAK reads.
  // The handshake assertion covers the reset itself. A transfer accepted
  // after the release must answer OKAY with the right data, and the first
  // one on each channel must come by the sixth cfg edge after the release.
  task automatic stream_across_core_reset(input int hold);
    bit     running;
    longint fall_cycle;
    longint release_cycle;
    longint first_write;
    longint first_read;
    int     writes_after;
    int     reads_after;

    running = 1'b1;
    fall_cycle = FAR;
    release_cycle = FAR;
    first_write = FAR;
    first_read = FAR;
    writes_after = 0;
    reads_after = 0;
    fork
      begin : write_stream
        logic [11:0] addr;
        logic [31:0] value;
        logic [1:0]  resp;
        longint      accepted;
        longint      answered;
        int          n;
        n = 0;
        while (running) begin
          if (n % 2 == 0) begin
            addr = ADDR_THRESH + 12'(4 * 60);
            value = 32'($urandom_range(0, 65535));
          end else begin
            addr = ADDR_WSEL;
            value = {18'h0, 6'($urandom_range(0, 63)), 5'h0, 3'($urandom_range(0, 7))};
          end
          axi_write_timed(addr, value, 4'hF, resp, accepted, answered);
          // a core access takes at most ten cfg cycles, so only one accepted that close to the reset may be cut
          if (resp !== RESP_OKAY &&
              !(resp === RESP_SLVERR && addr == ADDR_WSEL && accepted + 24 >= fall_cycle && accepted <= release_cycle))
            fail($sformatf("write %h accepted at %0d across a core reset (release %0d): BRESP %b", addr, accepted,
                           release_cycle, resp));
          if (accepted > release_cycle) begin
            writes_after++;
            if (first_write == FAR)
              first_write = accepted;
          end
          n++;
        end
      end
      begin : read_stream
        logic [11:0] addr;
        logic [31:0] data;
        logic [31:0] expected;
        logic [1:0]  resp;
        longint      accepted;
        longint      answered;
        int          n;
        n = 0;
        while (running) begin
          addr = n % 2 == 0 ? ADDR_THRESH + 12'(4 * 61) : ADDR_LEAK + 12'(4 * (40 + (n / 2) % 8));
          expected = read_expected(addr);
          axi_read_timed(addr, data, resp, accepted, answered);
          if (resp === RESP_SLVERR && is_core_resource(addr) && accepted + 24 >= fall_cycle &&
              accepted <= release_cycle) begin
            if (data !== 32'h0)
              fail($sformatf("SLVERR read of %h with data %h", addr, data));
          end else if (resp !== RESP_OKAY || data !== expected)
            fail($sformatf("read %h accepted at %0d across a core reset (release %0d): %b %h, expected OKAY %h",
                           addr, accepted, release_cycle, resp, data, expected));
          if (accepted > release_cycle) begin
            reads_after++;
            if (first_read == FAR)
              first_read = accepted;
          end
          n++;
        end
      end
      begin : reset
        core_tick(41 + hold % 3);
        core_rst_n = 1'b0;
        fall_cycle = core_cycle;
        core_tick(hold);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
        core_tick(60);
        running = 1'b0;
      end
    join
    note($sformatf("stream across a %0d-cycle core reset: first write %0d and first read %0d cycles after release, %0d and %0d transfers after it",
                   hold, first_write - release_cycle, first_read - release_cycle, writes_after, reads_after));
    if (first_write - release_cycle > 12 || first_read - release_cycle > 12)
      fail("a request waiting across a core reset was not taken by the sixth cfg edge after the release");
    if (writes_after < 4 || reads_after < 4)
      fail("too few transfers after the core reset");
    reg_check(ADDR_WSEL);
    reg_check(ADDR_THRESH + 12'(4 * 60));
  endtask

  task automatic test_axi_core_reset();
    logic [31:0]  data;
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    logic [255:0] old_row;
    logic [255:0] new_row;
    logic [255:0] row;
    logic [1:0]   resp;
    logic [11:0]  addr;
    longint       accepted;
    longint       answered;
    longint       release_cycle;
    longint       first_accepted;
    longint       first_answered;
    logic [1:0]   first_resp;
    logic [31:0]  first_data;
    bit           is_write;
    int           slverr_count [9];
    int           okay_count [9];
    int           entry;
    int           bank;
    int           op;

    start_bench();
    common_setup(random_scales(64, 255), 64, 4);
    for (op = 0; op < 2; op++) begin
      program_op(op, random_weights(0, 255));
      write_thresh(op, 5000);
    end
    write_leak_entries(0, 1, 0, 4000);
    for (int e = 8; e < 64; e++)
      write_leak(e, $urandom());
    set_opsel(0, 0);
    evt_mode = EVT_RANDOM;
    meter_on_and_wait(1'b0);
    slverr_allowed = 1'b1;
    for (int k = 0; k <= 8; k++) begin
      slverr_count[k] = 0;
      okay_count[k] = 0;
    end

    for (int kind = 0; kind < 8; kind++) begin
      for (int k = 0; k <= 8; k++) begin
        bank = $urandom_range(0, 7);
        op = 1;
        entry = $urandom_range(8, 63);
        new_value = $urandom();
        new_row = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        is_write = kind >= 3;

        // set up the core registers the access depends on
        case (kind)
          1: begin
            reg_write(ADDR_WSTAGE + 12'd12, new_value);
            addr = ADDR_WSTAGE + 12'd12;
          end
          0, 3: addr = ADDR_WSEL;
          2, 5: addr = ADDR_LEAK + 12'(4 * entry);
          4: addr = ADDR_WSTAGE + 12'd20;
          default: begin
            reg_write(ADDR_WSEL, {18'h0, 6'(op), 5'h0, 3'(bank)});
            for (int j = 0; j < 8; j++)
              reg_write(ADDR_WSTAGE + 12'(4 * j), new_row[32*j +: 32]);
            addr = ADDR_WCMD;
            new_value = kind == 6 ? WCMD_WRITE : WCMD_READ;
          end
        endcase
        if (kind == 3)
          new_value = {18'h0, 6'($urandom_range(0, 63)), 5'h0, 3'($urandom_range(0, 7))};
        old_value = kind == 2 || kind == 5 ? leak[entry] : 32'h0;
        old_row = sram[bank][op];

        // the access, and the reset k cycles after its handshake
        apply_effects = 1'b0;
        fork
          begin
            if (is_write)
              axi_write_timed(addr, new_value, 4'hF, resp, accepted, answered);
            else
              axi_read_timed(addr, data, resp, accepted, answered);
          end
          begin
            if (is_write)
              @(write_accept);
            else
              @(read_accept);
            wait_cycle(core_cycle + 1 + k);
            core_rst_n = 1'b0;
            core_tick(8);
            core_rst_n = 1'b1;
            release_cycle = core_cycle;
            // an access in the first cfg cycle after the reset ends
            axi_read_timed(ADDR_LEAK + 12'd4, first_data, first_resp, first_accepted, first_answered);
          end
        join
        apply_effects = 1'b1;

        if (resp === RESP_SLVERR) begin
          slverr_count[k]++;
          if (!is_write && data !== 32'h0)
            fail("SLVERR read with data other than 0");
        end else if (resp === RESP_OKAY) begin
          okay_count[k]++;
          if (!is_write) begin
            case (kind)
              0: if (data !== 32'h0 && data !== {18'h0, wsel_row, 5'h0, wsel_bank})
                   fail($sformatf("WSEL read %h before the reset", data));
              1: if (data !== new_value)
                   fail($sformatf("WSTAGE read %h, expected %h", data, new_value));
              default: if (data !== old_value)
                   fail($sformatf("LEAK[%0d] read %h, expected %h", entry, data, old_value));
            endcase
          end
        end else
          fail($sformatf("response %b to a core access cut by a core reset", resp));
        if (first_resp !== RESP_OKAY || first_data !== leak[1])
          fail($sformatf("first access after the core reset: %b %h, expected OKAY %h",
                         first_resp, first_data, leak[1]));
        if (first_accepted < release_cycle + 3 || first_accepted > release_cycle + 12)
          fail($sformatf("first access after the core reset accepted %0d cycles after release",
                         first_accepted - release_cycle));

        // what the access left behind
        valid_by(release_cycle, 32, "after core_rst_n rose");
        case (kind)
          3: reg_expect(ADDR_WSEL, 32'h0, 32'hFFFF_FFFF, "after a core reset");
          5: begin
            reg_read(addr, data);
            if (data !== new_value && !(resp === RESP_SLVERR && data === old_value))
              fail($sformatf("LEAK[%0d] %h after a %s write of %h (old %h)", entry, data,
                             resp === RESP_OKAY ? "completed" : "cut", new_value, old_value));
            leak[entry] = data;
          end
          6: begin
            read_row(bank, op, row);
            if (row !== new_row && !(resp === RESP_SLVERR && row === old_row))
              fail($sformatf("row bank %0d op %0d after a %s row write differs", bank, op,
                             resp === RESP_OKAY ? "completed" : "cut"));
            if (row === new_row) begin
              sram[bank][op] = new_row;
              if (op == active_op_m)
                cur = params_now();
            end
          end
          default: ;
        endcase
        if (kind == 6 && op == active_op_m)
          core_tick(4);
      end
    end

    for (int k = 0; k <= 8; k++)
      note($sformatf("reset %0d cycles after the handshake: %0d SLVERR, %0d OKAY", k, slverr_count[k],
                     okay_count[k]));

    // requests back to back across core resets of both cfg phases
    for (int hold = 8; hold <= 13; hold++)
      stream_across_core_reset(hold);
    slverr_allowed = 1'b0;
    set_ctrl(1'b0, 1'b0);
    evt_mode = EVT_ZERO;
    core_tick(20);
    for (op = 0; op < 2; op++)
      check_op_rows(op, "after the reset sweep");
  endtask

  // ---------------------------------------------------------------------
  // Core reset at steady load, meter off across a load change, reloads
  // followed by a load step
  // ---------------------------------------------------------------------

  task automatic test_core_reset_load();
    int     max_request;
    longint accepted;
    longint answered;
    longint step_capture;
    logic [1:0] resp;
    int     from;
    int     to;
    int     load_before;
    int     load_after;
    int     seen;

    start_bench();
    common_setup({64{1'b1}}, 128, 4);
    program_op(1, dac_weights());
    program_op(4, dac_weights());
    write_thresh(1, 3000);
    write_thresh(4, 3000);
    reg_write(ADDR_DROOP_CFG, 10);
    write_leak_entries(1, 1, 0, 2000);
    write_leak_entries(4, 4, 0, 2000);
    set_opsel(1, 0);
    set_power(20000);
    meter_on_and_wait(1'b0);
    core_tick(60);

    // core reset at steady load: no request after the restart
    core_reset_and_wait(8);
    max_request = 0;
    for (int i = 0; i < 60; i++) begin
      core_tick();
      if (stretch_req !== 2'b00)
        max_request = 1;
    end
    if (max_request != 0)
      fail("request after a core reset at steady load");
    check_energy_registers("after a core reset at steady load");

    // meter off and on across a load change
    set_ctrl(1'b0, 1'b0);
    set_power(40000);
    core_tick(30);
    meter_on_and_wait(1'b0);
    max_request = 0;
    for (int i = 0; i < 60; i++) begin
      core_tick();
      if (stretch_req !== 2'b00)
        max_request = 1;
    end
    if (max_request != 0)
      fail("request after the meter was switched on at a new load");

    // op changes down and up, with a 30% load step k cycles after the change
    from = 1;
    for (int k = 0; k <= 30; k += 2) begin
      to = from == 1 ? 4 : 1;
      load_before = (k / 2) % 2 == 0 ? 40000 : 15000;
      load_after = 20000;
      set_power(load_before);
      core_tick(50);
      fork
        axi_write_timed(ADDR_OPSEL, {26'h0, 6'(to)}, 4'hF, resp, accepted, answered);
        begin
          @(write_accept);
          set_power(load_after);
        end
      join
      wait_cycle(accepted + k);
      set_power(26000);
      step_capture = core_cycle + 2;
      max_request = 0;
      for (int i = 0; i < 60; i++) begin
        core_tick();
        if (!$isunknown(stretch_req) && int'(stretch_req) > max_request)
          max_request = int'(stretch_req);
      end
      seen = step_capture > last_restart_cycle - 5;
      note($sformatf("op %0d to %0d from load %0d: step %0d cycles after the change, %0d after the restart sample, request %0d",
                     from, to, load_before, k, step_capture - (last_restart_cycle - 5), max_request));
      if (seen && max_request == 0)
        fail($sformatf("30%% load step %0d cycles after the reload raised no request", k));
      from = to;
    end
    set_events('0);
    core_tick(20);
    set_ctrl(1'b0, 1'b0);
    core_tick(20);
    check_energy_registers("after the reload steps");
  endtask

  // ---------------------------------------------------------------------
  // Each reset alone in mid-traffic, with an access right after it
  // ---------------------------------------------------------------------

  task automatic test_domain_resets();
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    longint      read_accepted;
    longint      read_answered;
    longint      write_accepted_at;
    longint      write_answered;
    longint      release_cycle;
    logic [63:0] scales;
    logic [11:0] addresses [$];
    logic [15:0] ignored_value;
    logic [15:0] first_value;

    start_bench();
    backpressure = 1'b1;
    scales = random_scales(64, 255);
    common_setup(scales, 1024, 4);
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd11, 4'h0, 4'd2});
    for (int op = 0; op < 3; op++) begin
      program_op(op, random_weights(20, 235));
      write_thresh(op, 16'($urandom_range(3000, 6000)));
    end
    write_leak_entries(0, 2, 0, 2000);
    set_opsel(1, 1);
    track_refit = 1'b1;
    evt_mode = EVT_RANDOM;
    meter_on_and_wait(1'b1);
    tlm_sample(tlm_value_near_mean(0));
    core_tick(160);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(120);

    // core reset alone with a window open, a read and a write waiting from
    // inside the reset, so that both go in the first cfg cycle that accepts
    core_rst_n = 1'b0;
    core_tick(6);
    fork
      axi_read_timed(ADDR_LEAK + 12'(4 * current_leak_index()), read_data, read_resp, read_accepted, read_answered);
      axi_write_timed(ADDR_WSEL, 32'h0000_0205, 4'hF, write_resp, write_accepted_at, write_answered);
      begin
        core_tick(4);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
      end
    join
    note($sformatf("after the core reset: read accepted %0d and write %0d cycles after release",
                   read_accepted - release_cycle, write_accepted_at - release_cycle));
    if (read_resp !== RESP_OKAY || read_data !== leak[current_leak_index()])
      fail($sformatf("leakage read in the first cycle after the core reset: %b %h", read_resp, read_data));
    if (write_resp !== RESP_OKAY)
      fail("WSEL write in the first cycle after the core reset failed");
    if (read_accepted < release_cycle + 8 || read_accepted > release_cycle + 12 ||
        write_accepted_at < release_cycle + 8 || write_accepted_at > release_cycle + 12)
      fail("requests waiting in a core reset not taken between eight core cycles and six cfg edges after the release");
    reg_check(ADDR_WSEL);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_OPSEL);
    for (int g = 0; g < GROUPS; g++)
      reg_check(ADDR_SCALE + 12'(4 * g));
    valid_by(release_cycle, 32, "after core_rst_n rose");
    core_tick(40);
    idle_check("after the core reset");
    check_energy_registers("after the core reset");
    tlm_sample(tlm_value_near_mean(0));
    core_tick(160);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("after a window following the core reset");

    // every THRESH entry holds its own value before the cfg reset
    for (int r = 0; r < OPS; r++)
      write_thresh(r, 16'(16'd3001 + 16'(47 * r)));
    for (int r = 0; r < OPS; r++)
      reg_check(ADDR_THRESH + 12'(4 * r));

    // cfg reset alone, again with a read and a write waiting from inside it
    core_tick(60);
    fork
      begin
        cfg_reset(6);
        release_cycle = core_cycle;
      end
      begin
        repeat (4)
          cfg_post();
        axi_read_timed(ADDR_DROOP_CFG, read_data, read_resp, read_accepted, read_answered);
      end
      begin
        repeat (4)
          cfg_post();
        axi_write_timed(ADDR_SCALE, 32'h0000_004D, 4'hF, write_resp, write_accepted_at, write_answered);
      end
    join
    note($sformatf("after the cfg reset: read accepted %0d and write %0d cycles after release",
                   read_accepted - release_cycle, write_accepted_at - release_cycle));
    if (read_resp !== RESP_OKAY || read_data !== cfg_reset_value(ADDR_DROOP_CFG))
      fail($sformatf("DROOP_CFG read in the first cycle after the cfg reset: %b %h", read_resp, read_data));
    if (write_resp !== RESP_OKAY)
      fail("SCALE write in the first cycle after the cfg reset failed");
    if (read_accepted < release_cycle + 4 || read_accepted > release_cycle + 12 ||
        write_accepted_at < release_cycle + 4 || write_accepted_at > release_cycle + 12)
      fail("requests waiting in a cfg reset not taken between the second and sixth cfg edge after it");
    addresses = '{ADDR_CTRL, ADDR_OPSEL, ADDR_DROOP_CFG, ADDR_INTERVAL, ADDR_ENERGY_CFG, ADDR_REFIT_CFG};
    for (int g = 0; g < GROUPS; g++)
      addresses.push_back(ADDR_SCALE + 12'(4 * g));
    for (int r = 0; r < OPS; r++)
      addresses.push_back(ADDR_THRESH + 12'(4 * r));
    foreach (addresses[i])
      reg_check(addresses[i]);
    core_tick(30);
    idle_check("after the cfg reset");
    check_energy_registers("after the cfg reset");
    check_op_rows(1, "after the cfg reset");

    // restore the configuration and resume
    write_scales(scales);
    for (int op = 0; op < 3; op++)
      write_thresh(op, 16'($urandom_range(3000, 6000)));
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd11, 4'h0, 4'd2});
    set_opsel(2, 3);
    meter_on_and_wait(1'b1);
    tlm_sample(tlm_value_near_mean(0));
    core_tick(160);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(120);

    // tlm reset alone: tlm_valid during the reset and at the second edge
    // after it is ignored, and a sample at the fourth edge is taken
    zero_guard = 1'b1;
    core_tick(8);
    @(tlm_post);
    tlm_rst_n = 1'b0;
    rf_mark();
    tlm_tick(2);
    ignored_value = 16'h5A5A;
    tlm_data = ignored_value;
    tlm_valid = 1'b1;
    @(tlm_post);
    tlm_valid = 1'b0;
    tlm_tick(3);

    // The tlm reset ends at a cfg post-edge at which a read and a write are
    // presented, so that they go in the first cfg cycle after it.
    first_value = 16'h3C3C;
    fork
      begin
        cfg_post();
        tlm_rst_n = 1'b1;
        release_cycle = core_cycle;
        tlm_pulse(ignored_value, 0, 1);
        tlm_pulse(first_value, 0, 1);
      end
      axi_read_timed(ADDR_WIN_DISCARDS, read_data, read_resp, read_accepted, read_answered);
      axi_write_timed(ADDR_THRESH + 12'(4 * 63), 32'h0000_1F40, 4'hF, write_resp, write_accepted_at, write_answered);
    join
    note($sformatf("after the tlm reset: read accepted %0d and write %0d cycles after release",
                   read_accepted - release_cycle, write_accepted_at - release_cycle));
    if (read_resp !== RESP_OKAY || read_data !== 32'(rf_discards))
      fail($sformatf("WIN_DISCARDS read in the first cfg cycle after the tlm reset: %b %h, expected %h", read_resp,
                     read_data, rf_discards));
    if (write_resp !== RESP_OKAY)
      fail("THRESH write in the first cfg cycle after the tlm reset failed");
    if (read_accepted > release_cycle + 4 || write_accepted_at > release_cycle + 4)
      fail("requests presented as the tlm reset ended not taken within two cfg cycles");
    reg_check(ADDR_THRESH + 12'(4 * 63));
    wait_cycle(ts_cycle + 10);
    zero_guard = 1'b0;
    rf_last_tlm = first_value;
    rf_open = 1'b1;
    rf_row = active_op_m;
    rf_open_cycle = ts_cycle;
    rf_open_power = ts_power;
    rf_open_count = ts_count;
    core_tick(40);
    refit_check_counters("after the tlm reset and a sample at its fourth edge");
    core_tick(120);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("after a window following the tlm reset");

    set_ctrl(1'b0, 1'b0);
    evt_mode = EVT_ZERO;
    core_tick(20);
    check_op_rows(2, "at the end");
    check_energy_registers("at the end");

    cfg_reset_window_sweeps(scales);
  endtask

  // ---------------------------------------------------------------------
  // A cfg reset against an interval end and an operating-point reload
  // ---------------------------------------------------------------------

  localparam int WINDOW_INTERVAL = 24;
  logic [11:0] window_registers [$];

  // cfg_rst_n falls 50 ps after core edge (end - offset), for offsets 0 to 8, where 'end' is the core cycle of
  // the last sample of an interval (kind 0) or the edge at which an OPSEL write is accepted, so that the new
  // operating point loads (kind 1). The reset falls at cfg edges and between them. The synchronizer puts the
  // registers' reset five or six core cycles after the fall, so the offsets reach from the end, or the write,
  // before the reset acts to the reset before them (Ponoka-DPM interface, section "Resets of one domain").
  task automatic cfg_reset_window_case(input int kind, input int offset, input logic [63:0] scales);
    longint     end_cycle;
    longint     accepted;
    longint     answered;
    longint     reset_edge;
    logic [1:0] resp;
    int         applied;
    int         length;
    string      what;

    what = $sformatf("with cfg_rst_n falling %0d cycles before %s", offset,
                     kind == 0 ? "an interval end" : "an OPSEL write");
    write_scales(scales);
    reg_write(ADDR_INTERVAL, WINDOW_INTERVAL);
    reg_write(ADDR_ENERGY_CFG, 3);
    for (int op = 0; op < 3; op++)
      write_thresh(op, 16'($urandom_range(3000, 6000)));
    set_opsel(1, 1);
    evt_mode = EVT_RANDOM;
    meter_on_and_wait(1'b0);
    core_tick(3 + $urandom_range(0, 40));
    applied = cfg_resets_applied;
    answered = 0;
    accepted = 0;
    if (kind == 0) begin
      // a sample in every cycle from here on: the interval's count reaches its length at end_cycle
      length = int'(interval_length(reg_interval[15:0]));
      end_cycle = core_cycle + longint'(length - energy_count) - 1;
      while (end_cycle - offset < core_cycle + 2)
        end_cycle += length;
      cfg_reset_from(end_cycle - offset, 6);
    end else begin
      // the write is presented at the cfg post-edge two core cycles before end_cycle, a cfg edge
      cfg_post();
      end_cycle = core_cycle + 12;
      fork
        begin
          wait_cycle(end_cycle - 4);
          axi_write_timed(ADDR_OPSEL, 32'h0000_0102, 4'hF, resp, accepted, answered);
        end
        cfg_reset_from(end_cycle - offset, 6);
      join
    end
    reset_edge = reset_applied_at;
    core_tick(12);
    if (cfg_resets_applied != applied + 1)
      fail($sformatf("bench: the model took %0d cfg resets %s", cfg_resets_applied - applied, what));
    if (kind == 0)
      note($sformatf("cfg reset %0d cycles before the interval end at %0d: fall at %0d, registers reset at edge %0d, last interval end in the model %0d",
                     offset, end_cycle, end_cycle - offset, reset_edge, last_interval_end));
    else begin
      note($sformatf("cfg reset %0d cycles before edge %0d: fall at %0d, registers reset at edge %0d, OPSEL write accepted at %0d, %s",
                     offset, end_cycle, end_cycle - offset, reset_edge, accepted,
                     answered < 0 ? "no response (cut by the reset)" : $sformatf("response %b", resp)));
      // A register write is answered at the edge after it is accepted, so with BREADY held at 1 only a write
      // accepted after the fall can meet the synchronized reset and go unanswered; an answer is OKAY.
      if (answered >= 0 && resp !== RESP_OKAY)
        fail($sformatf("OPSEL write accepted at %0d answered %b %s", accepted, resp, what));
      if (answered < 0 && accepted <= end_cycle - offset && !backpressure)
        fail($sformatf("OPSEL write accepted at %0d, before the fall, got no response %s", accepted, what));
    end
    // the core-read registers hold reset values, or the write that came after the reset
    foreach (window_registers[i])
      reg_check(window_registers[i]);
    wait_loaded(int'(reg_opsel[5:0]), core_cycle + 40, what);
    check_energy_registers(what);
    check_status_quiet(what);
  endtask

  task automatic cfg_reset_window_sweeps(input logic [63:0] scales);
    window_registers = '{ADDR_CTRL, ADDR_OPSEL, ADDR_DROOP_CFG, ADDR_INTERVAL, ADDR_ENERGY_CFG, ADDR_REFIT_CFG};
    for (int g = 0; g < GROUPS; g++)
      window_registers.push_back(ADDR_SCALE + 12'(4 * g));
    for (int r = 0; r < 3; r++)
      window_registers.push_back(ADDR_THRESH + 12'(4 * r));
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset <= 8; offset++)
        cfg_reset_window_case(kind, offset, scales);
    evt_mode = EVT_ZERO;
    core_tick(20);
  endtask

  task automatic test_cfg_reset_window();
    logic [63:0] scales;
    start_bench();
    scales = random_scales(64, 255);
    for (int op = 0; op < 3; op++)
      program_op(op, random_weights(20, 235));
    write_leak_entries(0, 2, 0, 2000);
    cfg_reset_window_sweeps(scales);
  endtask

  // ---------------------------------------------------------------------
  // Where requests meet
  // ---------------------------------------------------------------------

  // write and read of one register presented in the same cycle
  task automatic same_cycle_access(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    longint      read_accepted;
    longint      read_answered;
    longint      write_accepted_at;
    longint      write_answered;
    logic [31:0] expected;
    old_value = read_expected(addr);
    fork
      axi_write_timed(addr, value, 4'hF, write_resp, write_accepted_at, write_answered);
      axi_read_timed(addr, read_data, read_resp, read_accepted, read_answered);
    join
    if (read_accepted < write_accepted_at)
      expected = old_value;
    else
      expected = read_expected(addr);
    note($sformatf("write and read of %h: accepted at %0d and %0d", addr, write_accepted_at, read_accepted));
    if (read_accepted != write_accepted_at)
      fail($sformatf("write and read of %h presented together were not accepted together", addr));
    if (read_resp !== RESP_OKAY || write_resp !== RESP_OKAY || read_data !== expected)
      fail($sformatf("write and read of %h in one cycle: read %h, expected %h", addr, read_data, expected));
  endtask

  // WIN_LEN of a window that a mode change discarded
  task automatic check_discarded_length(input string what);
    logic [31:0] data;
    reg_read(ADDR_WIN_LEN, data);
    if (longint'(data[15:0]) + 6 < rf_discard_length || longint'(data[15:0]) > rf_discard_length + 6)
      fail($sformatf("WIN_LEN %0d after %s discarded a window of about %0d cycles", data[15:0], what,
                     rf_discard_length));
  endtask

  task automatic test_collisions();
    logic [31:0]  read_data;
    logic [1:0]   read_resp;
    longint       read_accepted;
    longint       read_answered;
    logic [255:0] new_row;
    logic [255:0] row;
    logic [255:0] merged;
    int           bank;
    int           entry;

    start_bench();
    backpressure = 1'b1;
    common_setup(random_scales(64, 255), 256, 4);
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd10, 4'h0, 4'd1});
    for (int op = 0; op < 2; op++) begin
      program_op(op, random_weights(20, 235));
      write_thresh(op, 16'($urandom_range(3000, 6000)));
    end
    write_leak_entries(0, 1, 0, 3000);
    for (int e = 8; e < 16; e++)
      write_leak(e, $urandom());
    set_opsel(0, 0);
    track_refit = 1'b1;
    evt_mode = EVT_RANDOM;

    // write and read of one register in the same cycle: the write first
    same_cycle_access(ADDR_SCALE + 12'd8, 32'($urandom_range(1, 255)));
    same_cycle_access(ADDR_THRESH + 12'd28, 32'($urandom_range(0, 65535)));
    same_cycle_access(ADDR_WSEL, {18'h0, 6'd1, 5'h0, 3'd6});
    same_cycle_access(ADDR_LEAK + 12'd36, $urandom());
    same_cycle_access(ADDR_INTERVAL, 32'd256);

    // address and data presented in different cycles, in either order
    reg_write_split(ADDR_SCALE + 12'd12, 32'($urandom_range(1, 255)), 2);
    reg_check(ADDR_SCALE + 12'd12);
    reg_write_split(ADDR_LEAK + 12'd40, $urandom(), -3);
    reg_check(ADDR_LEAK + 12'd40);
    reg_write_split(ADDR_THRESH + 12'd36, 32'($urandom_range(0, 65535)), 1);
    reg_check(ADDR_THRESH + 12'd36);

    // a staging read in the cycle of a WCMD read returns the fetched row
    reg_write(ADDR_WSEL, {18'h0, 6'd1, 5'h0, 3'd5});
    fork
      reg_write(ADDR_WCMD, WCMD_READ);
      begin
        axi_read_timed(ADDR_WSTAGE + 12'd8, read_data, read_resp, read_accepted, read_answered);
        if (read_resp !== RESP_OKAY || read_data !== sram[5][1][64 +: 32])
          fail($sformatf("WSTAGE read with a WCMD read: %h, expected %h", read_data, sram[5][1][64 +: 32]));
      end
    join

    // leakage access in a lookup cycle waits for the lookup
    for (int d = 0; d < 4; d++) begin
      entry = $urandom_range(8, 15);
      fork
        set_opsel(0, (d + 1) % 4);
        begin
          repeat (d)
            cfg_post();
          axi_read_timed(ADDR_LEAK + 12'(4 * entry), read_data, read_resp, read_accepted, read_answered);
        end
      join
      if (read_resp !== RESP_OKAY || read_data !== leak[entry])
        fail($sformatf("leakage read %0d cfg cycles after a lookup request: %h, expected %h", d, read_data,
                       leak[entry]));
      fork
        set_opsel(0, d % 4);
        begin
          repeat (d)
            cfg_post();
          write_leak(entry, $urandom());
        end
      join
      reg_check(ADDR_LEAK + 12'(4 * entry));
      core_tick(20);
      reg_expect(ADDR_LEAK_ACTIVE, leak[current_leak_index()], 32'hFFFF_FFFF, "after a lookup");
    end

    // a write to the leakage entry in use starts a new lookup, meter on or off
    meter_on_and_wait(1'b0);
    write_leak(current_leak_index(), 32'($urandom_range(0, 5000)));
    core_tick(30);
    reg_expect(ADDR_LEAK_ACTIVE, leak[current_leak_index()], 32'hFFFF_FFFF, "after a write to the entry in use");
    set_ctrl(1'b0, 1'b0);
    write_leak(current_leak_index(), 32'($urandom_range(0, 5000)));
    core_tick(30);
    reg_expect(ADDR_LEAK_ACTIVE, leak[current_leak_index()], 32'hFFFF_FFFF,
               "after a write to the entry in use, meter off");
    meter_on_and_wait(1'b1);

    // meter or refit switched off while a window is open: the window is discarded
    tlm_sample(tlm_value_near_mean(0));
    core_tick(80);
    set_ctrl(1'b1, 1'b0);
    core_tick(20);
    idle_check("refit off with a window open");
    check_discarded_length("refit off");
    set_ctrl(1'b1, 1'b1);
    tlm_sample(tlm_value_near_mean(0));
    core_tick(20);
    refit_check_counters("first sample after refit on");
    core_tick(80);
    set_ctrl(1'b0, 1'b1);
    core_tick(20);
    idle_check("meter off with a window open");
    check_discarded_length("meter off");
    check_op_rows(0, "after discarded windows");

    // OPSEL changed again during a load and lookup, and a leakage write
    // at the new index while its lookup is pending
    set_opsel(1, 2);
    set_opsel(0, 1);
    core_tick(30);
    check_status_quiet("after two quick op changes");
    reg_expect(ADDR_LEAK_ACTIVE, leak[current_leak_index()], 32'hFFFF_FFFF, "after two quick op changes");
    fork
      set_opsel(0, 3);
      begin
        cfg_post();
        write_leak(3, $urandom());
      end
    join
    core_tick(30);
    reg_expect(ADDR_LEAK_ACTIVE, leak[3], 32'hFFFF_FFFF, "after a write at the new index");
    set_opsel(0, 0);
    meter_on_and_wait(1'b1);

    // refit switched off, then meter switched off, while an update is in flight
    tlm_sample(tlm_value_near_mean(0));
    core_tick(160);
    bank = refit_bank(rf_group);
    tlm_sample(tlm_value_near_mean(2500), 0, 3'b101);
    core_tick(UPDATE_GUARD);
    refit_check_counters("refit off during an update");
    check_row(bank, 0, "updated with refit switched off");
    set_ctrl(1'b1, 1'b1);
    tlm_sample(tlm_value_near_mean(0));
    core_tick(160);
    bank = refit_bank(rf_group);
    tlm_sample(tlm_value_near_mean(2500), 0, 3'b110);
    core_tick(UPDATE_GUARD);
    refit_check_counters("meter off during an update");
    check_row(bank, 0, "updated with the meter switched off");
    meter_on_and_wait(1'b1);

    // a weight write to the active row before the close: the write-back merges into it
    tlm_sample(tlm_value_near_mean(0));
    core_tick(100);
    bank = refit_bank(rf_group);
    group_zero = refit_banks(rf_group);
    group_zero_until = FAR;
    core_tick(4);
    new_row = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    write_row(bank, 0, new_row);
    core_tick(20);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("after a write to the row under refit");
    check_row(bank, 0, "merged with a weight write");

    // write-back, load and a weight write close together
    tlm_sample(tlm_value_near_mean(0));
    core_tick(150);
    bank = refit_bank(rf_group);
    new_row = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    reg_write(ADDR_WSEL, {18'h0, 6'd0, 5'h0, 3'(bank)});
    for (int j = 0; j < 8; j++)
      reg_write(ADDR_WSTAGE + 12'(4 * j), new_row[32*j +: 32]);
    fork
      tlm_sample(tlm_value_near_mean(2500));
      begin
        @(tlm_sent);
        wait_cycle(ts_cycle + 2);
        reg_write(ADDR_WCMD, WCMD_WRITE);
        set_opsel(1, 0);
      end
    join
    core_tick(UPDATE_GUARD);
    // the write-back either merges into the new row or lands before the weight write
    merged = sram[bank][0];
    read_row(bank, 0, row);
    if (row !== merged && row !== new_row)
      fail($sformatf("row under refit after a weight write and a load: %h, expected %h or %h", row, merged,
                     new_row));
    sram[bank][0] = row;
    note(row === merged ? "weight write before the write-back" : "write-back before the weight write");
    refit_check_counters("after write-back, load and weight write");
    check_status_quiet("after write-back, load and weight write");

    // Meter off for 6,000 cycles inside an open window, then on again: the
    // window is discarded and counted once, the next sample only opens a
    // window, and no weight row changes.
    set_ctrl(1'b1, 1'b0);
    set_ctrl(1'b1, 1'b1);
    tlm_sample(tlm_value_near_mean(0));
    core_tick(2000);
    set_ctrl(1'b0, 1'b1);
    core_tick(6000);
    check_discarded_length("meter off for 6,000 cycles");
    meter_on_and_wait(1'b1);
    core_tick(300);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(20);
    refit_check_counters("after the meter was off inside a window");
    check_status_quiet("after the meter was off inside a window");
    check_op_rows(0, "after the meter was off inside a window");
    check_op_rows(1, "after the meter was off inside a window");
    core_tick(200);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("window after the meter came back");

    set_ctrl(1'b0, 1'b0);
    evt_mode = EVT_ZERO;
    core_tick(20);
    check_op_rows(0, "at the end");
    check_op_rows(1, "at the end");
    check_energy_registers("at the end");
  endtask

  // ---------------------------------------------------------------------
  // Interval energy, budget and saturation
  // ---------------------------------------------------------------------

  task automatic test_energy();
    logic [255:0] events;
    logic [31:0]  new_leak;
    logic [31:0]  expected;
    int           pulses;
    check_hold = 1'b1;
    start_bench();
    common_setup(random_scales(64, 255), 0, 4);
    program_op(0, random_weights(0, 255));
    write_thresh(0, 8000);
    write_leak(0, 32'd1000);
    write_leak(1, 32'h7FFF_FFF0);
    write_leak(2, 32'hFFFF_FFFF);
    write_leak(3, 32'h5000_0000);
    set_opsel(0, 0);
    evt_mode = EVT_RANDOM;

    // INTERVAL 0 acts as 1
    meter_on_and_wait(1'b0);
    core_tick(300);
    set_ctrl(1'b0, 1'b0);
    core_tick(20);
    check_energy_registers("with INTERVAL 0");

    // INTERVAL 37 from a clean count, ALPHA 0 then 15
    core_reset(8);
    core_tick(20);
    reg_write(ADDR_INTERVAL, 37);
    reg_write(ADDR_ENERGY_CFG, 0);
    meter_on_and_wait(1'b0);
    core_tick(37 * 6);
    set_ctrl(1'b0, 1'b0);
    core_tick(20);
    check_energy_registers("with ALPHA 0");
    reg_write(ADDR_ENERGY_CFG, 15);
    meter_on_and_wait(1'b0);
    core_tick(37 * 6);

    // temperature band changes with the meter on: saturating leakage words
    set_opsel(0, 1);
    core_tick(37 * 4);
    set_opsel(0, 2);
    core_tick(37 * 4);
    set_opsel(0, 3);
    core_tick(37 * 4);
    reg_write(ADDR_ENERGY_CFG, 3);
    set_opsel(0, 0);
    core_tick(37 * 4);
    set_ctrl(1'b0, 1'b0);
    core_tick(20);
    check_energy_registers("after saturation");

    // INTERVAL 2, with sums on both sides of 2^31 and at the saturation bound
    core_reset(8);
    core_tick(20);
    reg_write(ADDR_INTERVAL, 2);
    meter_on_and_wait(1'b0);
    core_tick(100);
    set_opsel(0, 3);
    core_tick(60);
    set_opsel(0, 1);
    core_tick(60);
    set_opsel(0, 2);
    core_tick(60);
    set_opsel(0, 0);
    core_tick(60);
    set_ctrl(1'b0, 1'b0);
    core_tick(20);
    check_energy_registers("with INTERVAL 2");

    // The lookup at the end of a core reset registers the old word of the
    // entry in use. A write to that entry with the meter off must replace it
    // before the meter is switched on, with no change of OP or TBAND.
    core_reset(8);
    core_tick(20);
    reg_expect(ADDR_LEAK_ACTIVE, leak[current_leak_index()], 32'hFFFF_FFFF, "after the core reset");
    reg_write(ADDR_INTERVAL, 16);
    events = random_events();
    set_events(events);
    new_leak = 32'(32'd40000 + $urandom_range(0, 1000));
    write_leak(current_leak_index(), new_leak);
    core_tick(30);
    reg_expect(ADDR_LEAK_ACTIVE, new_leak, 32'hFFFF_FFFF, "after a write to the entry in use, meter off");
    meter_on_and_wait(1'b0);
    expected = 16 * (32'(power_sample(events, cur.w, cur.scales)) + new_leak);
    pulses = 0;
    for (int i = 0; i < 80 && pulses < 3; i++) begin
      core_tick();
      if (energy_valid === 1'b1) begin
        pulses++;
        if (energy_data !== expected)
          fail($sformatf("energy_data %h after the entry in use was rewritten with the meter off, expected %h",
                         energy_data, expected));
      end
    end
    if (pulses < 3)
      fail("fewer than three intervals of 16 samples in 80 cycles");
    set_ctrl(1'b0, 1'b0);
    evt_mode = EVT_ZERO;
    core_tick(20);
    check_energy_registers("after a write to the entry in use");
  endtask

  // ---------------------------------------------------------------------
  // A window that reaches 65,535 cycles, and a telemetry reset of 100 us
  // ---------------------------------------------------------------------

  // activity of lane j of refit group q in the window of that group: the
  // lane's event is 1 in the first (5j + 3q) mod 11 of ten cycles
  function automatic int sweep_count(int q, int j);
    return (5 * j + 3 * q) % 11;
  endfunction

  function automatic logic [255:0] sweep_events(int q, int step);
    logic [255:0] events;
    events = '0;
    for (int j = 0; j < LANES; j++)
      events[q * LANES + j] = step < sweep_count(q, j);
    return events;
  endfunction

  // Samples exactly four tlm_clk cycles apart, the shortest spacing that
  // the receiver accepts, with refit on: 256/G + 1 samples give one window
  // for each refit group (17 and 16 at G = 16), and every window must
  // update. Each window drives only its own group's events, in ten cycles
  // well inside it, so the counts and E are exact and no sample depends on
  // a weight that is being written.
  task automatic minimum_spacing_sweep();
    logic [2047:0] start_weights;
    logic [2047:0] expected;
    logic [2047:0] candidate;
    logic [2047:0] read_back;
    logic [255:0]  row;
    logic [1023:0] counts;
    logic [15:0]   values [65];
    longint        sample_cycle [65];
    longint        energy;
    logic [31:0]   data;
    int            window;
    longint        window_start;
    bit            running;
    bit            matched;
    int            changed;
    int            spacing;

    core_reset_and_wait(8);
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd8, 4'h0, 4'd0});
    idle_check("before the minimum-spacing sweep");
    track_refit = 1'b0;
    evt_mode = EVT_FIXED;
    evt_fixed = '0;
    zero_guard = 1'b0;
    group_zero_until = 0;
    start_weights = row_set(active_op_m);
    core_tick(40);

    window = -1;
    window_start = FAR;
    running = 1'b1;
    fork
      begin : drive
        longint offset;
        while (running) begin
          @(post_edge);
          // set after this post-edge, captured two edges later
          offset = core_cycle + 2 - window_start - 7;
          if (window >= 0 && window < REFIT_GROUPS && offset >= 0 && offset < 10)
            evt_fixed = sweep_events(window, int'(offset));
          else
            evt_fixed = '0;
        end
      end
      begin : send
        for (int k = 0; k <= REFIT_GROUPS; k++) begin
          values[k] = k % 2 == 0 ? 16'hFFFF : 16'h0000;
          tlm_pulse(values[k], 0, k == 0 ? 1 : 3);
          sample_cycle[k] = ts_cycle;
          window_start = ts_cycle;
          window = k;
        end
        core_tick(UPDATE_GUARD);
        running = 1'b0;
      end
    join

    // counters while the last window is still open
    rf_updates += REFIT_GROUPS;
    rf_group = 0;
    rf_last_tlm = values[REFIT_GROUPS];
    rf_open = 1'b1;
    rf_row = active_op_m;
    rf_open_cycle = sample_cycle[REFIT_GROUPS];
    rf_open_power = cum_power;
    rf_open_count = cum_count;
    refit_check_counters("after a full sweep at the minimum spacing");
    check_status_quiet("after a full sweep at the minimum spacing");

    // each group's lanes against the update of its own window, at any window length near the nominal one
    for (int g = 0; g < GROUPS; g++) begin
      read_row(g, active_op_m, row);
      read_back[256*g +: 256] = row;
    end
    expected = start_weights;
    for (int q = 0; q < REFIT_GROUPS; q++) begin
      counts = '0;
      energy = 0;
      for (int j = 0; j < LANES; j++)
        counts[16*j +: 16] = 16'(sweep_count(q, j));
      for (int step = 0; step < 10; step++)
        energy += longint'(power_sample(sweep_events(q, step), start_weights, cur.scales));
      matched = 1'b0;
      spacing = int'(sample_cycle[q + 1] - sample_cycle[q]);
      for (int n = spacing - 4; n <= spacing + 2; n++) begin
        candidate = refit_apply(LANES, q, expected,
                                refit_deltas(LANES, 16'(n), 32'(energy), values[q + 1], counts, reg_refit_cfg[3:0],
                                             reg_refit_cfg[11:8]));
        if (!matched && candidate[8*LANES*q +: 8*LANES] === read_back[8*LANES*q +: 8*LANES]) begin
          matched = 1'b1;
          expected = candidate;
        end
      end
      if (!matched) begin
        fail($sformatf("refit group %0d after the window at the minimum spacing: %h, expected %h (N %0d)", q,
                       read_back[8*LANES*q +: 8*LANES], candidate[8*LANES*q +: 8*LANES], spacing + 2));
        expected[8*LANES*q +: 8*LANES] = read_back[8*LANES*q +: 8*LANES];
      end
    end
    if (expected !== read_back)
      fail("weights outside the refit groups changed during the minimum-spacing sweep");
    changed = 0;
    for (int i = 0; i < EVENTS; i++)
      if (read_back[8*i +: 8] !== start_weights[8*i +: 8])
        changed++;
    note($sformatf("minimum-spacing sweep: %0d of %0d weights changed", changed, EVENTS));
    store_row_set(active_op_m, read_back);
    cur = params_now();
    evt_mode = EVT_RANDOM;
    track_refit = 1'b1;
  endtask

  // Samples at the spacing boundary while an update runs. Each burst starts
  // from a core reset, so the group index and the counters start at 0, and
  // sends four samples: the first opens a window, the second closes it four
  // tlm_clk edges later and starts an update of group 0, and the kind of the
  // burst decides what meets that update.
  localparam int BURST_DROPS = 0;
  localparam int BURST_THREE_EDGES = 1;
  localparam int BURST_REFIT_OFF = 2;
  localparam int BURST_OP_CHANGE = 3;
  localparam int BURST_EDGES = 15;

  // update of refit group q as the row read back shows it, at a window length from 'shortest' to 'longest'
  function automatic bit boundary_update(inout logic [2047:0] expected, input logic [2047:0] read_back, input int q,
                                         input int shortest, input int longest, input longint energy,
                                         input logic [15:0] value, input logic [1023:0] counts);
    logic [2047:0] candidate;
    for (int n = shortest; n <= longest; n++) begin
      candidate = refit_apply(LANES, q, expected,
                              refit_deltas(LANES, 16'(n), 32'(energy), value, counts, reg_refit_cfg[3:0],
                                           reg_refit_cfg[11:8]));
      if (candidate[8*LANES*q +: 8*LANES] === read_back[8*LANES*q +: 8*LANES]) begin
        expected = candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [1023:0] sweep_counts(int q);
    logic [1023:0] counts;
    counts = '0;
    for (int j = 0; j < LANES; j++)
      counts[16*j +: 16] = 16'(sweep_count(q, j));
    return counts;
  endfunction

  // events of every group in 'groups' at step 'step' of a window's ten driven cycles
  function automatic logic [255:0] slot_events(logic [63:0] groups, int step);
    logic [255:0] events;
    events = '0;
    for (int q = 0; q < REFIT_GROUPS; q++)
      if (groups[q])
        events |= sweep_events(q, step);
    return events;
  endfunction

  function automatic longint slot_energy(logic [63:0] groups, logic [2047:0] weights);
    longint energy;
    energy = 0;
    for (int step = 0; step < 10; step++)
      energy += longint'(power_sample(slot_events(groups, step), weights, cur.scales));
    return energy;
  endfunction

  task automatic boundary_burst(input int kind, input int op_next);
    string         what;
    logic [15:0]   values [4];
    bit            valid_at [BURST_EDGES];
    logic [15:0]   data_at [BURST_EDGES];
    longint        edge_cycle [BURST_EDGES];
    int            slot_edge [3];
    logic [63:0]   slot_groups [3];
    longint        slot_start [3];
    int            close_edge;
    int            last_edge;
    int            edges_sent;
    int            op;
    int            row_op;
    logic [2047:0] start_rows [2];
    logic [2047:0] expected [2];
    logic [2047:0] read_back [2];
    logic [255:0]  row;
    logic [31:0]   data;
    logic [1:0]    resp;
    longint        accepted;
    longint        answered;
    bit            running;
    bit            ok;
    int            updates;
    int            discards;
    int            drops;
    int            spacing;

    what = kind == BURST_DROPS ? "drops during the update" :
           kind == BURST_THREE_EDGES ? "a sample three edges after the close" :
           kind == BURST_REFIT_OFF ? "refit off and on during the update" : "an op change during the update";
    core_reset_and_wait(8);
    op = active_op_m;
    start_rows[0] = row_set(op);
    start_rows[1] = row_set(op_next);
    core_tick(20);

    // schedule of tlm_valid by tlm_clk edge
    values = '{16'h1234, 16'hFFFF, 16'h0000, 16'hFFFF};
    valid_at = '{default: 1'b0};
    data_at = '{default: 16'h0};
    slot_edge = '{0, 4, 8};
    slot_groups = '{64'h1, 64'h2, 64'h4};
    valid_at[0] = 1'b1;
    data_at[0] = values[0];
    valid_at[4] = 1'b1;
    data_at[4] = values[1];
    case (kind)
      BURST_DROPS: begin
        // every sample is followed by two edges of the opposite value, both dropped
        for (int k = 1; k < 4; k++)
          for (int n = 0; n < 3; n++) begin
            valid_at[4 * k + n] = 1'b1;
            data_at[4 * k + n] = n == 0 ? values[k] : ~values[k];
          end
        last_edge = 14;
      end
      BURST_THREE_EDGES: begin
        // tlm_valid for four edges after the close: the first two are dropped,
        // the receiver takes either the third or the fourth, and drops the other
        for (int n = 5; n <= 8; n++) begin
          valid_at[n] = 1'b1;
          data_at[n] = n < 7 ? ~values[1] : values[2];
        end
        valid_at[12] = 1'b1;
        data_at[12] = values[3];
        // the third window belongs to group 1 or 2, so both are driven in it
        slot_groups = '{64'h1, 64'h0, 64'h6};
        last_edge = 12;
      end
      default: begin
        valid_at[10] = 1'b1;
        data_at[10] = values[2];
        valid_at[14] = 1'b1;
        data_at[14] = values[3];
        slot_edge = '{0, 4, 10};
        slot_groups = '{64'h1, 64'h0, 64'h2};
        last_edge = 14;
      end
    endcase
    close_edge = 4;

    slot_start = '{FAR, FAR, FAR};
    edges_sent = 0;
    running = 1'b1;
    fork
      begin : drive
        longint offset;
        logic [255:0] events;
        while (running) begin
          @(post_edge);
          events = '0;
          for (int w = 0; w < 3; w++) begin
            offset = core_cycle + 2 - slot_start[w] - 7;
            if (offset >= 0 && offset < 10)
              events |= slot_events(slot_groups[w], int'(offset));
          end
          evt_fixed = events;
        end
      end
      begin : send
        @(tlm_post);
        for (int n = 0; n <= last_edge; n++) begin
          tlm_valid = valid_at[n];
          tlm_data = valid_at[n] ? data_at[n] : 16'($urandom());
          @(tlm_post);
          edge_cycle[n] = core_cycle;
          for (int w = 0; w < 3; w++)
            if (slot_edge[w] == n && slot_groups[w] != 0)
              slot_start[w] = core_cycle;
          edges_sent = n + 1;
        end
        tlm_valid = 1'b0;
        tlm_data = 16'($urandom());
        core_tick(UPDATE_GUARD);
        running = 1'b0;
      end
      begin : disturb
        if (kind == BURST_REFIT_OFF || kind == BURST_OP_CHANGE) begin
          while (edges_sent <= close_edge)
            @(post_edge);
          wait_cycle(edge_cycle[close_edge] + 4);
          if (kind == BURST_REFIT_OFF)
            axi_write_timed(ADDR_CTRL, 32'h1, 4'hF, resp, accepted, answered);
          else
            axi_write_timed(ADDR_OPSEL, {26'h0, 6'(op_next)}, 4'hF, resp, accepted, answered);
          if (resp !== RESP_OKAY)
            fail($sformatf("%s: write refused", what));
          // the update's last write-back lands 15 cycles after the sample event, which
          // comes two to four cycles after the tlm edge
          if (accepted > edge_cycle[close_edge] + 16)
            fail($sformatf("%s: write accepted %0d cycles after the closing sample, after the update",
                           what, accepted - edge_cycle[close_edge]));
          if (kind == BURST_REFIT_OFF)
            set_ctrl(1'b1, 1'b1);
          note($sformatf("%s: write accepted %0d cycles after the closing sample", what,
                         accepted - edge_cycle[close_edge]));
        end
      end
    join

    // outcome of each window
    reg_read(ADDR_REFIT_UPDATES, data);
    updates = int'(data[15:0]);
    drops = 0;
    discards = 0;
    case (kind)
      BURST_DROPS: drops = 6;
      BURST_THREE_EDGES: begin
        drops = 3;
        if (updates == 2)
          discards = 1;
        else if (updates != 3)
          fail($sformatf("%s: REFIT_UPDATES %0d, expected 2 or 3", what, updates));
        if (updates == 2)
          note($sformatf("%s: the window closed by it was discarded", what));
        else
          note($sformatf("%s: the window closed by it was updated", what));
      end
      default: begin
        discards = 1;
        if (updates != 2)
          fail($sformatf("%s: REFIT_UPDATES %0d, expected 2", what, updates));
      end
    endcase
    row_op = kind == BURST_OP_CHANGE ? op_next : op;
    rf_updates = updates;
    rf_discards = discards;
    rf_drops = drops;
    rf_group = updates % REFIT_GROUPS;
    rf_last_tlm = values[3];
    rf_open = 1'b1;
    rf_row = row_op;
    rf_open_cycle = edge_cycle[last_edge];
    rf_open_power = cum_power;
    rf_open_count = cum_count;
    refit_check_counters(what);

    // each update against its own window and closing value
    for (int r = 0; r < 2; r++)
      for (int g = 0; g < GROUPS; g++) begin
        read_row(g, r == 0 ? op : op_next, row);
        read_back[r][256*g +: 256] = row;
      end
    expected = start_rows;
    spacing = int'(edge_cycle[4] - edge_cycle[0]);
    ok = boundary_update(expected[0], read_back[0], 0, spacing - 4, spacing + 2,
                         slot_energy(slot_groups[0], start_rows[0]), values[1], sweep_counts(0));
    case (kind)
      BURST_DROPS: begin
        ok &= boundary_update(expected[0], read_back[0], 1, spacing - 4, spacing + 2,
                              slot_energy(slot_groups[1], start_rows[0]), values[2], sweep_counts(1));
        ok &= boundary_update(expected[0], read_back[0], 2, spacing - 4, spacing + 2,
                              slot_energy(slot_groups[2], start_rows[0]), values[3], sweep_counts(2));
      end
      BURST_THREE_EDGES:
        ok &= boundary_update(expected[0], read_back[0], updates == 2 ? 1 : 2, spacing - 4,
                              int'(edge_cycle[12] - edge_cycle[7]) + 2, slot_energy(slot_groups[2], start_rows[0]),
                              values[3], sweep_counts(updates == 2 ? 1 : 2));
      default:
        ok &= boundary_update(expected[row_op == op ? 0 : 1], read_back[row_op == op ? 0 : 1], 1,
                              spacing - 4, spacing + 2, slot_energy(slot_groups[2], start_rows[row_op == op ? 0 : 1]),
                              values[3], sweep_counts(1));
    endcase
    if (!ok)
      fail($sformatf("%s: a written-back group matches no update by its own window and closing value", what));
    if (expected[0] !== read_back[0] || expected[1] !== read_back[1])
      fail($sformatf("%s: weights changed outside the updated groups", what));
    store_row_set(op, read_back[0]);
    store_row_set(op_next, read_back[1]);
    cur = params_now();
  endtask

  task automatic spacing_boundary_sweep();
    program_op(1, random_weights(30, 225));
    write_thresh(1, 6000);
    write_leak_entries(1, 1, 0, 1000);
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd8, 4'h0, 4'd0});
    track_refit = 1'b0;
    evt_mode = EVT_FIXED;
    evt_fixed = '0;
    zero_guard = 1'b0;
    group_zero_until = 0;
    boundary_burst(BURST_DROPS, 1);
    boundary_burst(BURST_THREE_EDGES, 1);
    boundary_burst(BURST_REFIT_OFF, 1);
    boundary_burst(BURST_OP_CHANGE, 1);
    set_opsel(0, 0);
    wait_loaded(0, core_cycle + 40, "after the boundary bursts");
    evt_mode = EVT_RANDOM;
    track_refit = 1'b1;
  endtask

  // activity of lane j of refit group q in an exact sweep, at most 'limit'
  function automatic int exact_count(int q, int j, int limit, int salt);
    return 1 + ((q * LANES + j) * 97 + salt * 31) % limit;
  endfunction

  localparam int EXACT_DRIVE = 200;

  // Every group scale is 0 here, so P, E and M are 0 and the error term is
  // exactly X whatever the window length. With ERR_SHIFT and MU_SHIFT at 0,
  // the step of lane j is X times its activity count, so the lowest product
  // bits reach the weight unscaled. The start weights put every new weight
  // exactly on 'target', just below or at the clamp. 'ones' and 'zeros'
  // collect, per lane, the product bits seen at 1 and at 0.
  task automatic exact_refit_sweep(input logic [15:0] value, input int target, input int salt,
                                   inout logic [511:0] ones, inout logic [511:0] zeros);
    logic [2047:0] weights;
    logic [2047:0] read_back;
    logic [255:0]  row;
    logic [7:0]    product;
    longint        sample_cycle;
    longint        window_start;
    int            window;
    int            limit;
    int            wrong;
    bit            running;

    core_reset_and_wait(8);
    write_scales(64'h0);
    reg_write(ADDR_REFIT_CFG, 32'h0);
    track_refit = 1'b0;
    evt_mode = EVT_FIXED;
    evt_fixed = '0;
    zero_guard = 1'b0;
    group_zero_until = 0;

    limit = target / int'(value);
    if (limit > EXACT_DRIVE)
      limit = EXACT_DRIVE;
    weights = row_set(active_op_m);
    for (int q = 0; q < REFIT_GROUPS; q++)
      for (int j = 0; j < LANES; j++) begin
        product = 8'(int'(value) * exact_count(q, j, limit, salt));
        weights[8 * (q * LANES + j) +: 8] = 8'(target - int'(product));
        ones[8 * j +: 8] |= product;
        zeros[8 * j +: 8] |= ~product;
      end
    program_op(active_op_m, weights);
    idle_check($sformatf("before the exact refit sweep to %0d", target));
    core_tick(20);

    window = -1;
    window_start = FAR;
    running = 1'b1;
    fork
      begin : drive
        longint offset;
        logic [255:0] events;
        while (running) begin
          @(post_edge);
          offset = core_cycle + 2 - window_start - 7;
          events = '0;
          if (window >= 0 && window < REFIT_GROUPS && offset >= 0 && offset < EXACT_DRIVE)
            for (int j = 0; j < LANES; j++)
              events[window * LANES + j] = offset < exact_count(window, j, limit, salt);
          evt_fixed = events;
        end
      end
      begin : send
        for (int k = 0; k <= REFIT_GROUPS; k++) begin
          tlm_pulse(value, 0, k == 0 ? 1 : 44);
          sample_cycle = ts_cycle;
          window_start = ts_cycle;
          window = k;
        end
        core_tick(UPDATE_GUARD);
        running = 1'b0;
      end
    join

    // the last sample opened a window that stays open
    rf_updates += REFIT_GROUPS;
    rf_group = 0;
    rf_last_tlm = value;
    rf_open = 1'b1;
    rf_row = active_op_m;
    rf_open_cycle = sample_cycle;
    rf_open_power = cum_power;
    rf_open_count = cum_count;
    refit_check_counters($sformatf("after the exact refit sweep to %0d", target));
    check_status_quiet($sformatf("after the exact refit sweep to %0d", target));

    for (int g = 0; g < GROUPS; g++) begin
      read_row(g, active_op_m, row);
      read_back[256 * g +: 256] = row;
    end
    wrong = 0;
    for (int i = 0; i < EVENTS; i++)
      if (read_back[8 * i +: 8] !== 8'(target)) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("exact refit to %0d, X %0d: event %0d (group %0d, lane %0d) holds %0d, start %0d, step %0d",
                         target, value, i, i / LANES, i % LANES, read_back[8 * i +: 8], weights[8 * i +: 8],
                         int'(value) * exact_count(i / LANES, i % LANES, limit, salt)));
      end
    note($sformatf("exact refit sweep with X %0d to %0d: %0d of %0d weights off", value, target, wrong, EVENTS));
    store_row_set(active_op_m, read_back);
    cur = params_now();
  endtask

  task automatic test_long_windows();
    logic [31:0]  data;
    logic [511:0] product_ones;
    logic [511:0] product_zeros;

    start_bench();
    common_setup(random_scales(64, 200), 4096, 4);
    reg_write(ADDR_REFIT_CFG, {20'h0, 4'd11, 4'h0, 4'd2});
    program_op(0, random_weights(30, 225));
    write_thresh(0, 6000);
    write_leak_entries(0, 0, 0, 1000);
    set_opsel(0, 0);
    track_refit = 1'b1;
    evt_mode = EVT_RANDOM;
    meter_on_and_wait(1'b1);

    // the window is discarded when it reaches 65,535 cycles
    tlm_sample(tlm_value_near_mean(0));
    wait_cycle(rf_open_cycle + 65400);
    reg_read(ADDR_STATUS, data);
    if (!data[STATUS_WINDOW_OPEN])
      fail("window closed before 65,535 cycles");
    wait_cycle(rf_open_cycle + 65600);
    rf_mark();
    idle_check("after a window of 65,535 cycles");
    reg_read(ADDR_WIN_LEN, data);
    if (data[15:0] < 16'd65500)
      fail($sformatf("WIN_LEN %0d after a window of 65,535 cycles", data[15:0]));
    tlm_sample(tlm_value_near_mean(0));
    core_tick(20);
    refit_check_counters("first sample after the long window");
    core_tick(300);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("window after the long window");

    // a telemetry reset of 100 us with a window open
    core_tick(200);
    @(tlm_post);
    tlm_rst_n = 1'b0;
    rf_mark();
    tlm_tick(20000);
    tlm_rst_n = 1'b1;
    tlm_tick(8);
    core_tick(10);
    idle_check("after a 100 us telemetry reset");
    check_op_rows(0, "after a 100 us telemetry reset");
    tlm_sample(tlm_value_near_mean(0));
    core_tick(300);
    tlm_sample(tlm_value_near_mean(2500));
    core_tick(UPDATE_GUARD);
    refit_check_counters("window after the 100 us telemetry reset");

    minimum_spacing_sweep();
    spacing_boundary_sweep();

    // exact steps at 0 shifts: new weights on 254 and on 255
    product_ones = '0;
    product_zeros = '0;
    exact_refit_sweep(16'd1, 254, 0, product_ones, product_zeros);
    exact_refit_sweep(16'd3, 255, 5, product_ones, product_zeros);
    for (int j = 0; j < LANES; j++)
      if (product_ones[8 * j +: 8] !== 8'hFF || product_zeros[8 * j +: 8] !== 8'hFF)
        fail($sformatf("bench: the exact sweeps leave product bits of lane %0d constant (ones %b, zeros %b)", j,
                       product_ones[8 * j +: 8], product_zeros[8 * j +: 8]));
    set_ctrl(1'b0, 1'b0);
    evt_mode = EVT_ZERO;
    core_tick(20);
    check_op_rows(0, "at the end");
    check_energy_registers("at the end");
  endtask
