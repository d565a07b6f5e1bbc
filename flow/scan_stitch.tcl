# Scan chains, stitched by location after global placement

source [file join [file dirname [info script]] common.tcl]

load_stage place
read_libraries SS
read_constraints constraints/func.sdc
set_layout_parasitics

set block [ord::get_db_block]

# Clock domain of every scan flop, as the functional constraints time it
set domain {}
foreach clock $scan_domains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan_stitch: $name has no clock of [join $scan_domains {, }]"
    }
    lappend flops $name
}

proc related {a b} {
    global related_clocks
    if {$a eq $b} {
        return 1
    }
    foreach group $related_clocks {
        if {$a in $group && $b in $group} {
            return 1
        }
    }
    return 0
}

# The source of a pin's net, through buffers and inverters: an instance name, port:NAME, or empty
proc source_of {iterm} {
    for {set step 0} {$step < 4} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1 || [$inst findITerm SI] ne "NULL"} {
            return [$inst getName]
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# A synchronizer's first stage samples a port or a flop of an unrelated clock. It goes right before its
# second stage in a chain, so that its output still feeds one flop only and no chain ends on it.
set first_stages {}
foreach name $flops {
    set from [source_of [[$block findInst $name] findITerm D]]
    if {[string match port:* $from]} {
        if {[string range $from 5 end] in $asynchronous_ports} {
            dict set first_stages $name 1
        }
    } elseif {[dict exists $domain $from] && ![related [dict get $domain $from] [dict get $domain $name]]} {
        dict set first_stages $name 1
    }
}
set second_of {}
foreach name $flops {
    set from [source_of [[$block findInst $name] findITerm D]]
    if {[dict exists $first_stages $from] && [dict get $domain $from] eq [dict get $domain $name]} {
        dict set second_of $from $name
    }
}
puts "scan_stitch: [llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"

# Units of one flop, or a first stage with its second
set followers [dict values $second_of]
set units {}
foreach name $flops {
    if {$name in $followers} {
        continue
    }
    set unit [list $name]
    if {[dict exists $second_of $name]} {
        lappend unit [dict get $second_of $name]
    }
    set location [[$block findInst $name] getLocation]
    lappend units [list [lindex $location 0] [lindex $location 1] $unit]
}

# Chains from west to east, each over a stripe with an equal share of the flops
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(10 * $dbu)}]
set units [lsort -integer -index 0 $units]
set share [expr {double([llength $flops]) / $scan_chains}]
set stripes [lrepeat $scan_chains {}]
set count 0
foreach unit $units {
    set chain [expr {min($scan_chains - 1, int($count / $share))}]
    lset stripes $chain [concat [lindex $stripes $chain] [list $unit]]
    incr count [llength [lindex $unit 2]]
}

# Clock branch of a flop: the clock gate in front of it, through buffers and inverters, or empty for
# a flop on the ungated tree of its clock
proc clock_branch {inst} {
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 8} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}
set branch {}
foreach name $flops {
    dict set branch $name [clock_branch [$block findInst $name]]
}

# Within a stripe: domain by domain and, in each, branch by branch, each part a serpentine over bands of
# 10 um that runs north and south in turn. Flops behind different gates share only the trunk above the
# gates, so a hop between them sees the skew of the two trees with little common path to credit, and
# each such hop took hold buffers; ordered this way a chain crosses between branches a few times only.
proc serpentine {units band reverse} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $unit 2]]
    }
    set order {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $unit 2]
    }
    if {$reverse} {
        set order [lreverse $order]
    }
    concat {*}$order
}
set chains {}
foreach stripe $stripes {
    set chain {}
    set parts 0
    foreach clock $scan_domains {
        set part [lmap unit $stripe {
            expr {[dict get $domain [lindex $unit 2 0]] eq $clock ? $unit : [continue]}
        }]
        set gates [lsort -unique [lmap unit $part {dict get $branch [lindex $unit 2 0]}]]
        foreach gate $gates {
            set group [lmap unit $part {
                expr {[dict get $branch [lindex $unit 2 0]] eq $gate ? $unit : [continue]}
            }]
            lappend chain {*}[serpentine $group $band [expr {$parts % 2}]]
            incr parts
        }
    }
    if {[dict exists $first_stages [lindex $chain end]]} {
        error "scan_stitch: a chain would end on the synchronizer stage [lindex $chain end]"
    }
    lappend chains $chain
}

# Nets and cells
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}
proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}
proc port_net {port} {
    [[ord::get_db_block] findBTerm $port] getNet
}

# The cells that held a port at 0: a tie cell, perhaps behind buffers, each with no other load
proc remove_tie_chain {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set cells [lmap iterm [$net getITerms] {$iterm getInst}]
        if {[llength $cells] != 1} {
            return
        }
        set cell [lindex $cells 0]
        set master [[$cell getMaster] getName]
        set next "NULL"
        if {[string match BUF* $master]} {
            set next [[$cell findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            error "scan_stitch: a scan output was held by [$cell getName], not a tie cell"
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $next
    }
}

# test_mode reaches its loads through the port buffer that placement gave it
set test_mode [port_net test_mode]
foreach iterm [$test_mode getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $buffer_cell} {
        set test_mode [[$inst findITerm Y] getNet]
    }
}

set lockups 0
set report [open $stage_dir/chains.rpt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [lindex $chains $index]

    # Head on scan_in
    set head [$block findInst [lindex $chain 0]]
    [$head findITerm SI] connect [port_net scan_in\[$index\]]

    # Links, with a lockup latch on the launching clock wherever the chain changes domain
    set previous $head
    foreach name [lrange $chain 1 end] {
        set flop [$block findInst $name]
        set from [dict get $domain [$previous getName]]
        set to [dict get $domain $name]
        if {$from eq $to} {
            [$flop findITerm SI] connect [output_net $previous]
        } else {
            set latch [add_cell $lockup_cell scan_lockup_$index\_$lockups [$previous getLocation]]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect [output_net $previous]
            # The net takes its own name, since Verilog readers refuse a net named like an instance
            set net [odb::dbNet_create $block scan_lockup_$index\_$lockups\_q]
            [$latch findITerm Q] connect $net
            [$flop findITerm SI] connect $net
            incr lockups
        }
        set previous $flop
    }

    # Tail on scan_out, held at 0 outside test mode. The port leaves the tie cell that held it.
    set port [$block findBTerm scan_out\[$index\]]
    set tied [$port getNet]
    $port disconnect
    set out [odb::dbNet_create $block scan_out_$index]
    $port connect $out
    remove_tie_chain $tied
    # The gate stands at its port, beside the test_mode pin, so that held net stays short
    set box [$port getBBox]
    set gate [add_cell $scan_out_gate scan_out_gate_$index [list [$box xMin] [$box yMin]]]
    [$gate findITerm A] connect [output_net $previous]
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out

    set clocks [lsort -unique [lmap name $chain {dict get $domain $name}]]
    set hops 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[dict get $branch $from] ne [dict get $branch $to]} {
            incr hops
        }
    }
    puts $report [format "chain %d: %d flops, clocks %s, %d hops between branches, head %s, tail %s" \
        $index [llength $chain] [join $clocks ,] $hops [lindex $chain 0] [lindex $chain end]]
}
close $report
puts "scan_stitch: $scan_chains chains, $lockups lockup latches"

# Port buffers on the scan ports, which carried no logic until now
for {set index 0} {$index < $scan_chains} {incr index} {
    foreach {port name} [list scan_in\[$index\] scan_in_buffer_$index scan_out\[$index\] scan_out_buffer_$index] {
        set bterm [$block findBTerm $port]
        insert_buffer -buffer_cell $buffer_cell -net [$bterm getNet] -buffer_name $name -net_name $name
        # scan_in is held in func, and repair would take the buffer of a held net away again
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

global_connect
check_supplies 0
check_endpoints $stage_dir/endpoints.rpt

estimate_parasitics -placement
report_slack stitched
save_stage

# The shift constraints name the scan ports, which exist in full only from here on
read_constraints constraints/shift.sdc
