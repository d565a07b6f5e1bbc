# Steps that every layout stage shares

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/$::env(FLOW_STAGE)
file mkdir $stage_dir

proc read_libraries {corner} {
    foreach file [corner_libs $corner] {
        read_liberty $file
    }
}

proc load_stage {stage} {
    global build_dir design
    read_db $build_dir/$stage/$design.odb
}

proc save_stage {} {
    global stage_dir design
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
    write_verilog $stage_dir/$design.v
}

# Constraints. Each object query in the file is run again after reading, pattern by pattern,
# and one that matches nothing stops the stage.
proc read_constraints {file} {
    # The speed grade that constraints/speed_grade.sdc reads, from the build
    set ::speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1}]
    read_sdc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set unmatched {}
    foreach match [regexp -all -indices -inline {\[(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells)\s} $text] {
        lassign $match start
        if {[string index $text $start] ne "\["} {
            continue
        }
        set end $start
        while {[set end [string first "\]" $text [expr {$end + 1}]]] >= 0} {
            set command [string range $text [expr {$start + 1}] [expr {$end - 1}]]
            if {[info complete $command]} {
                break
            }
        }
        set words [uplevel #0 [list subst -nocommands $command]]
        set options {}
        set patterns {}
        for {set index 1} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $words [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [[lindex $words 0] {*}$options -quiet $pattern]]} {
                lappend unmatched "[lindex $words 0] $pattern"
            }
        }
    }
    if {[llength $unmatched]} {
        error "[file tail $file]: [join $unmatched {, }] match nothing"
    }
}

proc set_layout_parasitics {} {
    global rc_script signal_layers clock_layers
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Endpoints that no clock constrains. Those under a set_max_delay alone (the inputs of
# reset synchronizers) have a finite slack and pass; any other stops the stage.
proc check_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set missed {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            set pins [get_ports -quiet $name]
        }
        set bounded 0
        foreach path [find_timing_paths -to $pins -path_delay max] {
            if {[string is double -strict [get_property $path slack]]} {
                set bounded 1
            }
        }
        if {!$bounded} {
            lappend missed $name
        }
    }
    if {[llength $missed]} {
        error "[llength $missed] unconstrained endpoints, such as [lrange $missed 0 4]"
    }
    puts "endpoints: every endpoint is constrained"
}

# Every supply pin on the supply net of its kind, and every shape of the grid joined. The rails reach the
# cells only once they sit in rows, so before that the grid is checked as at the floorplan.
proc check_supplies {legal} {
    global stage_dir
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins off their supply net, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
        } else {
            check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid.rpt
        }
    }
    puts "supplies: every supply pin is on its net and the grid is joined"
}

# The crossings' margins for repair (clock_settings.tcl): the clocks' uncertainty raised on the paths between
# cfg_clk and core_clk, so that repair keeps the setup margin and, above the hold margin that it keeps
# everywhere (repair_margin), the crossing hold margin. Sign-off times the constraints as written.
proc apply_crossing_margin {{repair_margin 0}} {
    global crossing_setup_margin crossing_hold_margin crossing_capture_uncertainty crossing_hold_uncertainty
    set hold_raise [expr {max(0, $crossing_hold_margin - $repair_margin)}]
    foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
        set setup [expr {[dict get $crossing_capture_uncertainty $to] + $crossing_setup_margin}]
        set_clock_uncertainty -setup $setup -from [get_clocks $from] -to [get_clocks $to]
        set_clock_uncertainty -hold [expr {$crossing_hold_uncertainty + $hold_raise}] \
            -from [get_clocks $from] -to [get_clocks $to]
    }
    puts "crossing margin: setup uncertainty raised by $crossing_setup_margin ps, hold by $hold_raise ps\
        between cfg_clk and core_clk"
}

proc report_slack {name} {
    global stage_dir
    set report $stage_dir/$name
    report_worst_slack -max > $report.wns
    report_tns > $report.tns
    report_checks -path_delay max -group_path_count 5 -format end > $report.ends
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.paths
    report_worst_slack -min > $report.hold
    set wns [expr {min(0, [sta::worst_slack_cmd max]) * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "%s at SS: setup wns %.1f ps, tns %.1f ps; worst hold slack %.1f ps" $name $wns $tns $hold]
}

# Every input port that switches drives one buffer and nothing else. Repair can bypass or take away a port
# buffer, so this puts one back on any input whose net reaches other cells.
proc buffer_bare_inputs {buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        # Clock pins feed the root muxes, whose place the clock plan fixes
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || [string match *_clk [$bterm getName]]} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            continue
        }
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        insert_buffer -buffer_cell $buffer_cell -net $net
        incr added
    }
    puts "port buffers: $added inputs buffered again"
}

# Spare cells of an ECO (placement variant "spares"): a group of gates at every spare_pitch in x and y, on the
# row there, wherever no macro, keep-out or tap is in the way; fixed before global placement
proc place_spares {} {
    global spare_cells spare_pitch
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set occupied {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set margin [expr {[[$inst getMaster] isBlock] ? 3 * $dbu : 0}]
            lappend occupied [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set pitch [expr {round($spare_pitch * $dbu)}]
    set count 0
    set next_y 0
    foreach row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y < $next_y} {
            continue
        }
        set next_y [expr {$row_y + $pitch}]
        set site [[$row getSite] getWidth]
        set row_end [[$row getBBox] xMax]
        for {set x [expr {$row_x + $pitch / 2}]} {$x < $row_end} {incr x $pitch} {
            set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
            set width 0
            foreach cell $spare_cells {
                incr width [[$db findMaster $cell] getWidth]
            }
            set box [list $x $row_y [expr {$x + $width}] [expr {$row_y + [[$row getSite] getHeight]}]]
            if {[lindex $box 2] > $row_end} {
                continue
            }
            set clear 1
            foreach other $occupied {
                if {[lindex $box 0] < [lindex $other 2] && [lindex $box 2] > [lindex $other 0]
                        && [lindex $box 1] < [lindex $other 3] && [lindex $box 3] > [lindex $other 1]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set cell_x $x
            foreach cell $spare_cells {
                set inst [odb::dbInst_create $block [$db findMaster $cell] spare_[incr count]]
                $inst setOrient [$row getOrient]
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                $inst setDoNotTouch 1
                incr cell_x [[$inst getMaster] getWidth]
            }
            lappend occupied $box
        }
    }
    puts "spares: $count cells"
}
