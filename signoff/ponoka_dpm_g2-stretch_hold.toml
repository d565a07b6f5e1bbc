# Sign-off configuration of release 1.5 in speed grade 2: the stretch hold, a functional ECO on release 1.4's routed
# block (make GRADE=2 stretch-hold). The changed RTL and testbench are the copy that make patches from eco/stretch_hold.
include = ["signoff/ponoka_dpm_g2.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/stretch_hold_faults.toml"]
name = "ponoka_dpm_g2-stretch_hold"
design = "build/stretch_hold/design_g2.json"
patience = 3

[vars]
build = "build/flow_g2/stretch_hold"
start = "build/flow_g2/final"

[files]
synth = "$build/synth/ponoka_dpm.v"
def = "$build/final/ponoka_dpm.def"
gds = "$build/final/ponoka_dpm.gds"

[frozen]
start = "$start/ponoka_dpm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_droop.last_request*", "u_droop.hold_count*", "u_axi_regs.stretch_hold*", "clock_hold_delay_*", "clock_tap_free_8_middle_0"]
reason = "The hold counter, the last request and HOLD are the new registers, so they are new sinks: the core flops on a branch of their own (a tap, with a delay cell where it comes early, beside the nearest other tap of the ungated clock), HOLD on a cfg_clk leaf with room."

[[mode]]
name = "func"
sdc = ["constraints/grade2.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade2.sdc", "constraints/shift.sdc"]
