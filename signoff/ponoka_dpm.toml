# Sign-off configuration of the flat block ponoka_dpm, speed grade 1 (core_clk 1.0625 GHz)
include = ["signoff/ponoka_dpm.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/faults.toml"]
design = "design.json"
patience = 3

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
