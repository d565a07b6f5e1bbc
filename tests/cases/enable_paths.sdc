# Constraints of the enable check's failing case (ps)

create_clock -name core_clk -period 941.2 [get_ports core_clk]
set_propagated_clock [all_clocks]
# Functional mode: the gates take their enables
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk 100 [get_ports {request d}]
set_output_delay -clock core_clk 100 [get_ports q*]

# The broken rule that the check must find: a second cycle for the second enable
set_multicycle_path -setup 2 -from [get_cells u_state_b] -to [get_cells u_enable_b]
set_multicycle_path -hold 1 -from [get_cells u_state_b] -to [get_cells u_enable_b]
