# Global placement, timing-driven, then port buffers and electrical repair

source [file join [file dirname [info script]] common.tcl]

load_stage scan_insert
read_libraries SS
read_constraints constraints/func.sdc
set_layout_parasitics
set_dont_use $layout_dont_use

# The layout steps leave scan_en free, so that repair builds its tree and later hold repair sees the shift paths.
# Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

if {$placement_variant eq "spares"} {
    place_spares
}
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Ports and electrical limits
estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
# test_mode is held in every mode, so buffer_ports passes it by; its loads still want a driver of their own
insert_buffer -buffer_cell $buffer_cell -net [[[ord::get_db_block] findBTerm test_mode] getNet] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
# Repair would take buffers on held or unclocked inputs away again, so every port buffer stays
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $buffer_cell} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# Output stages at their pins (settings.tcl): from each port back through its buffer and the buffers and
# inverters before it to the flop, every cell moves inside the core edge at the pin's height, in order,
# and the flop and the port buffer take the given kinds. Legalization puts them in the nearest free sites.
proc pin_output_stage {port} {
    global pinned_output_flop pinned_output_buffer buffer_cell
    set db [ord::get_db]
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [[$block getCoreArea] xMax]
    set net [$bterm getNet]
    set chain {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "pinned output $port: no driver on [$net getName]"
        }
        lappend chain $driver
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            break
        }
        if {![string match BUF* $master] && ![string match INV* $master] || [llength $chain] > 6} {
            error "pinned output $port: [$driver getName] ($master) is neither a buffer, an inverter nor a flop"
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        if {$master eq $buffer_cell && $pinned_output_buffer ne ""} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $pinned_output_buffer]
            $inst setDoNotTouch $kept
        } elseif {[string match SDF* $master] && $pinned_output_flop ne ""} {
            $inst swapMaster [$db findMaster $pinned_output_flop]
        }
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    puts "pinned output $port: [join [lmap inst $chain {string cat [$inst getName] " (" [[$inst getMaster] getName] ")"}] {, }]"
}
foreach pattern $pinned_output_ports {
    foreach port [get_ports $pattern] {
        pin_output_stage [get_full_name $port]
    }
}

repair_design
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]

global_connect
check_supplies 0

# Timing as sign-off reads the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_slack global_place
report_design_area
save_stage
