# ponoka_dpm scan shift mode (ps, fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clock; the functional periods of the speed grade bound the reset paths below
source constraints/speed_grade.sdc
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Shift mode: the root clock muxes pass scan_clk into all three functional trees
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical Liberty view only, so they take 10% in place of 5%
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports, whose flops shift too, get the tester's budget as well
set data_inputs [get_ports {evt_vec* tlm_data* tlm_valid s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set data_outputs [get_ports {stretch_req* pwr_sample* pwr_valid energy_data* energy_valid
                             s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                             s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 4000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# Asynchronous resets
set reset_ports [get_ports {core_rst_n cfg_rst_n tlm_rst_n}]
# Each reset port feeds only the first flop of its own two-flop synchronizer, clocked by scan_clk here;
# we keep the functional bound of one core period
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from $reset_ports
