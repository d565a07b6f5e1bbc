# Sign-off configuration of the flat block ponoka_dpm, speed grade 2 (core_clk 1.1875 GHz): the same block
# and outline as grade 1, built by make GRADE=2 into its own folder
include = ["signoff/ponoka_dpm_g2.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/faults.toml"]
design = "design_g2.json"
patience = 3

# The grade's build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/flow_g2"

[files]
synth = "$build/synth/ponoka_dpm.v"
def = "$build/final/ponoka_dpm.def"
gds = "$build/final/ponoka_dpm.gds"

# Modes: the grade's periods (constraints/grade2.sdc), then each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/grade2.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade2.sdc", "constraints/shift.sdc"]
