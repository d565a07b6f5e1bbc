# Constraints of the hand-off SDC check's case (ps, fF), with budgets from the mean clock arrival

create_clock -name core_clk -period 941.2 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 [get_ports din]
set_input_delay {*}$outside -min 0 [get_ports din]
set_output_delay {*}$outside -max 425 [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]
