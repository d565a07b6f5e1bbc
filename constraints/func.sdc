# ponoka_dpm functional mode (ps, fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks, with the periods of the speed grade
source constraints/speed_grade.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name tlm_clk -period 5000 [get_ports tlm_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 56 [get_clocks cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks tlm_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk tlm_clk}]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Functional mode: the root clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their data inputs and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set tlm_outside [at_mean_arrival tlm_clk]

# West: event vector
set event_ports [get_ports evt_vec*]
set_input_delay {*}$core_outside -max 470 $event_ports
set_input_delay {*}$core_outside -min 0 $event_ports

# East: stretch request, from the clock pin, since the clock generator samples it with the clock at its source
set_output_delay -clock core_clk -max 330 [get_ports stretch_req*]
set_output_delay -clock core_clk -min 0 [get_ports stretch_req*]

# East: power sample and interval energy
set sample_ports [get_ports {pwr_sample* pwr_valid energy_data* energy_valid}]
set_output_delay {*}$core_outside -max 425 $sample_ports
set_output_delay {*}$core_outside -min 0 $sample_ports

# North: AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$cfg_outside -max 850 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 850 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# South: telemetry
set telemetry_ports [get_ports {tlm_data* tlm_valid}]
set_input_delay {*}$tlm_outside -max 2000 $telemetry_ports
set_input_delay {*}$tlm_outside -min 0 $telemetry_ports

# South: scan chains
# scan_in reaches only the scan inputs of the chain heads, which scan_en = 0 deselects in this mode, and the
# specification gives it no functional budget. We hold it at 0 so that no functional path starts there.
set_case_analysis 0 [get_ports scan_in*]

# South: asynchronous resets
set reset_ports [get_ports {core_rst_n cfg_rst_n tlm_rst_n}]
# Each reset port feeds only the first flop of its own two-flop synchronizer; we bound it to one core period
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from $reset_ports

# Telemetry crossing, tlm_clk asynchronous to core_clk
# The request and drop toggles and the tlm reset enter two-flop synchronizers, and the held sample is read only
# after its request has passed one, two core cycles after it settled. We bound all these paths to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tlm_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks; the synchronizers and the held data cover it
set_false_path -hold -from [get_clocks tlm_clk] -to [get_clocks core_clk]
# The acknowledge toggle enters a two-flop synchronizer in the tlm domain; same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tlm_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tlm_clk]
