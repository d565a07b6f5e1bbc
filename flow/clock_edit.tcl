# Clock tree edits shared by the tree stage and the routed clock trim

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
proc delay_before {inst {prefix clock_delay}} {
    global delay_count clock_delay_cell
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    lassign [$inst getLocation] x y
    add_buffer [$input getNet] [list $input] $clock_delay_cell ${prefix}_[incr delay_count] $x $y
}
