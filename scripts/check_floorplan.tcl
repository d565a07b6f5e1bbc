# Holds the floorplan and the stitched placement to the layout settings and the scan targets.
# openroad -exit scripts/check_floorplan.tcl, with CHECK_FLOORPLAN_DEF and CHECK_PLACED_DEF set.

source flow/settings.tcl

set failures {}
proc miss {text} {
    global failures
    lappend failures $text
    puts "MISS  $text"
}
proc pass {text} {
    puts "ok    $text"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc area_of {inst} {
    set box [$inst getBBox]
    expr {[microns [$box getDX]] * [microns [$box getDY]]}
}
proc corners {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
# Class of an instance: macro, tap, endcap, fill, decap or cell
proc class_of {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        return macro
    }
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return [expr {[string match PHY_EDGE* [$inst getName]] || [string match ENDCAP* $type] ? "endcap" : "tap"}]
    }
    if {$type eq "CORE_SPACER" || [string match FILL* [$master getName]]} {
        return fill
    }
    if {[string match DECAP* [$master getName]]} {
        return decap
    }
    return cell
}

# Starting utilization and outline, from the floorplan
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    if {[class_of $inst] in {cell macro}} {
        set used [expr {$used + [area_of $inst]}]
    }
}
set start [expr {$used / $core_area}]
if {abs($start - $utilization) <= 0.01} {
    pass [format "starting utilization %.1f%%" [expr {100 * $start}]]
} else {
    miss [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
}
set floorplan_die [corners [$block getDieArea]]
odb::dbChip_destroy [[ord::get_db] getChip]

# Everything else on the placed, stitched design
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[corners $die] ne $floorplan_die} {
    miss "the die moved after the floorplan"
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect) <= 0.02} {
    pass [format "core %.2f x %.2f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]
} else {
    miss [format "aspect %.3f, not %.2f" $ratio $aspect]
}

# Macros: orientation, inside the die, no overlap, and no other cell in their keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[class_of $inst] ne "macro"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY MX R180}} {
        miss "$name has orientation $orientation; only R0, MY, MX and R180 are allowed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        miss "$name lies outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is not fixed ([$inst getPlacementStatus])"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    foreach other $macros {
        lassign $other other_name u0 v0 u1 v1
        if {$other_name ne $name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            miss "$name overlaps $other_name"
        }
    }
    lassign [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]] k0 l0 k1 l1
    foreach inst [$block getInsts] {
        if {[class_of $inst] eq "macro" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $k1 && $k0 < [$box xMax] && [$box yMin] < $l1 && $l0 < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                miss "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {[llength $macros] != 9} {
    miss "[llength $macros] macros, not 9"
} elseif {!$intruders} {
    pass "9 macros mirrored or upright, inside the die, apart, with clear keep-outs"
}

# Pins by edge; the AXI and south pins between the middle pair of macros in their row
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set top_edge [tcl::mathfunc::max 0 {*}[lmap macro $macros {lindex $macro 4}]]
set north_row [lsort -integer -index 1 [lmap macro $macros {expr {[lindex $macro 4] == $top_edge ? $macro : [continue]}}]]
set slack [$block getDbUnitsPerMicron]
if {[llength $north_row] == 4} {
    set gap_left [expr {[lindex $north_row 1 3] - $slack}]
    set gap_right [expr {[lindex $north_row 2 1] + $slack}]
} else {
    miss "[llength $north_row] macros in the north row, not 4"
    set gap_left [$die xMin]
    set gap_right [$die xMax]
}
set wrong 0
set expected {}
foreach {edge patterns} [list west $west_pins east $east_pins north $north_pins south [concat $south_pins $centre_pins]] {
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && ![dict exists $expected [$bterm getName]]} {
                dict set expected [$bterm getName] $edge
                incr matched
            }
        }
        if {!$matched} {
            miss "no pin matches $pattern"
            incr wrong
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $expected $name]} {
        miss "$name has no edge in the settings"
        incr wrong
        continue
    }
    set edge [dict get $expected $name]
    set side [edge_of $bterm]
    set box [$bterm getBBox]
    if {$side ne $edge} {
        miss "$name is on the $side edge, not $edge"
        incr wrong
    } elseif {$edge in {north south} && ([$box xMin] < $gap_left || [$box xMax] > $gap_right)} {
        miss "$name lies outside the $edge gap"
        incr wrong
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $routing_top] getRoutingLevel]} {
                miss "$name has a shape above $routing_top"
                incr wrong
            }
        }
    }
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach port $centre_pins {
    if {[$block findBTerm $port] eq "NULL"} {
        continue
    }
    set box [[$block findBTerm $port] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 2 * [$block getDbUnitsPerMicron]} {
        miss "$port is not at the centre of the south edge"
        incr wrong
    }
}
if {!$wrong} {
    pass "signal pins on their edges and gaps, clocks at the south centre, none above $routing_top"
}

# Routing layers: signals between M1 and the top layer
lassign [split $signal_layers -] bottom_layer top_layer
set tech [$block getTech]
if {[[$tech findLayer $bottom_layer] getRoutingLevel] >= 1 && $top_layer eq $routing_top && $routing_top eq "M7"} {
    pass "signal layers $signal_layers, clock layers $clock_layers"
} else {
    miss "signal layers $signal_layers leave M1 to M7"
}

# Scan chains, traced from each scan_in to a scan_out through scan pins and lockup latches.
# Repair may have put buffers and inverters on any link.
proc loads_of {net} {
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
# The kit's buffers and inverters, the clock inverters (CKINVDC) among them, which setup repair also uses
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]
        || [string match CKINVDC* $master]}
}
# The scan pins, lockup latch inputs and scan-out gates that a net reaches through buffers and inverters
proc links_from {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {[llength [$net getBTerms]] && $depth > 0} {
                lappend found [list port [lindex [$net getBTerms] 0]]
            }
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[string match scan_lockup* [$inst getName]] && $pin eq "D"} {
                    lappend found [list lockup $inst]
                } elseif {[string match scan_out_gate* [$inst getName]]} {
                    lappend found [list gate $inst]
                } elseif {[is_buffer $inst]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return $found
}
set lengths {}
set chained 0
set lockups 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm scan_in\[$index\]]
    set net [expr {$port eq "NULL" ? "" : [$port getNet]}]
    set length 0
    set end ""
    while {$net ne ""} {
        set links [lmap link [links_from $net] {expr {[lindex $link 0] ne "port" ? $link : [continue]}}]
        set net ""
        if {[llength $links] != 1} {
            set end "[llength $links] links"
            break
        }
        lassign [lindex $links 0] kind inst
        switch $kind {
            flop {
                incr length
                set net [[$inst findITerm QN] getNet]
            }
            lockup {
                incr lockups
                set net [[$inst findITerm Q] getNet]
            }
            gate {
                set ports [lmap link [links_from [[$inst findITerm Y] getNet]] {
                    expr {[lindex $link 0] eq "port" ? [[lindex $link 1] getName] : [continue]}
                }]
                set end [join $ports]
            }
        }
        if {$net eq "NULL"} {
            set net ""
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        miss "chain $index from scan_in\[$index\] ends at '$end' after $length flops, not at scan_out\[$index\]"
    }
    lappend lengths $length
    incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {!$scan_flops} {
    miss "no scan flop"
} elseif {$chained != $scan_flops} {
    miss "the chains hold $chained of $scan_flops scan flops"
} elseif {$longest - $shortest > 2} {
    miss "chains of $shortest to $longest flops are not balanced"
} else {
    pass "$scan_chains chains of $shortest to $longest flops hold all $scan_flops scan flops, with $lockups lockup latches"
}

# Instance counts by class; placed cells as sign-off counts them, without taps, end caps, fill and decap
set counts {cell 0 tap 0 endcap 0 fill 0 decap 0 macro 0}
set cell_area 0.0
foreach inst [$block getInsts] {
    set class [class_of $inst]
    dict incr counts $class
    if {$class eq "cell"} {
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}
puts [format "count placed cells %d (%.1f um2), taps %d, end caps %d, fill %d, decap %d, macros %d" \
    [dict get $counts cell] $cell_area [dict get $counts tap] [dict get $counts endcap] \
    [dict get $counts fill] [dict get $counts decap] [dict get $counts macro]]

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] misses"
    exit 1
}
puts "check_floorplan: all targets met"
