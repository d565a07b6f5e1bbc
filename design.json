{
  "top": "ponoka_dpm",
  "files": [
    "rtl/dpm_sync.sv",
    "rtl/dpm_clock_gate.sv",
    "rtl/dpm_clock_mux.sv",
    "rtl/dpm_clock_ctrl.sv",
    "rtl/dpm_capture.sv",
    "rtl/dpm_sum_group.sv",
    "rtl/dpm_combine.sv",
    "rtl/dpm_droop.sv",
    "rtl/dpm_sram_weight.sv",
    "rtl/dpm_weight_slice.sv",
    "rtl/dpm_weight_store.sv",
    "rtl/dpm_sram_leak.sv",
    "rtl/dpm_energy.sv",
    "rtl/dpm_refit_lane.sv",
    "rtl/dpm_refit.sv",
    "rtl/dpm_tlm_rx.sv",
    "rtl/dpm_axi_regs.sv",
    "rtl/ponoka_dpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.8824,
      "target_ns": 1.8824
    },
    {
      "port": "tlm_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tlm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ponoka_dpm_tb",
    "files": [
      "tb/dpm_model_pkg.sv",
      "tb/ponoka_dpm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=boot",
      "+test=droop",
      "+test=refit_opchange",
      "+test=tlm_resets",
      "+test=axi_core_reset",
      "+test=core_reset_load",
      "+test=domain_resets",
      "+test=energy",
      "+test=collisions",
      "+test=long_windows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dpm_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power management architecture of the 2nd generation Intel Core microarchitecture (Hot Chips 2011)"
    ]
  }
}