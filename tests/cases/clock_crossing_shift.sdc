# Shift constraints of the clock report's crossing case: scan_clk reaches only the core_clk flops (ps)

create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]
