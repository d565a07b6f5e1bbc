rtl/dpm_sync.sv
rtl/dpm_clock_gate.sv
rtl/dpm_clock_mux.sv
rtl/dpm_clock_ctrl.sv
rtl/dpm_capture.sv
rtl/dpm_sum_group.sv
rtl/dpm_combine.sv
rtl/dpm_droop.sv
rtl/dpm_sram_weight.sv
rtl/dpm_weight_slice.sv
rtl/dpm_weight_store.sv
rtl/dpm_sram_leak.sv
rtl/dpm_energy.sv
rtl/dpm_refit_lane.sv
rtl/dpm_refit.sv
rtl/dpm_tlm_rx.sv
rtl/dpm_axi_regs.sv
rtl/ponoka_dpm.sv
