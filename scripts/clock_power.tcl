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

# The clock network by level of the tree. A cell's level comes from the tree's own names where it has one,
# and otherwise from what it drives: a cell whose register pins below are all SRAM clock pins is on an SRAM
# branch, a buffer that drives register clock pins itself is a leaf buffer, and one that drives only other
# tree cells is a branch buffer of the tree builder. Cells ahead of the regional gates are the trunk.
set level_order {trunk gates columns taps delays branches leaves sram cfg_clk tlm_clk other}
set level_title [dict create trunk "trunk, root muxes" gates "gates, gate buffers" columns "column buffers" \
    taps "taps" delays "delay cells" branches "branch buffers" leaves "leaf buffers" sram "SRAM branches" \
    cfg_clk "cfg_clk tree" tlm_clk "tlm_clk tree" other "other clocks"]

# Register pins below a cell: {flops macros direct}, direct being those on the cell's own output net
proc pins_below {cell} {
    set flops 0
    set macros 0
    set direct 0
    set queue [lmap out [get_pins -of_objects $cell -filter "direction==output"] {get_nets -quiet -of_objects $out}]
    set first 1
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_property $pin is_register_clock]} {
                if {[is_macro_pin $pin]} {
                    incr macros
                } else {
                    incr flops
                    if {$first} {
                        incr direct
                    }
                }
                continue
            }
            foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                lappend queue [get_nets -quiet -of_objects $out]
            }
        }
        set first 0
    }
    list $flops $macros $direct
}

proc is_gate_cell {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

# Each cell once, core_clk first; a core_clk cell is trunk until the walk has passed a regional gate or the
# ungated branch's buffer
set cell_level [dict create]
set ordered_clocks [lsort -command {apply {{a b} {
    set rank {core_clk 0 cfg_clk 1 tlm_clk 2}
    set ra [expr {[dict exists $rank $a] ? [dict get $rank $a] : 3}]
    set rb [expr {[dict exists $rank $b] ? [dict get $rank $b] : 3}]
    expr {$ra - $rb}}}} [lmap clock [all_clocks] {get_name $clock}]]
foreach clock_name $ordered_clocks {
    set queue {}
    foreach source [get_property [get_clocks $clock_name] sources] {
        lappend queue [list [port_net [get_full_name $source]] 0]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gated
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {![clock_reaches $pin $clock_name] || [get_property $pin is_register_clock]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set next_gated $gated
            if {$clock_name ne "core_clk"} {
                set level [expr {$clock_name in {cfg_clk tlm_clk} ? $clock_name : "other"}]
            } elseif {[is_gate_cell $cell] || [string match core_clk_free* $name] || [string match clock_dist_* $name]} {
                set level gates
                set next_gated 1
            } elseif {!$gated} {
                set level trunk
            } elseif {[string match clock_column_* $name]} {
                set level columns
            } elseif {[string match clock_tap_* $name]} {
                set level taps
            } elseif {[string match clock_delay_* $name] || [string match clock_trim_delay_* $name]} {
                set level delays
            } else {
                lassign [pins_below $cell] flops macros direct
                if {$macros && !$flops} {
                    set level sram
                } elseif {$direct} {
                    set level leaves
                } else {
                    set level branches
                }
            }
            if {![dict exists $cell_level $cell]} {
                dict set cell_level $cell $level
            }
            foreach out [get_pins -of_objects $cell -filter "direction==output"] {
                set out_net [get_nets -quiet -of_objects $out]
                if {$out_net ne ""} {
                    lappend queue [list $out_net $next_gated]
                }
            }
        }
    }
}
set level_cells [dict create]
dict for {cell level} $cell_level {
    dict lappend level_cells $level $cell
}

# Switched capacitance from switching power: with every gate open a clock net makes two transitions a
# period, so P = C V^2 f
set tt_volts [input_value CLOCK_POWER_VOLTS 0.7]
set core_period_ns [expr {[get_property [get_clocks core_clk] period] / 1000.0}]
proc switched_pf {watts} {
    expr {$watts / ($::tt_volts * $::tt_volts / ($::core_period_ns * 1e-9)) * 1e12}
}

# Cell counts by master, shortened, for each level
proc masters_of {cells} {
    set counts [dict create]
    foreach cell $cells {
        dict incr counts [string map {_ASAP7_75t_L {} _ASAP7_75t_R {} _ASAP7_75t_SL {}} \
            [get_name [get_lib_cells -of_objects $cell]]]
    }
    join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {string cat $count x $master}] ", "
}

# Worst slew at TT on the pins that a level's cells drive
proc driven_slew {cells} {
    set worst 0.0
    foreach cell $cells {
        foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $out]
            if {$net eq ""} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set slew [get_property $pin slew_max]
                if {[string is double -strict $slew] && $slew > $worst} {
                    set worst $slew
                }
            }
        }
    }
    return $worst
}

puts ""
puts "Clock network by level at TT with every gate open (mW; switched capacitance from the switching power; worst"
puts "slew on the pins that the level drives)"
puts [format "  %-20s %6s %8s %8s %8s %8s %9s %6s  %s" level cells internal switching leakage total "C (pF)" "slew" masters]
set level_sum 0.0
set level_power [dict create]
foreach level $level_order {
    if {![dict exists $level_cells $level]} {
        continue
    }
    set cells [dict get $level_cells $level]
    lassign [cells_power $cells] internal switching leakage sum
    dict set level_power $level [list $internal $switching $leakage $sum]
    puts [format "  %-20s %6d %s %s %s %s %9.3f %6.1f  %s" [dict get $level_title $level] [llength $cells] \
        [mw $internal] [mw $switching] [mw $leakage] [mw $sum] [switched_pf $switching] [driven_slew $cells] \
        [masters_of $cells]]
    set level_sum [expr {$level_sum + $sum}]
}
puts [format "  %-20s %6d %35s" "all levels" [dict size $cell_level] [mw $level_sum]]

# Leaf nets: the register clock pins' capacitance against the wire's, from the Liberty pin capacitance
set pin_caps [dict create]
proc pin_capacitance {pin} {
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set key [list [get_full_name $lib_cell] [get_property $pin lib_pin_name]]
    if {![dict exists $::pin_caps $key]} {
        foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
            dict set ::pin_caps [list [get_full_name $lib_cell] [get_name $lib_pin]] [get_property $lib_pin capacitance]
        }
    }
    if {![dict exists $::pin_caps $key]} {
        fail "no Liberty capacitance for [get_full_name $pin]"
    }
    dict get $::pin_caps $key
}
set leaf_pin_ff 0.0
if {[dict exists $level_cells leaves]} {
    foreach cell [dict get $level_cells leaves] {
        foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $out]
            if {$net eq ""} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set leaf_pin_ff [expr {$leaf_pin_ff + [pin_capacitance $pin]}]
            }
        }
    }
    set leaf_pf [switched_pf [lindex [dict get $level_power leaves] 1]]
    puts [format "  leaf nets: %.3f pF switched, of which the pins they drive %.3f pF and the wires %.3f pF" \
        $leaf_pf [expr {$leaf_pin_ff / 1000.0}] [expr {$leaf_pf - $leaf_pin_ff / 1000.0}]]
}

# The same cells on a workload, from a per-instance power table (CLOCK_POWER_INSTANCES: tab-separated, a
# header row naming the instance, internal, switching, leakage and total columns, in watts)
set instances_file [input_value CLOCK_POWER_INSTANCES ""]
if {$instances_file ne ""} {
    if {![file isfile $instances_file]} {
        fail "no instance power table $instances_file"
    }
    set handle [open $instances_file]
    set header [split [string trim [gets $handle]] \t]
    set columns [dict create]
    foreach want {instance internal switching leakage total} {
        set index [lsearch -regexp $header "(?i)^${want}"]
        if {$index < 0} {
            fail "the instance power table has no '$want' column: $header"
        }
        dict set columns $want $index
    }
    set workload [dict create]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        dict set workload [lindex $fields [dict get $columns instance]] \
            [lmap want {internal switching leakage total} {lindex $fields [dict get $columns $want]}]
    }
    close $handle
    puts ""
    puts "Clock network by level on the workload (mW), from $instances_file"
    puts [format "  %-20s %6s %8s %8s %8s %8s %9s" level cells internal switching leakage total "C (pF)"]
    set workload_sum 0.0
    foreach level $level_order {
        if {![dict exists $level_cells $level]} {
            continue
        }
        set sums {0.0 0.0 0.0 0.0}
        foreach cell [dict get $level_cells $level] {
            set name [get_full_name $cell]
            if {![dict exists $workload $name]} {
                fail "the instance power table has no row for $name"
            }
            set sums [lmap sum $sums value [dict get $workload $name] {expr {$sum + $value}}]
        }
        lassign $sums internal switching leakage sum
        puts [format "  %-20s %6d %s %s %s %s %9.3f" [dict get $level_title $level] \
            [llength [dict get $level_cells $level]] [mw $internal] [mw $switching] [mw $leakage] [mw $sum] \
            [switched_pf $switching]]
        set workload_sum [expr {$workload_sum + $sum}]
    }
    puts [format "  %-20s %6d %35s" "all levels" [dict size $cell_level] [mw $workload_sum]]
}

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
