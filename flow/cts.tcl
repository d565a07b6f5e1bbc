# Clock trees: core_clk trunk to the regional gates at the hub, region trees, cfg_clk and tlm_clk, repair

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

# Both corners: setup is repaired at SS, hold at SS and FF
read_corners $signoff_corners
load_stage detail_place
read_constraints constraints/func.sdc
set_layout_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [expr {round(0.27 * $dbu)}]

proc inputs_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc is_clock_input {iterm} {
    expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc move_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# A buffer after the driver of a net, taking over the given loads on a net of its own
proc add_buffer {net loads cell name x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    [output_of $inst] connect $out
    move_cell $inst $x $y
    return $inst
}

# The net behind a clock port's root mux: followed from the port through cells with one load
proc root_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads [inputs_of $net]
        if {[llength $loads] != 1 || [is_clock_input [lindex $loads 0]]} {
            return $net
        }
        set net [[output_of [[lindex $loads 0] getInst]] getNet]
    }
}

proc pin_location {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_net {net} {
    get_nets [string map {\\ {} [ \\[ ] \\]} [$net getName]]
}

# core_clk root driver in the south gap, just above the pin, driving the trunk north to the hub
set core_root [root_net core_clk]
lassign [pin_location core_clk] pin_x pin_y
set root_driver [add_buffer $core_root [inputs_of $core_root] $clock_root_cell core_clk_root \
    $pin_x [expr {$pin_y + 4 * $row_height}]]
set trunk [[output_of $root_driver] getNet]

# Regional gates and their enable registers together at the hub
set gates {}
set free_loads {}
foreach iterm [inputs_of $trunk] {
    set inst [$iterm getInst]
    set drives_clocks 0
    if {[is_clock_input $iterm]} {
        foreach load [inputs_of [[output_of $inst] getNet]] {
            if {[is_clock_input $load]} {
                set drives_clocks 1
            }
        }
    }
    if {$drives_clocks} {
        lappend gates $inst
    } else {
        lappend free_loads $iterm
    }
}
puts "clock: [llength $gates] regional gates, [llength $free_loads] ungated loads on the trunk"

set slot 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set x [expr {$hub_x + (($slot % 2) ? 1 : -1) * 2.0 * $dbu}]
    set y [expr {$hub_y + ($slot / 2) * $row_height}]
    move_cell $gate $x $y
    set net [[$gate findITerm ENA] getNet]
    set step 1
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set clocked 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[is_clock_input $iterm]} {
                set clocked 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {!$clocked && [llength $inputs] != 1} {
            break
        }
        move_cell $inst [expr {$x + (($slot % 2) ? 1 : -1) * (2.0 + 1.5 * $step) * $dbu}] $y
        incr step
        if {$clocked} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    incr slot
}

# Ungated branch from a buffer of its own at the hub
set free_driver [add_buffer $trunk $free_loads $clock_hub_cell core_clk_free \
    $hub_x [expr {$hub_y - 2 * $row_height}]]
set free_net [[output_of $free_driver] getNet]

# cfg_clk root driver beside core_clk's, so that both trees start alike; tlm_clk keeps its mux output.
# scan_clk reaches the flops through the three root muxes and so shares their trees; its own net,
# from the port buffer to the muxes beside the pins, needs no tree.
set cfg_root [root_net cfg_clk]
lassign [pin_location cfg_clk] cfg_x cfg_y
set cfg_driver [add_buffer $cfg_root [inputs_of $cfg_root] $clock_root_cell cfg_clk_root \
    $cfg_x [expr {$cfg_y + 6 * $row_height}]]
set cfg_trunk [[output_of $cfg_driver] getNet]
set tlm_root [root_net tlm_clk]

# Macro clock pins stay off the tree builder's macro tree; each is hung back on its region later
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set gate [[driver_of $net] getInst]
    lappend macro_clocks $iterm $gate
    $iterm disconnect
}
puts "clock: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off their trees"

# Trunk rule, double width and spacing
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
foreach net [list $trunk $cfg_trunk] {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}

detailed_placement
estimate_parasitics -placement

# Region trees below each gate, and the ungated, cfg and tlm trees from their own roots
set tree_roots [list $free_net $cfg_trunk $tlm_root]
foreach gate $gates {
    lappend tree_roots [[output_of $gate] getNet]
}
clock_tree_synthesis -clk_nets [lmap net $tree_roots {$net getName}] \
    -buf_list $clock_tree_cells \
    -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew \
    -apply_ndr root_only
set_propagated_clock [all_clocks]

# Branching points of the trees (clock_settings.tcl): a tree buffer that drives two or more tree buffers moves to
# the centre of those loads, children before parents. The buffer at each tree's root stays beside its gate.
proc is_tree_buffer {inst} {
    expr {[[$inst getMaster] getName] in $::clock_tree_cells && [string match clkbuf_* [$inst getName]]}
}
proc centre_branch_points {net depth} {
    foreach iterm [inputs_of $net] {
        set inst [$iterm getInst]
        if {![is_tree_buffer $inst]} {
            continue
        }
        set child [[output_of $inst] getNet]
        centre_branch_points $child [expr {$depth + 1}]
        set branches [lsearch -all -inline -not [lmap load [inputs_of $child] {
            expr {[is_tree_buffer [$load getInst]] ? $load : ""}}] {}]
        if {$depth == 0 || [llength $branches] < 2} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach load $branches {
            lassign [$load getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [$inst getLocation] old_x old_y
        set x [expr {$sum_x / [llength $branches]}]
        set y [expr {$sum_y / [llength $branches]}]
        move_cell $inst $x $y
        puts [format "centre: %s from (%.1f, %.1f) to (%.1f, %.1f) um, %d branches" [$inst getName] \
            [expr {$old_x / $::dbu}] [expr {$old_y / $::dbu}] [expr {$x / $::dbu}] [expr {$y / $::dbu}] [llength $branches]]
    }
}
if {$clock_centre_branch_points} {
    foreach net $tree_roots {
        centre_branch_points $net 0
    }
    detailed_placement
}
estimate_parasitics -placement

# Each macro gets a branch of its own from its region's gate. One buffer at the gate takes
# the macros of the region, so that the gate keeps its load; from it a strong buffer at the hub
# drives the long haul to a buffer beside each clock pin, and delay cells in front of the strong
# buffer bring the macro to the planned lead on the region's flops once the regions are balanced.
set macro_nets [dict create]
set macro_roots [dict create]
set macro_branches {}
set macro_count 0
foreach {iterm gate} $macro_clocks {
    lassign [$gate getLocation] x y
    if {![dict exists $macro_nets $gate]} {
        set root [add_buffer [[output_of $gate] getNet] {} $clock_macro_root_cell \
            macro_clock_[expr {[dict size $macro_nets] + 1}] $x $y]
        dict set macro_nets $gate [[output_of $root] getNet]
        dict set macro_roots $root 1
    }
    set box [$iterm getBBox]
    set name sram_clock_[incr macro_count]
    set far [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_cell] ${name}_far]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    $iterm connect $far_net
    [output_of $far] connect $far_net
    move_cell $far [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    set far_input {}
    foreach far_iterm [$far getITerms] {
        if {[$far_iterm isInputSignal]} {
            lappend far_input $far_iterm
        }
    }
    set near [add_buffer [dict get $macro_nets $gate] $far_input $clock_hub_cell ${name}_near $x $y]
    lappend macro_branches $iterm $gate $near $far_net
}
estimate_parasitics -placement

# Balance the branches: each is delayed at its root until its flops' midrange meets the latest one's
set roots [dict create "" $free_net]
foreach gate $gates {
    dict set roots [string map {\\ {}} [$gate getName]] [[output_of $gate] getNet]
}
proc midrange {values} {
    lassign [spread $values] low high
    expr {($low + $high) / 2.0}
}
proc report_branches {title} {
    foreach clock {core_clk cfg_clk tlm_clk} {
        dict for {key values} [branch_arrivals $clock] {
            lassign [spread $values] low high
            set name [expr {$key eq "" ? "ungated" : $key}]
            puts [format "%s: %s %-36s %5d flops, %6.1f to %6.1f ps" $title $clock $name [llength $values] $low $high]
        }
    }
}
report_branches tree

# A delay cell goes in front of a buffer that drives a branch, where it drives that one input and
# adds a steady delay; behind a gate, which must keep its place on the trunk, a strong buffer takes
# over the gate's net but for the macro branch. Returns the branch's root net.
set delay_count 0
proc delay_branch {net} {
    global delay_count clock_delay_cell clock_hub_cell macro_roots
    set driver [[driver_of $net] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    lassign [$driver getLocation] x y
    set name clock_delay_[incr delay_count]
    if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
        add_buffer [$input getNet] [list $input] $clock_delay_cell $name $x $y
        set root $net
    } else {
        set loads {}
        foreach iterm [inputs_of $net] {
            if {![dict exists $macro_roots [$iterm getInst]]} {
                lappend loads $iterm
            }
        }
        set root [[output_of [add_buffer $net $loads $clock_hub_cell $name $x $y]] getNet]
    }
    estimate_parasitics -placement
    return $root
}

# The latest branch sets the target, and each other branch takes delay cells while the gap is more
# than half a cell's delay, so that no branch ends later than the target by more than that
proc branch_midrange {clock key} {
    set groups [branch_arrivals $clock]
    if {$key ne "*"} {
        return [midrange [dict get $groups $key]]
    }
    set values {}
    dict for {name group} $groups {
        lappend values {*}$group
    }
    midrange $values
}
proc branch_label {key} {
    switch -- $key {
        "" {return "ungated branch"}
        "*" {return "all flops"}
        default {return $key}
    }
}
proc delay_to {clock key net target} {
    set step 18.0
    set gap [expr {$target - [branch_midrange $clock $key]}]
    for {set round 0} {$round < 20 && $gap > $step / 2} {incr round} {
        set net [delay_branch $net]
        set next [expr {$target - [branch_midrange $clock $key]}]
        set step [expr {max(5.0, $gap - $next)}]
        puts [format "balance: %s %s %.1f ps early, delayed by %.1f ps" $clock \
            [branch_label $key] $gap $step]
        set gap $next
    }
    return $net
}

set target 0.0
dict for {key values} [branch_arrivals core_clk] {
    set target [expr {max($target, [midrange $values])}]
}
dict for {key net} $roots {
    dict set roots $key [delay_to core_clk $key $net $target]
}

# cfg_clk meets core_clk at the crossing registers: its flops are brought to core_clk's midrange
set core_all {}
dict for {key values} [branch_arrivals core_clk] {
    lappend core_all {*}$values
}
set cfg_gap [expr {[midrange $core_all] - [branch_midrange cfg_clk ""]}]
if {$cfg_gap < -$clock_balance_tolerance} {
    puts [format "balance: cfg_clk flops %.1f ps later than core_clk's" [expr {-$cfg_gap}]]
}
delay_to cfg_clk "" $cfg_trunk [midrange $core_all]

# tlm_clk's small tree ends about 160 ps before core_clk's. The two are asynchronous in func, but in shift
# scan_clk drives both through their root muxes, and the telemetry crossings then have a hold check with
# the core side late: the tlm flops, gated or not, are brought to core_clk's midrange at their root
delay_to tlm_clk "*" $tlm_root [midrange $core_all]

# Macros to their lead on the balanced regions
set groups [branch_arrivals core_clk]
foreach {iterm gate near far_net} $macro_branches {
    set key [string map {\\ {}} [$gate getName]]
    set lead $sram_clock_lead
    if {[[[$iterm getInst] getMaster] getName] eq $leak_sram} {
        set lead $leak_sram_clock_lead
    }
    set target [expr {[midrange [dict get $groups $key]] - $lead}]
    set sram_pin [get_pins -of_objects [sta_net $far_net] -filter "direction==input"]
    for {set round 0} {$round < 20} {incr round} {
        set error [expr {[get_property $sram_pin arrival_max_rise] - $target}]
        if {$error >= -$sram_clock_window} {
            break
        }
        delay_branch [[output_of $near] getNet]
    }
    puts [format "macro %s: %.1f ps from the planned lead of %.0f ps" [[$iterm getInst] getName] $error $lead]
}

detailed_placement
estimate_parasitics -placement
report_branches balanced
report_clock_skew > $stage_dir/skew.rpt

# Timing with the tree: the constraints again, now with propagated clocks and port budgets at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
apply_crossing_margin
estimate_parasitics -placement
report_slack tree

repair_timing -setup -setup_margin $repair_setup_margin

# Hold is repaired with scan_en free, so that the shift paths get their share. Setup repair timed the scan_en
# tree as a held net and may have sized it down; with scan_en free its slews are seen and repaired again.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_max_buffer_percent
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose -report_file_name $stage_dir/placement.rpt
global_connect
check_supplies 1

estimate_parasitics -placement
report_slack cts
report_hold_by_corner cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
save_stage
