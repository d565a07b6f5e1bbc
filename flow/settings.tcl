# ponoka_dpm layout settings, by stage

# Design
set design ponoka_dpm
set weight_sram fakeram7_64x256
set leak_sram fakeram7_256x32

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Speed grade (constraints/speed_grade.sdc): 1 unless the build sets SPEED_GRADE
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1}]

# Threshold flavours: LVT for the datapath, RVT for control. Synthesis maps to these two in both grades. In
# grade 2 the layout's repair may also take SLVT, by setup slack, for combinational cells alone: an SLVT
# flop would shorten the hold of every scan hop that it launches.
set synth_vt_tags {L R}
set vt_tags $synth_vt_tags
if {$speed_grade == 2} {
    lappend vt_tags SL
}
set slvt_flop_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/$weight_sram.lef $platform_dir/lef/$leak_sram.lef]
set macro_libs [list $lib_dir/$weight_sram.lib $lib_dir/$leak_sram.lib]

# Liberty of one corner (SS, TT or FF), cells first and the macros' typical views last
proc corner_libs {corner {tags {}}} {
    global lib_dir vt_tags macro_libs
    if {[llength $tags] == 0} {
        set tags $vt_tags
    }
    set files {}
    foreach tag $tags {
        set vt ${tag}VT
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    concat $files $macro_libs
}

# Synthesis
# The fractional-drive cells crowd pin access. DFFHQx4, DFFLQx4 and the set/reset flop have no scan twin.
# Scan flops come from the layout steps, and clock gates only from the RTL's own wrapper.
set synth_corner SS
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Layout cell restrictions. Placement keeps the scan flops, clock gates and lockup latches as inserted;
# the setup repair after legalizing may size them.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DLL* DHL*}
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL*}
if {"SL" in $vt_tags} {
    lappend layout_dont_use {*}$slvt_flop_cells
    lappend repair_dont_use {*}$slvt_flop_cells
}

# Floorplan
# The outline was sized at RTL freeze from the frozen netlist's cells and the nine macros at 53% starting
# utilization, 1.6 times as wide as tall, and is now the block's slot in the chip floorplan: both speed grades
# take this core, whatever their synthesized area (the floorplan reports the utilization it comes to).
set utilization 0.53
set aspect 1.6
set frozen_core_size {242.082 151.740}
set core_margin 1.08
set channel_width 30.0
set macro_halo_x 2.0
set macro_halo_y 2.0
# Partial keep-out at each channel's middle-band mouth: depth outside and inside the channel, in um, and
# the highest cell density there, in percent
set mouth_depth_out 6.0
set mouth_depth_in 6.0
set mouth_density 50
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7
set routing_top M7

# Pins by edge; core_clk and cfg_clk sit together at the centre of the south edge
set west_pins {evt_vec*}
set east_pins {stretch_req* pwr_sample* pwr_valid energy_data* energy_valid}
set north_pins {s_axi_*}
set south_pins {tlm_data* tlm_valid tlm_clk scan_clk core_rst_n cfg_rst_n tlm_rst_n test_mode scan_en scan_in* scan_out*}
set centre_pins {core_clk cfg_clk}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 21.6
set sram_grid_halo 1.0

# Scan
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
# Domains in the order a chain visits them; core and cfg share a source and are timed together
set scan_domains {tlm_clk core_clk cfg_clk}
set related_clocks {{core_clk cfg_clk}}
set asynchronous_ports {core_rst_n cfg_rst_n tlm_rst_n}

# Placement
set place_density 0.60
set place_padding 1
set buffer_cell BUFx4_ASAP7_75t_R

# Placement variants, each a change of the kind that an ECO or a derivative brings, on which the clock plan
# is proven (make PLACEMENT=...): "spares", a grid of ECO spare gates fixed before global placement, and
# "dense", a derivative that packs the same netlist tighter. The release placement is "release".
set placement_variant [expr {[info exists ::env(PLACEMENT_VARIANT)] ? $::env(PLACEMENT_VARIANT) : "release"}]
set spare_cells {NAND2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set spare_pitch 20.0
switch -- $placement_variant {
    release - spares {}
    dense {
        set place_density 0.64
    }
    default {
        error "placement variant '$placement_variant': release, spares or dense"
    }
}

# Output stages placed at their pins after global placement: the flop that drives each port, the cells
# between it and the port, and the port buffer, with the flop and the port buffer of the given kinds.
# Grade 2's stretch request: the clock generator samples it against its clock pin, so the whole insertion
# delay is in the path, and at 842.1 ps it missed by 14 ps with its flop 48 um from the pin (run r21).
set pinned_output_ports {}
set pinned_output_flop {}
set pinned_output_buffer {}
if {$speed_grade == 2} {
    set pinned_output_ports {stretch_req*}
    set pinned_output_flop SDFHx3_ASAP7_75t_L
    set pinned_output_buffer BUFx6f_ASAP7_75t_L
}
