# The droop hold's splice on core_clk (ungated): the request arrives last, the registers a clock-to-output
# after the edge
set period [expr {$::speed_grade == 2 ? 842.1 : 941.2}]
create_clock -name core_clk -period $period [get_ports clk_free]
set_input_delay [expr {$period - 90}] -clock core_clk [get_ports request_next*]
set_input_delay 120 -clock core_clk [get_ports {stretch_req_n* core_rst* meter_on_n stage_* stretch_hold_n*}]
set_output_delay 30 -clock core_clk [get_ports stretch_req_next*]
