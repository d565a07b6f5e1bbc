# Planted faults of the released RTL, for both speed grades of ponoka_dpm. Included by signoff/ponoka_dpm.toml and
# signoff/ponoka_dpm_g2.toml; the stretch hold's configurations plant the same faults in their changed copy.

# The cfg reset one cfg cycle later than the interface allows (Ponoka-DPM interface, section
# "Resets of one domain"). The domain_resets run holds the sweep of cfg resets against interval ends and
# operating-point reloads.
[[fault]]
patch = "tests/cases/cfg_reset_third_stage.patch"
fails = "bench:run/test=domain_resets"

[[fault]]
patch = "tests/cases/cfg_regs_reset_late.patch"
fails = "bench:run/test=domain_resets"
