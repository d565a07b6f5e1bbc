# ponoka_dpm clock structure and back-end settings, by stage

# Clock tree
# Clock wires are estimated on M5 rather than by the platform's 51 ohm/um, which is far above any
# layer that the router gives a clock; the long hauls end up on M6 and M7, which are lower still.
set clock_wire_layer M5
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_hub_cell BUFx12f_ASAP7_75t_L
set clock_trunk_rule clock_trunk

# Planned distribution below each regional gate and the ungated branch's buffer: a buffer beside the gate, one
# buffer per floorplan column on the middle band's centre line, and taps per column and band that hold the
# region's flops and drive them directly. A tile with fewer flops than clock_tap_min_sinks gives them to the
# nearest tap within clock_tap_reach (um), and one with more than a tap may drive is cut into taps of equal
# count. Each tap's drive is held to a slew budget at its flops at SS; the tight taps keep release 1.3's leaf
# slew.
set clock_dist_cell BUFx24_ASAP7_75t_L
set clock_column_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx12f_ASAP7_75t_L
set clock_tap_min_sinks 8
set clock_tap_reach 40
set clock_tap_max_sinks 56
set clock_tap_tight_sinks 24
set clock_column_max_taps 16
set clock_tap_slew {ordinary 80 tight 36}

# Registers on tight taps: the crossings' and ports' and those launching setup paths within clock_thin_slack,
# with ideal clocks; of cfg to core paths only those within clock_crossing_slack count
set clock_thin_slack 60
set clock_crossing_slack 100
# Lead of the evt_vec capture taps on the target at SS, derated
set clock_input_lead 14

# cfg_clk and tlm_clk: the tree builder clusters the flops
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_cluster 32
set clock_cluster_diameter 50
set clock_max_skew 30

# Balancing to a planned latency at SS: the drive of the gate buffers and column buffers, held clock_node_margin
# short of the target, then each tap's drive, then delay cells in front of each tap and a trim of the tap's
# drive and of its first delay cell, until the tap's flops have their midrange within the tolerance of the
# target. The targets are late arrivals with the constraints' 5% derate, as the timer gives them; the clock
# report's nominal arrivals read about 14 ps less at 300 ps.
set clock_target_latency 285
# Delay cells in front of the taps, each with the lift at SS that a round counts for it, above what it gives, so
# that no tap overshoots: the slow hold buffer HB4xp67 (about 66 ps at SS for a third of a BUFx2's switching
# energy) for each whole 90 ps of a tap's lift, BUFx2 for the rest. The trim picks the nearest cell from the
# hold buffers and the fast buffers. The layout keeps the fractional-drive cells out of the logic for pin
# access; the clock takes these few on purpose. The SRAM branches and the cfg_clk and tlm_clk roots take
# BUFx2 (clock_delay_cell).
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_tap_delay_cells {HB4xp67_ASAP7_75t_L 90.0 BUFx2_ASAP7_75t_L 22.0}
set clock_trim_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_dist_trim_cells {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_column_trim_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_tap_trim_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_L}
set clock_balance_tolerance 5
set clock_node_margin 15
# Routed trim (flow/clock_trim.tcl): the taps' target on extracted wires, the latest taps' own latency there
# and two fine trim steps, the cell that an early tap takes and the delay it adds, and the rounds: coarse and
# fine rounds on the taps, then a round that brings cfg_clk and tlm_clk back to core_clk's midrange
set clock_routed_target 300
set clock_trim_delay_cell BUFx2_ASAP7_75t_L
set clock_trim_step 16.0
set clock_trim_rounds {coarse 1 coarse 2 fine 1 coarse 3 fine 2 fine 3 root 1}

# Arrival budget of each level on the routed block, nominal arrivals in func (ps): the gate clock inputs,
# the gate outputs and the buffer beside each gate, the taps after the routed trim, and the flops, whose
# budget is the release target for insertion
set clock_level_budget {SS {gate_input 97 dist 185 tap 305 leaf 320} FF {gate_input 60 dist 105 tap 190 leaf 200}}
set clock_target_insertion 320
set clock_target_skew 35

# SRAM clocks, from their region's gate ahead of the distribution. The weight SRAMs lead the region's flops,
# so that the write data from the long write bus meets the macros' 50 ps hold without buffers. The leakage
# SRAM's address and write data come from cfg_clk registers over short wires, so it leads by more.
set clock_sram_cell BUFx16f_ASAP7_75t_L
set clock_sram_root_cell BUFx6f_ASAP7_75t_L
set sram_clock_lead 50
set sram_clock_window 12
set leak_sram_clock_lead 80

# Margins that repair keeps on the crossings between cfg_clk and core_clk, on top of the capture clock's
# uncertainty in the constraints (setup: core_clk 28 ps, cfg_clk 56 ps; hold 8 ps). They keep the offset
# window between the two clock pins that the chip is given.
set crossing_setup_margin 25
set crossing_hold_margin 25
set crossing_capture_uncertainty {core_clk 28 cfg_clk 56}
set crossing_hold_uncertainty 8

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
