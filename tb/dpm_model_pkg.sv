// Reference model of the Ponoka-DPM datapath, refit update and register map
`timescale 1ns/1ps

package dpm_model_pkg;

  localparam int EVENTS = 256;
  localparam int GROUPS = 8;
  localparam int GROUP_EVENTS = 32;
  localparam int OPS = 64;
  localparam int LEAK_ENTRIES = 256;
  localparam int HISTORY = 32;

  // register map
  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_OPSEL         = 12'h004;
  localparam logic [11:0] ADDR_DROOP_CFG     = 12'h008;
  localparam logic [11:0] ADDR_INTERVAL      = 12'h00C;
  localparam logic [11:0] ADDR_ENERGY_CFG    = 12'h010;
  localparam logic [11:0] ADDR_REFIT_CFG     = 12'h014;
  localparam logic [11:0] ADDR_SCALE         = 12'h020;
  localparam logic [11:0] ADDR_STATUS        = 12'h040;
  localparam logic [11:0] ADDR_REFIT_GROUP   = 12'h044;
  localparam logic [11:0] ADDR_REFIT_UPDATES = 12'h048;
  localparam logic [11:0] ADDR_WIN_DISCARDS  = 12'h04C;
  localparam logic [11:0] ADDR_TLM_DROPS     = 12'h050;
  localparam logic [11:0] ADDR_WIN_LEN       = 12'h054;
  localparam logic [11:0] ADDR_LAST_TLM      = 12'h058;
  localparam logic [11:0] ADDR_ENERGY_LAST   = 12'h05C;
  localparam logic [11:0] ADDR_BUDGET        = 12'h060;
  localparam logic [11:0] ADDR_LEAK_ACTIVE   = 12'h064;
  localparam logic [11:0] ADDR_WSEL          = 12'h080;
  localparam logic [11:0] ADDR_WCMD          = 12'h084;
  localparam logic [11:0] ADDR_WSTAGE        = 12'h0A0;
  localparam logic [11:0] ADDR_THRESH        = 12'h100;
  localparam logic [11:0] ADDR_LEAK          = 12'h400;
  localparam logic [11:0] ADDR_UNMAPPED_HIGH = 12'h800;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] WCMD_WRITE = 32'd1;
  localparam logic [31:0] WCMD_READ  = 32'd2;

  // STATUS fields
  localparam int STATUS_ACTIVE_VALID = 0;
  localparam int STATUS_LOAD_BUSY    = 1;
  localparam int STATUS_WINDOW_OPEN  = 2;
  localparam int STATUS_UPDATE_BUSY  = 3;
  localparam int STATUS_LEAK_READY   = 4;

  // configuration registers
  function automatic bit is_cfg_register(logic [11:0] addr);
    /* verilator no_inline_task */
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    if (a <= ADDR_REFIT_CFG)
      return 1'b1;
    if (a >= ADDR_SCALE && a < ADDR_SCALE + 12'd32)
      return 1'b1;
    if (a >= ADDR_THRESH && a < ADDR_THRESH + 12'd256)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_status_register(logic [11:0] addr);
    /* verilator no_inline_task */
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    return a >= ADDR_STATUS && a <= ADDR_LEAK_ACTIVE;
  endfunction

  // LEAK[0] to LEAK[255]; 0x800 and above is unmapped
  function automatic bit is_leak_entry(logic [11:0] addr);
    /* verilator no_inline_task */
    return addr >= ADDR_LEAK && addr < ADDR_UNMAPPED_HIGH;
  endfunction

  // WSEL, WCMD, WSTAGE and LEAK go through the core access handshake
  function automatic bit is_core_resource(logic [11:0] addr);
    /* verilator no_inline_task */
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    if (a == ADDR_WSEL || a == ADDR_WCMD)
      return 1'b1;
    if (a >= ADDR_WSTAGE && a < ADDR_WSTAGE + 12'd32)
      return 1'b1;
    return is_leak_entry(a);
  endfunction

  // writable bits of a configuration register
  function automatic logic [31:0] cfg_mask(logic [11:0] addr);
    /* verilator no_inline_task */
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    case (a)
      ADDR_CTRL:       return 32'h0000_0003;
      ADDR_OPSEL:      return 32'h0000_033F;
      ADDR_DROOP_CFG:  return 32'h0000_000F;
      ADDR_INTERVAL:   return 32'h0000_FFFF;
      ADDR_ENERGY_CFG: return 32'h0000_000F;
      ADDR_REFIT_CFG:  return 32'h0000_0F0F;
      default: ;
    endcase
    if (a >= ADDR_SCALE && a < ADDR_SCALE + 12'd32)
      return 32'h0000_00FF;
    if (a >= ADDR_THRESH && a < ADDR_THRESH + 12'd256)
      return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] cfg_reset_value(logic [11:0] addr);
    /* verilator no_inline_task */
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    case (a)
      ADDR_DROOP_CFG:  return 32'd8;
      ADDR_INTERVAL:   return 32'd1024;
      ADDR_ENERGY_CFG: return 32'd4;
      ADDR_REFIT_CFG:  return 32'h0000_0800;
      default: ;
    endcase
    if (a >= ADDR_THRESH && a < ADDR_THRESH + 12'd256)
      return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  // byte-enable merge for configuration registers
  function automatic logic [31:0] apply_strobe(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
    /* verilator no_inline_task */
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  // power sample
  function automatic logic [12:0] group_sum(logic [255:0] events, logic [2047:0] weights, int g);
    /* verilator no_inline_task */
    int sum;
    sum = 0;
    for (int j = 0; j < GROUP_EVENTS; j++)
      if (events[GROUP_EVENTS*g + j])
        sum += int'(weights[8*(GROUP_EVENTS*g + j) +: 8]);
    return 13'(sum);
  endfunction

  function automatic logic [15:0] power_sample(logic [255:0] events, logic [2047:0] weights, logic [63:0] scales);
    /* verilator no_inline_task */
    longint total;
    total = 0;
    for (int g = 0; g < GROUPS; g++)
      total += longint'(group_sum(events, weights, g)) * longint'(scales[8*g +: 8]);
    return 16'(total >> 8);
  endfunction

  // droop predictor
  typedef struct {
    int unsigned entry [HISTORY];
    int          newest;
  } droop_state_t;

  function automatic void droop_restart(ref droop_state_t s, input logic [15:0] power);
    /* verilator no_inline_task */
    for (int i = 0; i < HISTORY; i++)
      s.entry[i] = power;
    s.newest = 0;
  endfunction

  function automatic void droop_push(ref droop_state_t s, input logic [15:0] power);
    /* verilator no_inline_task */
    s.newest = (s.newest + 1) % HISTORY;
    s.entry[s.newest] = power;
  endfunction

  // D = sum4 / 4 - sum32 / 32, both shifts truncating before the subtraction
  function automatic int droop_difference(ref droop_state_t s);
    /* verilator no_inline_task */
    int unsigned sum4;
    int unsigned sum32;
    sum4 = 0;
    sum32 = 0;
    for (int i = 0; i < HISTORY; i++) begin
      sum32 += s.entry[i];
      if (i < 4)
        sum4 += s.entry[(s.newest - i + HISTORY) % HISTORY];
    end
    return int'(sum4 >> 2) - int'(sum32 >> 5);
  endfunction

  // one valid sample at the droop stage: a sample that follows a cycle
  // without one restarts the history, and its request is 0
  function automatic int droop_update(ref droop_state_t s, input logic [15:0] power, input bit restart);
    /* verilator no_inline_task */
    if (restart)
      droop_restart(s, power);
    else
      droop_push(s, power);
    return droop_difference(s);
  endfunction

  function automatic logic [1:0] droop_request(int difference, bit restart, logic [15:0] threshold,
                                               logic [3:0] step);
    /* verilator no_inline_task */
    return restart ? 2'd0 : droop_quantize(difference, threshold, step);
  endfunction

  function automatic logic [1:0] droop_quantize(int difference, logic [15:0] threshold, logic [3:0] step);
    /* verilator no_inline_task */
    int over;
    int level;
    if (difference < int'(threshold))
      return 2'd0;
    over = difference - int'(threshold);
    level = 1 + (over >> step);
    return level > 3 ? 2'd3 : 2'(level);
  endfunction

  // energy and budget
  function automatic logic [31:0] saturate32(longint value);
    /* verilator no_inline_task */
    if (value > longint'(32'hFFFF_FFFF))
      return 32'hFFFF_FFFF;
    return 32'(value);
  endfunction

  function automatic logic [31:0] accumulate(logic [31:0] acc, logic [15:0] power, logic [31:0] leak);
    /* verilator no_inline_task */
    return saturate32(longint'(acc) + longint'(power) + longint'(leak));
  endfunction

  function automatic logic [31:0] budget_next(logic [31:0] budget, logic [31:0] interval_energy, logic [3:0] alpha);
    /* verilator no_inline_task */
    logic signed [32:0] difference;
    logic signed [32:0] shifted;
    difference = $signed({1'b0, interval_energy}) - $signed({1'b0, budget});
    shifted = difference >>> alpha;
    return 32'($signed({1'b0, budget}) + shifted);
  endfunction

  function automatic logic [15:0] interval_length(logic [15:0] interval);
    /* verilator no_inline_task */
    return interval == 16'd0 ? 16'd1 : interval;
  endfunction

  function automatic logic [7:0] leak_index(logic [5:0] op, logic [1:0] tband);
    /* verilator no_inline_task */
    return {op, tband};
  endfunction

  // LMS refit: the per-lane weight change of one closed window
  function automatic int bit_length(int unsigned value);
    /* verilator no_inline_task */
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value >>= 1;
    end
    return length;
  endfunction

  function automatic int clamp(longint value, int low, int high);
    /* verilator no_inline_task */
    if (value < low)
      return low;
    if (value > high)
      return high;
    return int'(value);
  endfunction

  function automatic int refit_error(logic [15:0] n, logic [31:0] e, logic [15:0] x, logic [3:0] err_shift);
    /* verilator no_inline_task */
    longint mean;
    longint err;
    mean = longint'(e) / longint'(n);
    err = longint'(x) - mean;
    return clamp(err >>> err_shift, -2048, 2047);
  endfunction

  // counts[16j +: 16] is lane j's activity count; delta[16j +: 16] the signed change
  function automatic logic [1023:0] refit_deltas(int lanes, logic [15:0] n, logic [31:0] e, logic [15:0] x,
                                                 logic [1023:0] counts, logic [3:0] err_shift,
                                                 logic [3:0] mu_shift);
    /* verilator no_inline_task */
    logic [1023:0] deltas;
    int e12;
    int shift;
    int activity;
    longint product;
    deltas = '0;
    e12 = refit_error(n, e, x, err_shift);
    shift = bit_length(n) - 12;
    if (shift < 0)
      shift = 0;
    for (int j = 0; j < lanes; j++) begin
      activity = int'(counts[16*j +: 16]) >> shift;
      product = longint'(e12) * longint'(activity);
      deltas[16*j +: 16] = 16'(clamp(product >>> mu_shift, -255, 255));
    end
    return deltas;
  endfunction

  function automatic logic [7:0] apply_delta(logic [7:0] weight, logic [15:0] delta);
    /* verilator no_inline_task */
    return 8'(clamp(longint'(weight) + longint'($signed(delta)), 0, 255));
  endfunction

  // new weights of refit group q from the whole 2,048-bit row set of one operating point
  function automatic logic [2047:0] refit_apply(int lanes, int group, logic [2047:0] weights, logic [1023:0] deltas);
    /* verilator no_inline_task */
    logic [2047:0] result;
    int event_index;
    result = weights;
    for (int j = 0; j < lanes; j++) begin
      event_index = group * lanes + j;
      result[8*event_index +: 8] = apply_delta(weights[8*event_index +: 8], deltas[16*j +: 16]);
    end
    return result;
  endfunction

endpackage
