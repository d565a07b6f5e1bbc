# Constraints of the clock report's crossing case (ps)

create_clock -name core_clk -period 941.2 [get_ports core_clk]
create_clock -name cfg_clk -period 1882.4 [get_ports cfg_clk]
create_clock -name tlm_clk -period 5000 [get_ports tlm_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group tlm_clk
# Functional mode: the gates take their enables
set_case_analysis 0 [get_ports scan_en]
