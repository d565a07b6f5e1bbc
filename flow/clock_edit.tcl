# Clock tree edits shared by the tree stage, the routed clock trim and the ECO round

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

proc swap_cell {inst cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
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

proc sta_net {net} {
    get_nets [string map {\\ {} [ \\[ ] \\]} [$net getName]]
}

# Flop clock pins below a net, through the tree's buffers
proc flops_below {net} {
    set pins {}
    set queue [list [sta_net $net]]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach pin [get_pins -quiet -of_objects $current -filter "direction==input"] {
            if {[get_property $pin is_register_clock]} {
                if {![is_macro_pin $pin]} {
                    lappend pins $pin
                }
                continue
            }
            foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                set next [get_nets -quiet -of_objects $out]
                if {$next ne ""} {
                    lappend queue $next
                }
            }
        }
    }
    return $pins
}

proc midrange {values} {
    lassign [spread $values] low high
    expr {($low + $high) / 2.0}
}

# A delay cell in front of a buffer, which keeps its drive and its place
proc delay_before {inst {prefix clock_delay} {cell ""}} {
    global delay_count clock_delay_cell
    if {$cell eq ""} {
        set cell $clock_delay_cell
    }
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    lassign [$inst getLocation] x y
    add_buffer [$input getNet] [list $input] $cell ${prefix}_[incr delay_count] $x $y
}

# A delay cell taken out again, its loads back on its input net
proc remove_delay {delay} {
    set input_net [[$delay findITerm A] getNet]
    set output_net [[output_of $delay] getNet]
    foreach iterm [inputs_of $output_net] {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
}

# Trim sweep: every candidate cell on each instance of the {tap instance} pairs, timed after the refresh
# script; each instance keeps the cell that brings the measure of its tap (by default the midrange of the
# tap's flops) nearest the target
proc trim_sweep {title pairs cells target refresh {measure tap_midrange}} {
    set best [dict create]
    foreach cell $cells {
        foreach {tap inst} $pairs {
            swap_cell $inst $cell
        }
        uplevel #0 $refresh
        foreach {tap inst} $pairs {
            set error [expr {abs([$measure $tap] - $target)}]
            if {![dict exists $best $inst] || $error < [lindex [dict get $best $inst] 1]} {
                dict set best $inst [list $cell $error]
            }
        }
    }
    foreach {tap inst} $pairs {
        swap_cell $inst [lindex [dict get $best $inst] 0]
    }
    uplevel #0 $refresh
    puts "trim: $title on [expr {[llength $pairs] / 2}] instances"
}

# A tap's midrange, or for a drive that leaves a flop's clock slower than the tap's slew budget a figure above
# any target, which is least for the sharpest edge
proc tap_checked {tap} {
    set kind [expr {[regexp {_(tight|input)} [$tap getName]] ? "tight" : "ordinary"}]
    set budget [dict get $::clock_tap_slew $kind]
    set worst [tcl::mathfunc::max {*}[lmap pin [dict get $::tap_flops $tap] {get_property $pin slew_max}]]
    if {$worst > $budget} {
        return [expr {1e6 + $worst}]
    }
    tap_midrange $tap
}

# Routed trim: the taps, their flops, and the delay cells in front of each, nearest first
proc find_taps {} {
    set ::taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_tap_* [$inst getName]]} {
            lappend ::taps $inst
        }
    }
    set ::taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::taps]
    set ::tap_flops [dict create]
    foreach tap $::taps {
        dict set ::tap_flops $tap [flops_below [[output_of $tap] getNet]]
    }
}
proc tap_midrange {tap} {
    expr {[midrange [lmap pin [dict get $::tap_flops $tap] {get_property $pin arrival_max_rise}]] + [tap_lead $tap]}
}
# The evt_vec capture taps are balanced clock_input_lead ahead of the target, so that the input hold at the
# evt_vec ports, timed from the mean clock arrival, takes fewer buffers. A tap's midrange is read with its lead
# added, so that every step aims all taps at the one target.
proc tap_lead {tap} {
    expr {[string match *_input* [$tap getName]] ? $::clock_input_lead : 0.0}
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
    return $outside
}
# Coarse: a tap later than the target gives up delay cells, nearest first, until it is no longer late,
# each worth what it added on the extracted wires; an early tap takes delay cells, counted at the step
# that a delay cell adds. What is left is for the fine trim, whose slower cells can take back an overshoot.
proc coarse_round {round} {
    global taps clock_routed_target clock_balance_tolerance clock_trim_step clock_trim_delay_cell stage_dir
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
            delay_before $tap clock_trim_delay $clock_trim_delay_cell
            incr added
        }
    }
    puts "clock trim: $removed delay cells removed, $added added"
    legalize_changed $masters
    reroute_changed $before clock_trim
    extract_corners $stage_dir/coarse_$round.spef
    report_trim coarse_$round
}

# cfg_clk and tlm_clk after the taps' trim: the nearest delay cell in front of each root takes the size that
# brings its clock's midrange nearest core_clk's on the extracted wires, as the tree stage left them before
# routing moved the taps to the routed target
proc clock_midrange {clock} {
    set values {}
    dict for {key group} [branch_arrivals $clock] {
        lappend values {*}$group
    }
    midrange $values
}
proc root_round {round} {
    global clock_trim_cells stage_dir
    set before [net_pins]
    set masters [cell_masters]
    global_route -start_incremental
    set core [clock_midrange core_clk]
    foreach {clock root} {cfg_clk cfg_clk_root tlm_clk tlm_clk_root} {
        set chain [delay_chain [[ord::get_db_block] findInst $root]]
        set start [expr {[clock_midrange $clock] - $core}]
        if {![llength $chain]} {
            puts [format "clock trim: %s %+.1f ps from core_clk's midrange, no delay cell at its root" $clock $start]
            continue
        }
        set nearest [lindex $chain 0]
        set best ""
        foreach cell $clock_trim_cells {
            swap_cell $nearest $cell
            set error [expr {abs([clock_midrange $clock] - $core)}]
            if {$best eq "" || $error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        swap_cell $nearest $best
        puts [format "clock trim: %s %+.1f ps from core_clk's midrange, %+.1f ps with %s nearest its root" $clock \
            $start [expr {[clock_midrange $clock] - $core}] [string map {_ASAP7_75t_L {}} $best]]
    }
    legalize_changed $masters
    reroute_changed $before clock_trim
    extract_corners $stage_dir/root_$round.spef
    report_trim root_$round
}

# Fine: each candidate for the nearest delay cell of every tap outside the tolerance or over its slew budget on
# the routed wires, then each candidate drive for the tap within that budget, timed on the same wires; every tap
# keeps the one that brings it nearest the target.
# An early tap with no delay cell, which less than a cell's lift short of the target the coarse rounds leave
# alone, takes one first, and gives it up again where the sweeps end farther from the target.
proc fine_round {round} {
    global taps clock_routed_target clock_balance_tolerance clock_trim_cells clock_tap_trim_cells stage_dir
    global clock_trim_delay_cell
    set before [net_pins]
    set masters [cell_masters]
    global_route -start_incremental
    set tried [dict create]
    foreach tap $taps {
        set error [expr {[tap_midrange $tap] - $clock_routed_target}]
        if {$error < -$clock_balance_tolerance && ![llength [delay_chain $tap]]} {
            dict set tried $tap [list [expr {abs($error)}] \
                [delay_before $tap clock_trim_delay $clock_trim_delay_cell]]
        }
    }
    foreach {title cells} [list "nearest delay cell" $clock_trim_cells "tap drive" $clock_tap_trim_cells \
            "nearest delay cell" $clock_trim_cells] {
        set pairs {}
        foreach tap $taps {
            if {abs([tap_midrange $tap] - $clock_routed_target) <= $clock_balance_tolerance / 2.0
                    && [tap_checked $tap] < 1e6} {
                continue
            }
            if {$title eq "tap drive"} {
                lappend pairs $tap $tap
            } elseif {[llength [set chain [delay_chain $tap]]]} {
                lappend pairs $tap [lindex $chain 0]
            }
        }
        if {[llength $pairs]} {
            trim_sweep $title $pairs $cells $clock_routed_target {} \
                [expr {$title eq "tap drive" ? "tap_checked" : "tap_midrange"}]
        }
    }
    set kept 0
    dict for {tap entry} $tried {
        lassign $entry before_error delay
        if {abs([tap_midrange $tap] - $clock_routed_target) >= $before_error} {
            remove_delay $delay
        } else {
            incr kept
        }
    }
    if {[dict size $tried]} {
        puts "clock trim: $kept of [dict size $tried] early taps with no delay cell keep the one they took"
    }
    legalize_changed $masters
    reroute_changed $before clock_trim
    extract_corners $stage_dir/fine_$round.spef
    report_trim fine_$round
}

