# Sign-off configuration of the flat block ponoka_dpm
include = ["signoff/ponoka_dpm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# cfg_clk is core_clk divided by two at the chip clock generator, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# The flow's build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth/ponoka_dpm.v"
def = "$build/final/ponoka_dpm.def"
gds = "$build/final/ponoka_dpm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
