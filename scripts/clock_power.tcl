# Power at TT and the clock network's part of it, from a layout's DEF and extracted parasitics

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

proc fail {message} {
    puts "clock power: FAIL, $message"
    exit 1
}

if {[catch {load_timing TT} message]} {
    fail "the layout could not be loaded: $message"
}

if {![llength [all_clocks]]} {
    fail "the constraints define no clock"
}

# No workload activity reaches this session. Every pin off the clock network toggles 0.1 times a core_clk
# period at duty 0.5, and every clock pin at its clock's period, so each clock gate counts as open.
set data_activity 0.1
set_power_activity -global -activity $data_activity -duty 0.5

# Cells that pass a clock on, and the register clock pins it reaches, from the clock's source port
proc walk_clock {clock_name} {
    set cells [dict create]
    set sinks {}
    set queue {}
    foreach source [get_property [get_clocks $clock_name] sources] {
        lappend queue [port_net [get_full_name $source]]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {![clock_reaches $pin $clock_name]} {
                continue
            }
            if {[get_property $pin is_register_clock]} {
                if {![is_macro_pin $pin]} {
                    lappend sinks $pin
                }
                continue
            }
            set cell [get_cells -of_objects $pin]
            dict set cells $cell 1
            foreach out [get_pins -of_objects $cell -filter "direction==output"] {
                set out_net [get_nets -quiet -of_objects $out]
                if {$out_net ne ""} {
                    lappend queue $out_net
                }
            }
        }
    }
    list [dict keys $cells] $sinks
}

proc cell_kind {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            return "clock gates"
        }
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        return "buffers and inverters"
    }
    return "root muxes, other logic"
}

# Power of a set of cells in watts, {internal switching leakage total}, from the report's instance rows
proc cells_power {cells} {
    set sums {0.0 0.0 0.0 0.0}
    if {![llength $cells]} {
        return $sums
    }
    set rows 0
    foreach line [split [capture_report {report_power -instances $cells -digits 9}] \n] {
        if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\S+\s*$} $line \
                -> internal switching leakage total]} {
            set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} {
        fail "the instance power report gave $rows rows for [llength $cells] cells"
    }
    return $sums
}

proc mw {watts} {
    set value [expr {$watts * 1e3}]
    if {abs($value) < 0.0005} {
        set value 0.0
    }
    format %8.3f $value
}

# Clock networks, by clock and kind of cell
set network [dict create]
set clock_pins [dict create]
set registers [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [walk_clock $clock_name] cells sinks
    foreach cell $cells {
        dict lappend network [list $clock_name [cell_kind $cell]] $cell
    }
    dict set clock_pins $clock_name $sinks
    dict set registers $clock_name [lsort -unique [lmap pin $sinks {get_cells -of_objects $pin}]]
}
if {![dict size $network]} {
    fail "no clock reaches a cell"
}

# Power by group, as the timer reports it
set groups [dict create]
foreach line [split [capture_report {report_power -digits 9}] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(.*)$} $line -> group values]} {
        if {![regexp {^([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s} "$values " \
                -> internal switching leakage total]} {
            fail "the power report's row '$line' could not be read"
        }
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        fail "the power report has no $group group"
    }
}
set clock_group [lindex [dict get $groups Clock] 3]
set total [lindex [dict get $groups Total] 3]
set cells_total [expr {$total - [lindex [dict get $groups Macro] 3]}]
if {$clock_group <= 0 || $total <= 0} {
    fail "the power report gives no clock power"
}

puts "Power at TT (mW): every pin off the clock network at $data_activity toggles a core_clk period, duty 0.5,"
puts "and every clock pin at its clock's period with each gate open; the SRAMs from their typical-only views"
puts [format "  %-22s %8s %8s %8s %8s" group internal switching leakage total]
dict for {group values} $groups {
    lassign $values internal switching leakage sum
    puts [format "  %-22s %s %s %s %s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $sum]]
}

# The Clock group by clock and kind of cell; cells of the group that no clock walk reached are listed apart
puts ""
puts "Clock network at TT (mW)"
puts [format "  %-9s %-24s %6s %8s %8s %8s %8s" clock cells count internal switching leakage total]
set traced 0.0
foreach key [lsort [dict keys $network]] {
    lassign $key clock_name kind
    set cells [dict get $network $key]
    lassign [cells_power $cells] internal switching leakage sum
    puts [format "  %-9s %-24s %6d %s %s %s %s" $clock_name $kind [llength $cells] [mw $internal] [mw $switching] \
        [mw $leakage] [mw $sum]]
    set traced [expr {$traced + $sum}]
}
puts [format "  %-34s %6s %35s" "not reached by a clock walk" "" [mw [expr {$clock_group - $traced}]]]
puts [format "  %-34s %6s %35s" "Clock group" "" [mw $clock_group]]

# Register clock pins: the registers' internal power with every other pin held still
set all_registers {}
dict for {clock_name cells} $registers {
    lappend all_registers {*}$cells
}
set held {}
foreach cell $all_registers {
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} {
            lappend held $pin
        }
    }
}
if {![llength $held]} {
    fail "no register pins to hold"
}
# An activity set on pins does not count while a global one stands, so the global one goes, and the
# register clock pins get their clock's period again. The timer counts a pin's activity per period of the
# fastest clock, whatever -clock names, so each clock's two edges are scaled to it.
unset_power_activity -global
set fastest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
dict for {clock_name pins} $clock_pins {
    if {[llength $pins]} {
        set edges [expr {2.0 * $fastest / [get_property [get_clocks $clock_name] period]}]
        set_power_activity -pins $pins -activity $edges -duty 0.5
    }
}
set_power_activity -pins $held -activity 0 -duty 0.5
set register_clock 0.0
foreach clock_name [dict keys $registers] {
    set cells [dict get $registers $clock_name]
    set internal [lindex [cells_power $cells] 0]
    puts [format "  %-9s %-24s %6d %s" $clock_name "register clock pins" [llength $cells] [mw $internal]]
    set register_clock [expr {$register_clock + $internal}]
}
if {$register_clock <= 0} {
    fail "no internal power on the register clock pins"
}

set with_registers [expr {$clock_group + $register_clock}]
puts ""
puts [format "clock power: Clock group %.3f mW, %.1f %% of %.3f mW in all and %.1f %% of %.3f mW without the SRAMs" \
    [expr {$clock_group * 1e3}] [expr {100 * $clock_group / $total}] [expr {$total * 1e3}] \
    [expr {100 * $clock_group / $cells_total}] [expr {$cells_total * 1e3}]]
puts [format "clock power: with the register clock pins %.3f mW, %.1f %% in all and %.1f %% without the SRAMs" \
    [expr {$with_registers * 1e3}] [expr {100 * $with_registers / $total}] [expr {100 * $with_registers / $cells_total}]]
exit 0
