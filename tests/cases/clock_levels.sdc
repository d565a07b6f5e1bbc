# Constraints of the clock report's level case (ps)

create_clock -name core_clk -period 941.2 [get_ports core_clk]
set_propagated_clock [all_clocks]
# Functional mode: the gates take their enables
set_case_analysis 0 [get_ports scan_en]
