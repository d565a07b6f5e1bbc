# STRETCH_CFG's splice on cfg_clk. The AXI inputs take the block's input budget, the registers' outputs come a
# clock-to-output after the edge, and the read data comes last, since status reads take core registers over the
# crossing with one core cycle.
set period [expr {$::speed_grade == 2 ? 1684.2 : 1882.4}]
create_clock -name cfg_clk -period $period [get_ports clk]
set_input_delay 120 -clock cfg_clk [all_inputs]
set_input_delay 850 -clock cfg_clk [get_ports {s_axi_*}]
set_input_delay [expr {$period - 90}] -clock cfg_clk [get_ports rdata_next*]
set_output_delay 30 -clock cfg_clk [get_ports rdata_hold_next*]
