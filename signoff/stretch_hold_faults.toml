# Planted faults of the stretch hold's sign-off, in both speed grades: the release's two, and one in the hold
# itself. Make writes each patch aimed at the changed copy of the sources (flow/stretch_hold.mk).
[[fault]]
patch = "build/stretch_hold/faults/cfg_reset_third_stage.patch"
fails = "bench:run/test=domain_resets"

[[fault]]
patch = "build/stretch_hold/faults/cfg_regs_reset_late.patch"
fails = "bench:run/test=domain_resets"

# The count starts at HOLD in place of HOLD - 1, so a level is held one core edge too long
[[fault]]
patch = "build/stretch_hold/faults/hold_one_edge_long.patch"
fails = "bench:run/test=droop,then=stretch"
