# Floorplan: outline, macros, keep-outs, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries SS
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints constraints/func.sdc
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline: the synthesized cells and the macros at the starting utilization, 1.6 times as wide as tall
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "outline at %.0f%% utilization of this netlist: core %.3f x %.3f um" [expr {100 * $utilization}] \
    $core_width $core_height]
# The frozen outline (settings.tcl) stands in for it
lassign $frozen_core_size core_width core_height
puts [format "outline frozen: core %.3f x %.3f um, starting utilization %.1f%%" $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_script
set_layout_parasitics
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Macros
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
set weight_banks [instances_of $weight_sram]
set leak_tables [instances_of $leak_sram]
if {[llength $weight_banks] != 8 || [llength $leak_tables] != 1} {
    error "floorplan: expected 8 $weight_sram and 1 $leak_sram, found [llength $weight_banks] and [llength $leak_tables]"
}
set weight_master [[$block findInst [lindex $weight_banks 0]] getMaster]
set sram_width [expr {double([$weight_master getWidth]) / $dbu}]
set sram_height [expr {double([$weight_master getHeight]) / $dbu}]

# Two pairs a row, each pair facing across its channel; the west strip, the centre gap and the east strip share the rest
set pair_width [expr {2 * $sram_width + $channel_width}]
set strip [expr {($core_width - 2 * $pair_width) / 3}]
set middle_band [expr {$core_height - 2 * $sram_height}]
if {$strip < 14 || $middle_band < 40} {
    error [format "floorplan: strips of %.1f um and a middle band of %.1f um are too narrow" $strip $middle_band]
}
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# place_macro puts the macro's pins on the M4 tracks, which can push an edge macro out of the core by a few nm:
# step it back by one track pitch
proc place_inside {name x y orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inst [$block findInst $name]
    set pitch 0.048
    for {set try 0} {$try < 2} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $pitch}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $pitch}]
        } else {
            return
        }
    }
}

# Banks 0 to 3 along the north edge, 4 to 7 along the south edge, west to east. Kit pins lie on the
# left edge, so the west macro of each pair is mirrored to face east. The south row is flipped so that
# every bank's read data leaves next to the middle band.
set north_y [expr {$core_top - $sram_height}]
set south_y $core_bottom
for {set bank 0} {$bank < 8} {incr bank} {
    set pair [expr {($bank % 4) / 2}]
    set east_member [expr {$bank % 2}]
    set x [expr {$core_left + $strip + $pair * ($pair_width + $strip) + $east_member * ($sram_width + $channel_width)}]
    if {$bank < 4} {
        set y $north_y
        set orientation [expr {$east_member ? "R0" : "MY"}]
    } else {
        set y $south_y
        set orientation [expr {$east_member ? "MX" : "R180"}]
    }
    place_inside [lindex $weight_banks $bank] [snap $x $site_width] $y $orientation
}

# The leakage table faces west from the east end of the middle band, with the energy logic on its west side
set leak_master [[$block findInst [lindex $leak_tables 0]] getMaster]
set leak_width [expr {double([$leak_master getWidth]) / $dbu}]
set leak_height [expr {double([$leak_master getHeight]) / $dbu}]
set leak_x [expr {$core_right - $strip - $leak_width}]
set leak_y [expr {$core_bottom + $sram_height + ($middle_band - $leak_height) / 2}]
place_inside [lindex $leak_tables 0] [snap $leak_x $site_width] [snap $leak_y $row_height] R0

# Channel mouths: each pair's pin edges face across its channel, and every wire from the pins runs out
# of the channel's middle-band end. Global routing overflowed there by one gcell at the pin-edge corner
# whenever cells packed around it, so the placer may fill the mouth only partly.
for {set pair 0} {$pair < 4} {incr pair} {
    set west [$block findInst [lindex $weight_banks [expr {2 * $pair}]]]
    set east [$block findInst [lindex $weight_banks [expr {2 * $pair + 1}]]]
    set x0 [expr {double([[$west getBBox] xMax]) / $dbu}]
    set x1 [expr {double([[$east getBBox] xMin]) / $dbu}]
    if {$pair < 2} {
        set edge [expr {double([[$west getBBox] yMin]) / $dbu}]
        set y0 [expr {$edge - $mouth_depth_out}]
        set y1 [expr {$edge + $mouth_depth_in}]
    } else {
        set edge [expr {double([[$west getBBox] yMax]) / $dbu}]
        set y0 [expr {$edge - $mouth_depth_in}]
        set y1 [expr {$edge + $mouth_depth_out}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $mouth_density
    puts [format "mouth keep-out: %.3f %.3f %.3f %.3f at %d%%" $x0 $y0 $x1 $y1 $mouth_density]
}

# Keep-outs, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins: evt_vec spread down the west edge, bits of the north banks' groups in the north half
set events [lsort -dictionary [lmap port [get_ports $west_pins] {get_full_name $port}]]
set pitch [expr {$die_height / [llength $events]}]
set index 0
foreach port $events {
    set y [expr {$die_height - ($index + 0.5) * $pitch}]
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 [snap $y 0.048]] -force_to_die_boundary
    incr index
}

# Clock pins together at the centre of the south edge
set centre [expr {$die_width / 2}]
set offset 0
foreach port $centre_pins {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list [snap [expr {$centre + $offset}] 0.048] 0] \
        -force_to_die_boundary
    set offset [expr {$offset + 0.96}]
}

# AXI over the north gap, telemetry, resets and test ports in the south gap, outputs on the east edge
set gap_left [expr {$die_width / 2 - $strip / 2}]
set gap_right [expr {$die_width / 2 + $strip / 2}]
set_io_pin_constraint -pin_names [lmap port [get_ports $north_pins] {get_full_name $port}] \
    -region top:[format %.3f-%.3f $gap_left $gap_right]
set_io_pin_constraint -pin_names [lmap port [get_ports $south_pins] {get_full_name $port}] \
    -region bottom:[format %.3f-%.3f $gap_left $gap_right]
set_io_pin_constraint -pin_names [lmap port [get_ports $east_pins] {get_full_name $port}] -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Macro legality: inside the core, no overlap, turned only by mirroring
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        error "floorplan: [$inst getName] is turned [$inst getOrient]"
    }
    set core [$block getCoreArea]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach {name other} $boxes {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            error "floorplan: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [$inst getName] $corners
    puts [format "macro %-40s %-5s at %.3f %.3f" [$inst getName] [$inst getOrient] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

report_design_area
save_stage
