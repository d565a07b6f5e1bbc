# Ponoka-DPM, the specification's limits for the block ponoka_dpm (one flat level)
kind = "block"
kit = "asap7"

# Planned size, about 47,000 placed cells (the requirements)
cells = 47000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static IR drop is judged with these macro powers added to each instance
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9412          # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.8824          # 531.25 MHz, core_clk divided by two, edges aligned
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["tlm_clk"]
modes = ["func"]
period_ns = 5.0             # 200 MHz, asynchronous
uncertainty_ns = [0.008, 0.150]

# Clock, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0            # 100 MHz
uncertainty_ns = [0.008, 0.100]

# Port budgets, functional mode
[[timing.port]]
name = ["evt_vec"]
modes = ["func"]
input_ns = [0.0, 0.470]

# The clock generator abuts the east edge and samples the request with the
# clock at its source, so the block's own insertion delay counts.
[[timing.port]]
name = ["stretch_req"]
modes = ["func"]
output_ns = [0.0, 0.330]
against = "pin"

[[timing.port]]
name = ["pwr_sample", "pwr_valid", "energy_data", "energy_valid"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["tlm_data", "tlm_valid"]
modes = ["func"]
input_ns = [0.0, 2.0]

# Port budgets, scan shift mode: the tester takes 40% of the scan_clk period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the sustained workload and the latency runs
# of the testbench (lines 'FIGURE sample_rate_pct N' and
# 'FIGURE stretch_latency_cycles N')
[[goal]]
figure = "bench_sample_rate_pct"
min = 100

[[goal]]
figure = "bench_max_stretch_latency_cycles"
max = 10

# Outline, fixed at RTL freeze: the frozen netlist's cells and the nine
# macros at 53% starting utilization, 1.6 times as wide as tall
# (die 244.242 x 153.900 um, core 242.082 x 151.740 um)
[[goal]]
figure = "die_area_um2"
max = 37600
