# Regional enables: one cycle from registered state, timed with no exception, met at each corner

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

set clock_name core_clk
set enable_pin ENA
set data_pin D

set corner [corner_of_session [info script]]
if {$corner eq ""} {
    puts "regional enables: [expr {$::session_failed ? {FAIL} : {PASS}}]"
    exit $::session_failed
}

set misses 0
proc miss {text} {
    global misses corner
    incr misses
    puts "  MISS ($corner) $text"
}

if {[catch {load_timing $corner} message]} {
    puts "  MISS ($corner) the design could not be loaded: $message"
    exit 1
}
lassign [trace_clock $clock_name] sinks gates
set flops [flop_clock_pins $clock_name]
set period [get_property [get_clocks $clock_name] period]
set flop_cells [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        dict set flop_cells $cell 1
    }
}

proc is_register {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            return 1
        }
    }
    return 0
}

proc passes_through {cell} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}
}

# The pin that drives a net, or a description of a driver that is no cell pin
proc driver_pin {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getBTerms]]} {
        return "port [[lindex [$db_net getBTerms] 0] getName]"
    }
    return "no driver"
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Every register of a cone gets a path group of its own, so that one search gives the worst path
# from each of them. The timer is not asked from a startpoint: with the clock mux ahead of the port
# budgets' reference pin, such a search does not end.
set groups [dict create]
proc start_group {cell} {
    global groups
    set name [get_full_name $cell]
    if {![dict exists $groups $name]} {
        set group start_[dict size $groups]
        group_path -name $group -from $cell
        dict set groups $name $group
    }
    dict get $groups $name
}

# Worst path of each start's group into an endpoint: group, launch and capture edge times, slack
proc group_paths {pin min_max} {
    set text [capture_report {report_checks -to $pin -path_delay $min_max -group_path_count 1 \
        -format full_clock -digits 2}]
    set paths [dict create]
    foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        if {![regexp -line {^Path Group: (\S+)} $block -> group]} {
            continue
        }
        set edges [regexp -all -inline -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $block]
        set slack ""
        regexp -line {^\s*([-\d.]+)\s+slack} $block -> slack
        if {[llength $edges] == 4} {
            dict set paths $group [list [lindex $edges 1] [lindex $edges 3] $slack]
        } else {
            dict set paths $group [list "" "" $slack]
        }
    }
    return $paths
}

# Each start reaches the endpoint by a plain one-cycle check that is met
set checked 0
proc check_endpoint {pin starts what} {
    global period groups checked
    foreach {min_max relation check} [list max $period setup min 0.0 hold] {
        set paths [group_paths $pin $min_max]
        foreach start $starts {
            set group [dict get $groups $start]
            if {![dict exists $paths $group]} {
                miss "$what: no timed $check path from $start"
                continue
            }
            lassign [dict get $paths $group] launch capture slack
            incr checked
            if {$launch eq ""} {
                miss "$what: the $check path from $start ends at an exception, not a clock edge"
                continue
            }
            set cycles [expr {$capture - $launch}]
            if {abs($cycles - $relation) > 0.01} {
                miss [format "%s: %s from %s checked %.2f ps after launch, not %.2f (an exception)" \
                    $what $check $start $cycles $relation]
            }
            if {$slack eq "" || $slack < 0} {
                miss "$what: $check slack '$slack' ps on the path from $start"
            }
        }
    }
}

set regional {}
dict for {cell entry} $gates {
    if {![llength [lindex $entry 1]]} {
        lappend regional $cell
    }
}
if {![llength $regional]} {
    miss "no regional clock gate on $clock_name"
}

set endpoints {}
foreach gate $regional {
    set gate_name [get_full_name $gate]
    set enable [get_pins -of_objects $gate -filter "lib_pin_name==$enable_pin"]
    if {$enable eq ""} {
        miss "$gate_name has no $enable_pin pin"
        continue
    }

    # Enable register: wire, buffers or inverters only between its output and the gate
    set driver [driver_pin [get_nets -of_objects $enable]]
    set stages 0
    while {[llength $driver] == 1 && [passes_through [get_cells -of_objects $driver]]} {
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
        set driver [driver_pin [get_nets -of_objects $input]]
        incr stages
    }
    if {[llength $driver] != 1 || ![is_register [get_cells -of_objects $driver]]} {
        set what [expr {[llength $driver] == 1 ? "cell [get_full_name [get_cells -of_objects $driver]]" : $driver}]
        miss "$gate_name: its enable comes from $what, not from a register"
        continue
    }
    set register [get_cells -of_objects $driver]
    set register_name [get_full_name $register]
    set clock_pin [clock_pin_of $register]
    if {![dict exists $flops $clock_pin] || [llength [dict get $sinks $clock_pin]]} {
        miss "$gate_name: enable register $register_name is not on the ungated $clock_name tree"
    }

    # The register's D cone reaches register outputs and constants only
    set starts [dict create]
    set data [get_pins -of_objects $register -filter "lib_pin_name==$data_pin"]
    set queue [list $data]
    set seen [dict create]
    set cone_cells 0
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set source [driver_pin [get_nets -of_objects $pin]]
        if {[llength $source] != 1} {
            miss "$register_name: its D cone reaches $source"
            continue
        }
        set cell [get_cells -of_objects $source]
        if {[dict exists $seen $cell]} {
            continue
        }
        dict set seen $cell 1
        if {[is_register $cell]} {
            if {[dict exists $flop_cells $cell]} {
                start_group $cell
                dict set starts [get_full_name $cell] 1
            } else {
                miss "$register_name: its D cone reaches [get_full_name $cell], which is no flip-flop"
            }
            continue
        }
        incr cone_cells
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            lappend queue $input
        }
    }
    puts [format "  %s (%s): enable register %s, %d buffer or inverter stages to the gate, D from %d registers through %d cells" \
        $gate_name $corner $register_name $stages [dict size $starts] $cone_cells]

    start_group $register
    lappend endpoints $data [dict keys $starts] "D of $register_name"
    lappend endpoints $enable [list $register_name] "$gate_name $enable_pin"
}

foreach {pin starts what} $endpoints {
    check_endpoint $pin $starts $what
}
puts "  $corner: $checked setup and hold paths from [dict size $groups] registers checked, $misses misses"

exit [expr {$misses > 0}]
