// Regional clock gating against the enable table of the Ponoka-DPM specification (section "Regions and clock
// distribution", the table of regions with their enable register inputs).
//
// The functional bench cannot see a regional enable that is on when it need not be: the region's flops hold
// their values under their own enables, and only power changes. This bench runs the functional bench
// unchanged, as u_bench, and watches the four enable registers in dpm_clock_ctrl. In every core cycle after
// the first core reset, each enable must be 1 exactly when one of the table's reasons held in the cycle
// before. The reasons are read at the inputs of dpm_clock_ctrl, where the states that the table names arrive.
// It is an RTL bench: it reaches into the design by hierarchical names, which a netlist does not keep.
module dpm_gating_tb;

  ponoka_dpm_tb u_bench ();

  `define DPM_CLOCK_CTRL u_bench.dut.u_clock_ctrl

  // The table's reasons, registered as the enable registers are
  logic want_front, want_weight, want_refit, want_back;
  bit   reset_seen;
  bit   armed;
  longint checked;
  int   misses;

  initial begin
    reset_seen = 0;
    armed = 0;
    checked = 0;
    misses = 0;
  end

  task automatic compare(input string name, input logic actual, input logic wanted);
    if (actual !== wanted) begin
      misses++;
      if (misses <= 10)
        $error("gating: %s enable is %b at %0t, the table asks %b", name, actual, $time, wanted);
    end
  endtask

  always @(posedge `DPM_CLOCK_CTRL.clk_core) begin
    if (armed) begin
      compare("rg_front", `DPM_CLOCK_CTRL.en_front, want_front);
      compare("rg_weight", `DPM_CLOCK_CTRL.en_weight, want_weight);
      compare("rg_refit", `DPM_CLOCK_CTRL.en_refit, want_refit);
      compare("rg_back", `DPM_CLOCK_CTRL.en_back, want_back);
      checked++;
    end
    // METER_ON, or a front valid tag still set
    want_front <= `DPM_CLOCK_CTRL.core_rst | `DPM_CLOCK_CTRL.meter_on | (|`DPM_CLOCK_CTRL.front_valid);
    // OPSEL.OP differs from the active operating point, the active register is not valid, a load is busy,
    // a weight-store access is pending or acknowledged, or a refit write-back is pending
    want_weight <= `DPM_CLOCK_CTRL.core_rst | (`DPM_CLOCK_CTRL.op_target != `DPM_CLOCK_CTRL.active_op)
        | !`DPM_CLOCK_CTRL.active_valid | `DPM_CLOCK_CTRL.load_busy | `DPM_CLOCK_CTRL.ws_request
        | `DPM_CLOCK_CTRL.ws_ack | `DPM_CLOCK_CTRL.wb_request;
    // REFIT_ON and METER_ON, or a window is open, or an update is in flight
    want_refit <= `DPM_CLOCK_CTRL.core_rst | (`DPM_CLOCK_CTRL.refit_on & `DPM_CLOCK_CTRL.meter_on)
        | `DPM_CLOCK_CTRL.window_open | `DPM_CLOCK_CTRL.update_busy;
    // METER_ON, a droop tag still set, a leakage lookup pending or running, a budget update pending, or a
    // leakage access pending or acknowledged
    want_back <= `DPM_CLOCK_CTRL.core_rst | `DPM_CLOCK_CTRL.meter_on | `DPM_CLOCK_CTRL.droop_busy
        | `DPM_CLOCK_CTRL.energy_busy | `DPM_CLOCK_CTRL.lk_request | `DPM_CLOCK_CTRL.lk_ack;
    // The comparison starts one cycle after the first cycle in which the core reset acts, when both the
    // enable registers and the reasons behind them are known
    armed <= reset_seen;
    if (`DPM_CLOCK_CTRL.core_rst === 1'b1) reset_seen <= 1;
  end

  // A run in which nothing was compared has not tested the gating, and fails. The functional bench prints
  // its verdict before this block runs, so a miss is reported here a second time, after it.
  final begin
    if (checked == 0)
      $error("gating: no core cycle was compared");
    else if (misses > 0)
      $error("gating: %0d enable values differ from the table in %0d cycles", misses, checked);
  end

  `undef DPM_CLOCK_CTRL

endmodule
