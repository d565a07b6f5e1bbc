# Sign-off configuration of release 1.5 in speed grade 1: the stretch hold, a functional ECO on release 1.4's routed
# block (make stretch-hold). The changed RTL and testbench are the copy that make patches from eco/stretch_hold.
include = ["signoff/ponoka_dpm.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/stretch_hold_faults.toml"]
name = "ponoka_dpm-stretch_hold"
design = "build/stretch_hold/design.json"
patience = 3

[vars]
build = "build/flow/stretch_hold"
start = "build/flow/final"

[files]
synth = "$build/synth/ponoka_dpm.v"
def = "$build/final/ponoka_dpm.def"
gds = "$build/final/ponoka_dpm.gds"

[frozen]
start = "$start/ponoka_dpm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold9214", "hold8765", "hold9096", "u_droop.last_request*", "u_droop.hold_count*", "u_axi_regs.stretch_hold*", "clock_hold_delay_*", "clock_tap_free_7_middle_0"]
reason = "The hold buffers hold9214, hold8765, hold9096 on the request nets are replaced by the new last gate of the request, whose delay keeps the stretch_req flops' hold margin. The hold counter, the last request and HOLD are the new registers, so they are new sinks: the core flops on a branch of their own (a tap, with a delay cell where it comes early, beside the nearest other tap of the ungated clock), HOLD on a cfg_clk leaf with room."

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
