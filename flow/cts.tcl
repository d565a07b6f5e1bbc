# Clock trees: core_clk trunk to the regional gates at the hub, region trees, cfg_clk and tlm_clk, repair

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] clock_edit.tcl]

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

# Floorplan grid: columns between the weight SRAMs' edges, bands at the SRAM rows' inner edges
set column_edges [list [$core xMin] [$core xMax]]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $weight_sram} {
        continue
    }
    set box [$inst getBBox]
    lappend column_edges [$box xMin] [$box xMax]
    if {[$box yMin] + [$box yMax] < 2 * $hub_y} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set column_edges [lsort -integer -unique $column_edges]
set spine_y [expr {($south_top + $north_bottom) / 2}]
puts [format "clock plan: %d columns, bands split at %.1f and %.1f um, spine at %.1f um" \
    [expr {[llength $column_edges] - 1}] [expr {$south_top / double($dbu)}] [expr {$north_bottom / double($dbu)}] \
    [expr {$spine_y / double($dbu)}]]

proc column_of {x} {
    set edges $::column_edges
    for {set k 0} {$k < [llength $edges] - 2} {incr k} {
        if {$x < [lindex $edges [expr {$k + 1}]]} {
            return $k
        }
    }
    return $k
}
proc band_of {y} {
    expr {$y < $::south_top ? "south" : ($y >= $::north_bottom ? "north" : "middle")}
}
proc tile_box {column band} {
    set x0 [lindex $::column_edges $column]
    set x1 [lindex $::column_edges [expr {$column + 1}]]
    switch -- $band {
        south {list $x0 [$::core yMin] $x1 $::south_top}
        middle {list $x0 $::south_top $x1 $::north_bottom}
        north {list $x0 $::north_bottom $x1 [$::core yMax]}
    }
}
proc clamp {value low high} {
    expr {min(max($value, $low), $high)}
}

# Registers whose clock-to-output the crossings, the port budgets or a thin setup path feel sit on taps of
# their own with a sharper edge: those launching to or capturing from cfg_clk or the core_clk ports, and those
# launching paths within clock_thin_slack of failing, with ideal clocks. The evt_vec capture registers have
# taps of their own again, balanced clock_input_lead ahead of the rest.
proc register_insts {pins} {
    set names [dict create]
    foreach pin $pins {
        dict set names [plain_name [get_full_name [get_cells -of_objects $pin]]] 1
    }
    return $names
}
# The timer and the database escape brackets differently
proc plain_name {name} {
    string map {\\ {}} $name
}
set core_registers [register_insts [all_registers -clock core_clk -clock_pins]]
set cfg_data [all_registers -clock cfg_clk -data_pins]
set core_inputs [get_ports {evt_vec*}]
set core_outputs [get_ports {stretch_req* pwr_sample* pwr_valid energy_data* energy_valid}]
set sensitive [dict create]
# cfg_clk's registers reach most of the core's, mostly over paths with room to spare, so only the capture
# registers of cfg to core paths within clock_crossing_slack count
proc crossing_captures {} {
    set pins {}
    foreach delay {max min} {
        foreach path [find_timing_paths -from [get_clocks cfg_clk] -to [get_clocks core_clk] -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $::clock_crossing_slack] {
            lappend pins [get_property $path endpoint]
        }
    }
    return $pins
}
foreach {kind pins} [list \
        "core to cfg launch" [get_fanin -to $cfg_data -startpoints_only] \
        "cfg to core capture" [crossing_captures] \
        "input port capture" [get_fanout -from $core_inputs -endpoints_only] \
        "output port launch" [get_fanin -to $core_outputs -startpoints_only]] {
    set count 0
    dict for {name flag} [register_insts $pins] {
        if {[dict exists $core_registers $name]} {
            dict set sensitive $name $kind
            incr count
        }
    }
    puts "clock plan: $count core_clk registers of kind '$kind'"
}
set count 0
foreach pin [all_registers -clock core_clk -output_pins] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $clock_thin_slack} {
        set name [plain_name [get_full_name [get_cells -of_objects $pin]]]
        if {![dict exists $sensitive $name]} {
            dict set sensitive $name "thin setup"
        }
        incr count
    }
}
puts "clock plan: $count core_clk registers launch setup paths within $clock_thin_slack ps; [dict size $sensitive] on tight taps"

# Branches: each regional gate, and the ungated buffer at the hub, which takes the gate's place there
set branches {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    regexp {u_gate_([a-z]+)} [$gate getName] -> region
    lappend branches $region $gate
}
lappend branches free $free_driver

set tap_nets {}
set taps {}
set dist_nets {}
foreach {region head} $branches {
    set head_net [[output_of $head] getNet]
    set sinks [inputs_of $head_net]
    foreach iterm $sinks {
        if {![is_clock_input $iterm]} {
            error "clock plan: [[$iterm getInst] getName] on the $region branch is not a clock sink"
        }
    }

    # Strong buffer beside the head, taking every sink
    lassign [$head getLocation] head_x head_y
    set dist [add_buffer $head_net $sinks $clock_dist_cell clock_dist_$region \
        [expr {$head_x + 3.0 * $dbu}] $head_y]
    set dist_net [[output_of $dist] getNet]
    lappend dist_nets $dist_net

    # Sinks by tile and kind; a tile with enough of them gets a tap at their centroid, and one with more than
    # a tap may drive is cut across its longer side into groups of equal count. Every tap drives its flops
    # itself, so every flop is the same number of levels below its gate.
    set tiles [dict create]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set name [plain_name [[$iterm getInst] getName]]
        set kind ""
        if {[dict exists $sensitive $name]} {
            set kind [expr {[dict get $sensitive $name] eq "input port capture" ? "_input" : "_tight"}]
        }
        dict lappend tiles [list [column_of $x] [band_of $y] $kind] [list $iterm $x $y]
    }
    set largest ""
    dict for {tile members} $tiles {
        if {$largest eq "" || [llength $members] > [llength [dict get $tiles $largest]]} {
            set largest $tile
        }
    }
    set planned [dict create]
    set places [dict create]
    dict for {tile members} $tiles {
        if {[llength $members] < $clock_tap_min_sinks && $tile ne $largest && [lindex $tile 2] eq ""} {
            continue
        }
        lassign $tile column band kind
        lassign [tile_box $column $band] x0 y0 x1 y1
        set axis [expr {$x1 - $x0 > $y1 - $y0 ? 1 : 2}]
        set members [lsort -real -index $axis $members]
        set most [expr {$kind ne "" ? $clock_tap_tight_sinks : $clock_tap_max_sinks}]
        set groups [expr {int(ceil([llength $members] / double($most)))}]
        set size [expr {int(ceil([llength $members] / double($groups)))}]
        for {set group 0} {$group < $groups} {incr group} {
            set part [lrange $members [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set key [list $column $band $kind[expr {$groups > 1 ? "_$group" : ""}]]
            dict set planned $key $part
            set sum_x 0
            set sum_y 0
            foreach member $part {
                set sum_x [expr {$sum_x + [lindex $member 1]}]
                set sum_y [expr {$sum_y + [lindex $member 2]}]
            }
            set margin [expr {2 * $dbu}]
            dict set places $key [list \
                [clamp [expr {$sum_x / [llength $part]}] [expr {$x0 + $margin}] [expr {$x1 - $margin}]] \
                [clamp [expr {$sum_y / [llength $part]}] [expr {$y0 + $margin}] [expr {$y1 - $margin}]]]
        }
    }
    dict for {tile members} $tiles {
        if {[llength $members] >= $clock_tap_min_sinks || $tile eq $largest || [lindex $tile 2] ne ""} {
            continue
        }
        set ordinary [dict filter $places script {key place} {expr {[lindex $key 2] eq ""}}]
        if {![dict size $ordinary]} {
            set ordinary $places
        }
        # A flop beyond clock_tap_reach of every tap stays in a tap of its tile, since a tap drives its flops
        # over unbuffered wire
        set far {}
        foreach member $members {
            lassign $member iterm x y
            set best ""
            dict for {other place} $ordinary {
                lassign $place tap_x tap_y
                set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best_distance > $clock_tap_reach * $dbu} {
                lappend far $member
            } else {
                dict lappend planned $best $member
            }
        }
        if {[llength $far]} {
            lassign [tile_box {*}[lrange $tile 0 1]] x0 y0 x1 y1
            set key [list {*}[lrange $tile 0 1] ""]
            dict set planned $key $far
            set margin [expr {2 * $dbu}]
            dict set places $key [list \
                [clamp [expr {[tcl::mathop::+ {*}[lmap member $far {lindex $member 1}]] / [llength $far]}] \
                    [expr {$x0 + $margin}] [expr {$x1 - $margin}]] \
                [clamp [expr {[tcl::mathop::+ {*}[lmap member $far {lindex $member 2}]] / [llength $far]}] \
                    [expr {$y0 + $margin}] [expr {$y1 - $margin}]]]
        }
    }

    # Column buffers on the spine, each taking up to clock_column_max_taps of its column's taps in order
    # from south to north, and the taps below them
    set column_taps [dict create]
    foreach tile [dict keys $planned] {
        dict lappend column_taps [lindex $tile 0] $tile
    }
    foreach column [lsort -integer [dict keys $column_taps]] {
        set tiles [lsort -command {apply {{a b} {
            expr {[lindex [dict get $::places $a] 1] < [lindex [dict get $::places $b] 1] ? -1 : 1}}}} \
            [dict get $column_taps $column]]
        set groups [expr {int(ceil([llength $tiles] / double($clock_column_max_taps)))}]
        set size [expr {int(ceil([llength $tiles] / double($groups)))}]
        set x [expr {([lindex $column_edges $column] + [lindex $column_edges [expr {$column + 1}]]) / 2}]
        for {set group 0} {$group < $groups} {incr group} {
            set name clock_column_${region}_$column[expr {$groups > 1 ? "_$group" : ""}]
            set buffer [add_buffer $dist_net {} $clock_column_cell $name $x $spine_y]
            set column_net [[output_of $buffer] getNet]
            lappend dist_nets $column_net
            foreach tile [lrange $tiles [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                lassign $tile column band part
                lassign [dict get $places $tile] tap_x tap_y
                set tap [add_buffer $column_net [lmap member [dict get $planned $tile] {lindex $member 0}] \
                    $clock_tap_cell clock_tap_${region}_${column}_$band$part $tap_x $tap_y]
                lappend taps $tap
                lappend tap_nets [[output_of $tap] getNet]
                puts [format "clock plan: %-26s %4d sinks at (%.1f, %.1f) um, from %s" [$tap getName] \
                    [llength [dict get $planned $tile]] [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] $name]
            }
        }
    }
}
foreach net $dist_nets {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}
puts "clock plan: [llength $taps] taps below [expr {[llength $branches] / 2}] branches"

detailed_placement
estimate_parasitics -placement

# Each tap drives its flops itself; the tree builder makes the cfg and tlm trees from their own roots
clock_tree_synthesis -clk_nets [lmap net [list $cfg_trunk $tlm_root] {$net getName}] \
    -buf_list $clock_tree_cells \
    -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew \
    -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tap_flops [dict create]
foreach tap $taps {
    dict set tap_flops $tap [flops_below [[output_of $tap] getNet]]
}
proc tap_arrivals {tap} {
    lmap pin [dict get $::tap_flops $tap] {get_property $pin arrival_max_rise}
}
proc tap_midrange {tap} {
    expr {[midrange [tap_arrivals $tap]] + [tap_lead $tap]}
}
proc report_taps {title} {
    foreach tap $::taps {
        set values [tap_arrivals $tap]
        lassign [spread $values] low high
        puts [format "%s: %-26s %-10s %4d flops, %6.1f to %6.1f ps, midrange %+5.1f ps from the target" $title \
            [$tap getName] [string map {_ASAP7_75t_L {}} [[$tap getMaster] getName]] [llength $values] $low $high \
            [expr {($low + $high) / 2.0 - $::clock_target_latency}]]
    }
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
report_taps tree
report_branches tree

# SRAM clocks, hung before balancing so that the gates see their final load. The SRAMs of a region take its
# gate, ahead of the distribution, through one buffer beside the gate; from there each SRAM has a buffer at
# the hub that drives the haul to a tap beside its clock pin. A tap on the distribution's column nets came
# 15 to 35 ps short of the lead after routing and loaded the column that serves the region's flops.
set macro_count 0
set macro_branches {}
set macro_roots [dict create]
foreach {iterm gate} $macro_clocks {
    regexp {u_gate_([a-z]+)} [$gate getName] -> region
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    lassign [$gate getLocation] gate_x gate_y
    if {![dict exists $macro_roots $region]} {
        set root [add_buffer [[output_of $gate] getNet] {} $clock_sram_root_cell sram_clock_root_$region \
            [expr {$gate_x - 3.0 * $dbu}] $gate_y]
        dict set macro_roots $region [[output_of $root] getNet]
    }
    set lead [expr {[[$macro getMaster] getName] eq $leak_sram ? $leak_sram_clock_lead : $sram_clock_lead}]
    set name sram_clock_[incr macro_count]
    set tap [add_buffer [dict get $macro_roots $region] [list $iterm] $clock_sram_cell ${name}_tap \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set near [add_buffer [dict get $macro_roots $region] [list [$tap findITerm A]] $clock_hub_cell ${name}_near \
        [expr {$gate_x - 6.0 * $dbu}] $gate_y]
    lappend macro_branches [list $macro] $region $lead $near [[output_of $tap] getNet]
}


# Early branches are brought up at the highest node whose whole subtree needs it, by drive first and then by
# delay cells: each gate's buffer and then each column buffer takes the cell that leaves its latest tap nearest
# clock_node_margin short of the target, so that the latest branches keep their cells. The margin covers what
# the placement estimate misses on the long distribution nets, which only the taps can take back after routing.
set node_taps [dict create]
foreach tap $taps {
    set column [[driver_of [[$tap findITerm A] getNet]] getInst]
    set dist [[driver_of [[$column findITerm A] getNet]] getInst]
    dict lappend node_taps $column $tap
    dict lappend node_taps $dist $tap
}
proc node_latest {node} {
    tcl::mathfunc::max {*}[lmap tap [dict get $::node_taps $node] {tap_midrange $tap}]
}
lassign $clock_tap_delay_cells bulk_cell bulk_lift rest_cell rest_lift
set delay_count 0
foreach {level cells} [list dist $clock_dist_trim_cells column $clock_column_trim_cells] {
    set pairs {}
    foreach node [dict keys $node_taps] {
        if {[string match clock_${level}_* [$node getName]]} {
            lappend pairs $node $node
        }
    }
    trim_sweep "$level drive" $pairs $cells [expr {$clock_target_latency - $clock_node_margin}] \
        {estimate_parasitics -placement} node_latest
    # A node whose latest tap is still early by more than a delay cell's lift takes delay cells in front of
    # it, each counted at its full lift, so that one cell lifts the whole subtree and its latest tap stays
    # at least clock_node_margin short of the target
    set inserted 0
    foreach {node same} $pairs {
        set gap [expr {$clock_target_latency - $clock_node_margin - [node_latest $node]}]
        set bulk [expr {max(0, int(floor($gap / $bulk_lift)))}]
        set rest [expr {max(0, int(floor(($gap - $bulk * $bulk_lift) / $rest_lift)))}]
        foreach {cell count} [list $bulk_cell $bulk $rest_cell $rest] {
            for {set index 0} {$index < $count} {incr index} {
                delay_before $node clock_delay $cell
            }
            incr inserted $count
        }
    }
    if {$inserted} {
        estimate_parasitics -placement
    }
    puts "balance: $inserted delay cells in front of the $level buffers"
}
foreach node [dict keys $node_taps] {
    puts [format "balance: %-26s %-8s latest tap %+5.1f ps from the target" [$node getName] \
        [string map {_ASAP7_75t_L {}} [[$node getMaster] getName]] [expr {[node_latest $node] - $clock_target_latency}]]
}

# A tap's drive lifts it first: each tap takes the cell that brings its flops nearest the target within the
# slew budget at its flops
set pairs {}
foreach tap $taps {
    lappend pairs $tap $tap
}
trim_sweep "tap drive lift" $pairs $clock_tap_trim_cells $clock_target_latency {estimate_parasitics -placement} \
    tap_checked

# Balancing to the planned latency. A tap whose flops come out later than the target is a fault of the
# plan at that tap: its drive goes to the strongest trim cell, and one still late is reported.
set first_delay [dict create]
set late {}
foreach tap $taps {
    if {[tap_midrange $tap] > $clock_target_latency + $clock_balance_tolerance} {
        swap_cell $tap [lindex $clock_tap_trim_cells end]
        lappend late $tap
    }
}
if {[llength $late]} {
    estimate_parasitics -placement
    foreach tap $late {
        if {[tap_midrange $tap] > $clock_target_latency + $clock_balance_tolerance} {
            set column [[driver_of [[$tap findITerm A] getNet]] getInst]
            swap_cell $column [lindex $clock_tap_trim_cells end]
            puts "balance: [$tap getName] late, its column buffer [$column getName] strengthened"
        }
    }
    estimate_parasitics -placement
}

# Coarse: delay cells in front of each tap, all taps in a round. The slow cells take the bulk of a tap's lift
# and the fast one the rest, each counted at more than it gives, so that no tap overshoots; the cell inserted
# last sits nearest the tap, where the fine trim picks its size.
for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    foreach tap $taps {
        set gap [expr {$clock_target_latency - [tap_midrange $tap]}]
        set bulk [expr {max(0, int(floor($gap / $bulk_lift)))}]
        set rest [expr {max(0, int(floor(($gap - $bulk * $bulk_lift) / $rest_lift + 0.5)))}]
        foreach {cell count} [list $bulk_cell $bulk $rest_cell $rest] {
            for {set index 0} {$index < $count} {incr index} {
                dict set first_delay $tap [delay_before $tap clock_delay $cell]
            }
            incr inserted $count
        }
    }
    if {$inserted == 0} {
        break
    }
    estimate_parasitics -placement
    puts "balance: round [expr {$round + 1}], $inserted delay cells"
}

detailed_placement
estimate_parasitics -placement

# Fine trim: each candidate drive for the taps, then each candidate for their first delay cell, twice; every
# tap keeps the one that brings its midrange nearest the target
foreach pass {1 2} {
    set untrimmed {}
    foreach tap $taps {
        if {$tap ni $late && abs([tap_midrange $tap] - $clock_target_latency) > $clock_balance_tolerance / 2.0} {
            lappend untrimmed $tap $tap
        }
    }
    if {[llength $untrimmed]} {
        trim_sweep "tap drive" $untrimmed $clock_tap_trim_cells $clock_target_latency \
            {estimate_parasitics -placement} tap_checked
    }
    set untrimmed {}
    foreach tap $taps {
        if {[dict exists $first_delay $tap]
                && abs([tap_midrange $tap] - $clock_target_latency) > $clock_balance_tolerance / 2.0} {
            lappend untrimmed $tap [dict get $first_delay $tap]
        }
    }
    if {[llength $untrimmed]} {
        trim_sweep "first delay cell" $untrimmed $clock_trim_cells $clock_target_latency \
            {estimate_parasitics -placement}
    }
}
set outside 0
foreach tap $taps {
    if {abs([tap_midrange $tap] - $clock_target_latency) > $clock_balance_tolerance} {
        incr outside
    }
}
puts "balance: $outside of [llength $taps] taps outside $clock_balance_tolerance ps of the target of $clock_target_latency ps"

# cfg_clk meets core_clk at the crossing registers: its flops are brought to core_clk's midrange by delay
# cells in front of the root buffer of its tree
proc all_midrange {clock} {
    set values {}
    dict for {key group} [branch_arrivals $clock] {
        lappend values {*}$group
    }
    midrange $values
}
proc delay_root {clock root target} {
    set step 18.0
    set last ""
    set gap [expr {$target - [all_midrange $clock]}]
    for {set round 0} {$round < 20 && $gap > $step / 2} {incr round} {
        set last [delay_before $root]
        estimate_parasitics -placement
        set next [expr {$target - [all_midrange $clock]}]
        set step [expr {max(5.0, $gap - $next)}]
        set gap $next
    }
    puts [format "balance: %s %.1f ps from core_clk's midrange" $clock [expr {-$gap}]]
    return $last
}
set core_midrange [all_midrange core_clk]
set cfg_delay [delay_root cfg_clk $cfg_driver $core_midrange]
if {$cfg_delay ne ""} {
    set best ""
    foreach cell $clock_trim_cells {
        swap_cell $cfg_delay $cell
        estimate_parasitics -placement
        set error [expr {abs([all_midrange cfg_clk] - $core_midrange)}]
        if {$best eq "" || $error < $best_error} {
            set best $cell
            set best_error $error
        }
    }
    swap_cell $cfg_delay $best
    estimate_parasitics -placement
    puts [format "trim: cfg_clk %.1f ps from core_clk's midrange" [expr {[all_midrange cfg_clk] - $core_midrange}]]
}

# tlm_clk's small tree ends about 160 ps before core_clk's. The two are asynchronous in func, but in shift
# scan_clk drives both through their root muxes, and the telemetry crossings then have a hold check with
# the core side late: the tlm flops are brought to core_clk's midrange at their root.
lassign [[driver_of $tlm_root] getInst] tlm_mux
lassign [$tlm_mux getLocation] x y
set tlm_driver [add_buffer $tlm_root [inputs_of $tlm_root] $clock_hub_cell tlm_clk_root $x $y]
estimate_parasitics -placement
delay_root tlm_clk $tlm_driver $core_midrange

# Each SRAM branch to its lead on the balanced flops of its region, by delay cells in front of its buffer
foreach {macros region lead buffer net} $macro_branches {
    set flops {}
    foreach tap $taps {
        if {[string match clock_tap_${region}_* [$tap getName]]} {
            lappend flops {*}[tap_arrivals $tap]
        }
    }
    set target [expr {[midrange $flops] - $lead}]
    set pins [get_pins -of_objects [sta_net $net] -filter "direction==input"]
    for {set round 0} {$round < 20} {incr round} {
        set error [expr {[lindex [spread [lmap pin $pins {get_property $pin arrival_max_rise}]] 0] - $target}]
        if {$error >= -$sram_clock_window} {
            break
        }
        delay_before $buffer
        estimate_parasitics -placement
    }
    foreach macro $macros {
        puts [format "macro %s: %+.1f ps from the planned lead of %.0f ps" [$macro getName] $error $lead]
    }
}

detailed_placement
estimate_parasitics -placement
report_taps balanced
report_branches balanced

# Arrivals by level against the plan's budget at SS
proc level_arrivals {pins} {
    spread [lmap pin $pins {get_property $pin arrival_max_rise}]
}
set levels [dict create gate_input {} dist {} tap {}]
foreach {region head} $branches {
    if {$region ne "free"} {
        dict set levels gate_input [concat [dict get $levels gate_input] [get_pins [$head getName]/CLK]]
    }
}
foreach inst [$block getInsts] {
    set level [lindex [split [$inst getName] _] 1]
    if {[string match clock_* [$inst getName]] && $level in {dist tap}} {
        set pin [get_pins -of_objects [sta_net [[output_of $inst] getNet]] -filter "direction==output"]
        dict set levels $level [concat [dict get $levels $level] $pin]
    }
}
set leaf_values {}
foreach tap $taps {
    lappend leaf_values {*}[tap_arrivals $tap]
}
foreach level {gate_input dist tap} {
    lassign [level_arrivals [dict get $levels $level]] low high
    puts [format "level %-10s %6.1f to %6.1f ps, budget %s ps" $level $low $high \
        [dict get $clock_level_budget SS $level]]
}
lassign [spread $leaf_values] low high
puts [format "level %-10s %6.1f to %6.1f ps, budget %s ps; skew %.1f ps" leaf $low $high \
    [dict get $clock_level_budget SS leaf] [expr {$high - $low}]]
report_clock_skew > $stage_dir/skew.rpt

# Timing with the tree: the constraints again, now with propagated clocks and port budgets at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
apply_crossing_margin $repair_hold_margin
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
