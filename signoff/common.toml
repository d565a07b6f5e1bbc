# Sign-off settings that both speed grades of ponoka_dpm share: macros, inserted scan, allowed structures and
# the clock-domain crossings. Included by signoff/ponoka_dpm.toml (grade 1) and signoff/ponoka_dpm_g2.toml.

# cfg_clk is core_clk divided by two at the chip clock generator, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# Macros with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added after synthesis"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word aligned, so the byte address bits are ignored; every cfg register lies in the lower two bytes of its word, and core resources take the whole word"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "tlm_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.u_tlm_rst_sync.stage2"]
reason = "the tlm domain's synchronized reset, passed to the core by a two-flop synchroniser so that the core follows the telemetry toggles while it is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_tlm_rx.request", "u_tlm_rx.drop", "u_tlm_rx.seen"]
reason = "telemetry request and drop toggles into core_clk, and the acknowledge toggle back into tlm_clk, each by a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_tlm_rx.held_data"]
to = ["u_tlm_rx.sample_value"]
reason = "the held telemetry sample is taken only in the cycle that the synchronised request toggle marks, after it has been stable for two core cycles"
