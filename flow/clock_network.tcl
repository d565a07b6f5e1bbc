# Clock network queries shared by the clock-tree stage and the clock checks

# Clock network of one clock from its source port. Each pin that the clock reaches is a register
# or macro clock pin (a sink), the clock input of a clock gate, or the input of a cell that passes
# the clock on (buffers, inverters, the root mux). Returns a dict of sink pins, each with the list
# of gates in front of it, and a dict of gate cells, each with its clock pin and the gates in front.
# Keys are the timer's own objects, because names with brackets do not survive a second query.
proc trace_clock {clock_name} {
    set sinks [dict create]
    set gates [dict create]
    set queue {}
    foreach source [get_property [get_clocks $clock_name] sources] {
        lappend queue [list [port_net [get_full_name $source]] {}]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net behind
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input" || ![clock_reaches $pin $clock_name]} {
                continue
            }
            if {[get_property $pin is_register_clock]} {
                dict set sinks $pin $behind
                continue
            }
            set cell [get_cells -of_objects $pin]
            set next_behind $behind
            if {[get_property $pin is_clock]} {
                dict set gates $cell [list $pin $behind]
                lappend next_behind $cell
            }
            foreach out [get_pins -of_objects $cell -filter "direction==output"] {
                set out_net [get_nets -quiet -of_objects $out]
                if {$out_net ne ""} {
                    lappend queue [list $out_net $next_behind]
                }
            }
        }
    }
    return [list $sinks $gates]
}

# The timer gives a top-level port no net, so take it from the database
proc port_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $port_name has no net"
    }
    set name [[$bterm getNet] getName]
    get_nets [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc clock_reaches {pin clock_name} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $clock_name} {
            return 1
        }
    }
    return 0
}

# Flip-flop clock pins of one clock (no latches, no macros)
proc flop_clock_pins {clock_name} {
    set pins [dict create]
    foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
        if {![is_macro_pin $pin]} {
            dict set pins $pin 1
        }
    }
    return $pins
}

proc is_macro_pin {pin} {
    set cell [get_cells -of_objects $pin]
    expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

# Flop arrivals (latest rising edge) of one clock, grouped by the first gate in front of them;
# flops on no gate are grouped under the empty name
proc branch_arrivals {clock_name} {
    lassign [trace_clock $clock_name] sinks gates
    set flops [flop_clock_pins $clock_name]
    set groups [dict create]
    dict for {pin behind} $sinks {
        if {![dict exists $flops $pin]} {
            continue
        }
        set key ""
        if {[llength $behind]} {
            set key [get_full_name [lindex $behind 0]]
        }
        dict lappend groups $key [get_property $pin arrival_max_rise]
    }
    return $groups
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end]
}
