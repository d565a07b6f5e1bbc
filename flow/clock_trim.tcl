# Clock trim on the routed block: every tap's flops to the routed target latency at SS, on extracted wires

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] clock_edit.tcl]

read_corners $signoff_corners
load_stage route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set block [ord::get_db_block]
extract_corners $stage_dir/before.spef

# Taps, their flops, and the delay cells in front of each, nearest first
set taps {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
        lappend taps $inst
    }
}
set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
set tap_flops [dict create]
foreach tap $taps {
    dict set tap_flops $tap [flops_below [[output_of $tap] getNet]]
}
proc tap_midrange {tap} {
    midrange [lmap pin [dict get $::tap_flops $tap] {get_property $pin arrival_max_rise}]
}
proc delay_chain {tap} {
    set chain {}
    set inst $tap
    while {1} {
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match clock_*delay_* [[$driver getInst] getName]]} {
            return $chain
        }
        set inst [$driver getInst]
        lappend chain $inst
    }
}
proc pin_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}
proc report_trim {title} {
    global taps clock_routed_target clock_balance_tolerance
    set values {}
    set outside 0
    foreach tap $taps {
        set middle [tap_midrange $tap]
        if {abs($middle - $clock_routed_target) > $clock_balance_tolerance} {
            incr outside
        }
        lappend values {*}[lmap pin [dict get $::tap_flops $tap] {get_property $pin arrival_max_rise}]
        puts [format "%s: %-28s %d delay cells, midrange %+5.1f ps from the target" $title [$tap getName] \
            [llength [delay_chain $tap]] [expr {$middle - $clock_routed_target}]]
    }
    lassign [spread $values] low high
    puts [format "%s: flops %.1f to %.1f ps at SS, %d of %d taps outside %.0f ps of %.0f ps" $title $low $high \
        $outside [llength $taps] $clock_balance_tolerance $clock_routed_target]
}
report_trim routed

remove_fillers
set delay_count 0

proc trim_sweep {title pairs cells} {
    global clock_routed_target
    set best [dict create]
    foreach cell $cells {
        foreach {tap inst} $pairs {
            swap_cell $inst $cell
        }
        foreach {tap inst} $pairs {
            set error [expr {abs([tap_midrange $tap] - $clock_routed_target)}]
            if {![dict exists $best $tap] || $error < [lindex [dict get $best $tap] 1]} {
                dict set best $tap [list $cell $error]
            }
        }
    }
    foreach {tap inst} $pairs {
        swap_cell $inst [lindex [dict get $best $tap] 0]
    }
    puts "clock trim: $title on [expr {[llength $pairs] / 2}] taps"
}

# Coarse: a tap later than the target gives up delay cells, nearest first, until it is no longer late,
# each worth what it added on the extracted wires; an early tap takes delay cells, counted at the step
# that a delay cell adds. What is left is for the fine trim, whose slower cells can take back an overshoot.
proc coarse_round {round} {
    global taps clock_routed_target clock_balance_tolerance clock_trim_step stage_dir
    set before [net_pins]
    set masters [cell_masters]
    global_route -start_incremental
    set plan [dict create]
    foreach tap $taps {
        set middle [tap_midrange $tap]
        set chain [delay_chain $tap]
        set best 0
        set tap_arrival [pin_arrival $tap A]
        for {set count 1} {$count <= [llength $chain]
                && $middle > $clock_routed_target + $clock_balance_tolerance} {incr count} {
            set best $count
            set middle [expr {$middle - ($tap_arrival - [pin_arrival [lindex $chain [expr {$count - 1}]] A])}]
            set tap_arrival [pin_arrival [lindex $chain [expr {$count - 1}]] A]
        }
        if {$best == 0} {
            set best [expr {-max(0, int(floor(($clock_routed_target - $middle) / $clock_trim_step + 0.5)))}]
        }
        dict set plan $tap [list $best $chain]
    }
    set removed 0
    set added 0
    dict for {tap entry} $plan {
        lassign $entry count chain
        if {$count > 0} {
            set input_net [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
            set load [$tap findITerm A]
            $load disconnect
            $load connect $input_net
            foreach delay [lrange $chain 0 [expr {$count - 1}]] {
                set output_net [[output_of $delay] getNet]
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $output_net
                incr removed
            }
        }
        for {set index 0} {$index < -$count} {incr index} {
            delay_before $tap clock_trim_delay
            incr added
        }
    }
    puts "clock trim: $removed delay cells removed, $added added"
    legalize_changed $masters
    reroute_changed $before clock_trim
    extract_corners $stage_dir/coarse_$round.spef
    report_trim coarse_$round
}

# Fine: each candidate for the nearest delay cell of every tap outside the tolerance, then each candidate
# drive for the tap, timed on the same wires; every tap keeps the one that brings it nearest the target
proc fine_round {round} {
    global taps clock_routed_target clock_balance_tolerance clock_trim_cells clock_tap_trim_cells stage_dir
    set before [net_pins]
    set masters [cell_masters]
    global_route -start_incremental
    foreach {title cells} [list "nearest delay cell" $clock_trim_cells "tap drive" $clock_tap_trim_cells \
            "nearest delay cell" $clock_trim_cells] {
        set pairs {}
        foreach tap $taps {
            if {abs([tap_midrange $tap] - $clock_routed_target) <= $clock_balance_tolerance / 2.0} {
                continue
            }
            if {$title eq "tap drive"} {
                lappend pairs $tap $tap
            } elseif {[llength [set chain [delay_chain $tap]]]} {
                lappend pairs $tap [lindex $chain 0]
            }
        }
        if {[llength $pairs]} {
            trim_sweep $title $pairs $cells
        }
    }
    legalize_changed $masters
    reroute_changed $before clock_trim
    extract_corners $stage_dir/fine_$round.spef
    report_trim fine_$round
}

foreach {kind round} $clock_trim_rounds {
    ${kind}_round $round
}

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/placement.rpt
check_supplies 1

extract_corners $stage_dir/after.spef
report_trim trimmed
save_stage
