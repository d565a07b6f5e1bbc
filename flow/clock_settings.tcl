# ponoka_dpm clock structure and back-end settings, by stage

# Clock tree
# Clock wires are estimated on M5 rather than by the platform's 51 ohm/um, which is far above any
# layer that the router gives a clock; the long hauls end up on M6 and M7, which are lower still.
set clock_wire_layer M5
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_hub_cell BUFx12f_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_sram_cell BUFx12f_ASAP7_75t_L
set clock_macro_root_cell BUFx12f_ASAP7_75t_L
set clock_sink_cluster 32
set clock_cluster_diameter 50
set clock_max_skew 30
set clock_trunk_rule clock_trunk
set clock_balance_tolerance 8
# Grade 2: the tree builder put rg_weight's first branching buffer 48 um west of the hub, so its east branches
# doubled back, and that tree ended 40 to 80 ps behind the other regions; balancing then followed it to 360 ps
# of insertion at SS against the 350 ps limit (run r23). Branching buffers move to the centre of their
# branches. Grade 1 keeps its released tree.
set clock_centre_branch_points [expr {$speed_grade == 2}]

# The macros are clocked this far ahead of the registers of their region, so that the write data
# from the long write bus meets the macros' 50 ps hold without buffers
set sram_clock_lead 50
set sram_clock_window 12
# The lead is made of delay cells and scales with the corner, to about half at FF. The weight SRAMs keep
# 35 ps of hold at FF on that. The leakage SRAM's address and write data come from cfg_clk registers over
# short wires and missed its 50 ps hold at FF by 8 ps, so it leads by more.
set leak_sram_clock_lead 80

# Setup margin that repair keeps on the crossings between cfg_clk and core_clk, on top of the capture clock's
# uncertainty in the constraints (core_clk 28 ps, cfg_clk 56 ps). Grade 2 keeps at least 20 ps each way at SS,
# the offset window between the two clock pins that the chip is given; grade 1 has its 22 ps without it.
set crossing_setup_margin 0
set crossing_capture_uncertainty {core_clk 28 cfg_clk 56}
if {$speed_grade == 2} {
    set crossing_setup_margin 20
}

# Repair after the tree
set repair_setup_margin 5
set repair_hold_margin 10
set repair_max_buffer_percent 15

# Routing
# The gcells along the macros' pin edges and at the channel mouths overflow by a track at the
# platform's cut of 0.25. A lighter cut, and none on M2 and M6, whose power rails and straps already
# block their share, lets global routing close. M4 carries every SRAM pin, and at the pin edges the
# cut of 0.10 took the last track there, so it gets half of that.
set route_layer_adjustments {M2-M7 0.10 M2 0.0 M4 0.05 M6 0.0}
set filler_cells {}
foreach tag $vt_tags {
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# ECO round on extracted wires; a few ps of hold stay in hand for sign-off's own extraction
set eco_setup_margin 0
set eco_slew_margin 5
set eco_hold_margin 5

# Corners of the finished layout; the kit has one set of extraction rules for both
set signoff_corners {SS FF}
set rcx_rules $platform_dir/rcx_patterns.rules
