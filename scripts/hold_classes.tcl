# Hold buffers by the class of endpoint they serve, with each class's hold slack before and after repair

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

set report_file [input_value HOLD_REPORT ""]
set data_dir [input_value HOLD_DATA_DIR [file join [file dirname [input_value DESIGN_DEF .]] hold_classes]]
set modes {func shift}

# Buffers that hold repair inserted carry its name prefix and nothing else
proc is_hold_buffer {name} {
    regexp {^hold[0-9]+$} $name
}

proc plain {name} {
    string map {\\ {}} $name
}

proc macro_pin_kind {pin} {
    switch -glob -- $pin {
        addr_in* {return address}
        ce_in* - we_in* {return enable}
        wd_in* {return "write data"}
        default {return other}
    }
}

# Instance names of a DEF's components, read as text
proc def_components {path} {
    set names [dict create]
    set channel [open $path]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            dict set names [plain $name] 1
        }
    }
    close $channel
    if {!$inside} {
        error "$path holds no COMPONENTS section"
    }
    return $names
}

# Class of an endpoint from the worst path into it before repair: macro pins by kind, paths from a port by
# interface, crossings by the clock trees of both ends, scan hops and other flops by whether both ends sit
# behind the same first gate
proc endpoint_class {end path registers} {
    set pin [lindex [split $end /] end]
    set end_cell [join [lrange [split $end /] 0 end-1] /]
    if {[string match *u_macro $end_cell] || [string match *u_sram* $end_cell]} {
        return "macro [macro_pin_kind $pin]"
    }
    set start [dict get $path start]
    set start_cell [dict get $path start_cell]
    if {$start_cell eq ""} {
        switch -glob -- $start {
            evt_vec* {return "input evt_vec"}
            s_axi_* {return "input s_axi"}
            tlm_* {return "input tlm"}
            scan_in* {return "scan head (scan_in)"}
            default {return "input [regsub {\[.*} $start {}]"}
        }
    }
    set from_domain [lindex [dict get $registers $start_cell] 0]
    set to_domain [lindex [dict get $registers $end_cell] 0]
    if {$from_domain ne $to_domain} {
        set pair [lsort [list [regsub _clk $from_domain {}] [regsub _clk $to_domain {}]]]
        return "crossing [join $pair /]"
    }
    set same [expr {[lindex [dict get $registers $start_cell] 1] eq [lindex [dict get $registers $end_cell] 1]}]
    set where [expr {$same ? "same branch" : "across branches"}]
    if {$pin eq "SI"} {
        return "scan hop, $where"
    }
    return "flop $pin, $where"
}

proc say {line} {
    global report_file
    puts $line
    if {$report_file ne ""} {
        set channel [open $report_file a]
        puts $channel $line
        close $channel
    }
}

proc worst {values} {
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::min {*}$values
}

proc ps {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.1f $value
}

proc report_classes {corners} {
    global data_dir modes report_file
    if {$report_file ne ""} {
        close [open $report_file w]
    }

    # Sessions' data: each endpoint's worst path by corner and mode, before and after
    set sessions [dict create]
    foreach corner $corners {
        foreach mode $modes {
            set file [file join $data_dir $mode.[string tolower $corner].tcl]
            if {![file isfile $file]} {
                error "no data from the $mode session at $corner ($file)"
            }
            source $file
            dict set sessions $corner $mode [dict create before $before after $after macros $macros]
            if {$mode eq "func" && $corner eq [lindex $corners 0]} {
                set func_registers $registers
                set func_buffers $buffers
                set func_served $served
            }
        }
    }
    set registers $func_registers
    set buffers $func_buffers
    set served $func_served
    set first [lindex $corners 0]

    # Each endpoint takes the class of its worst path at the first corner, over both modes, before repair
    set endpoint_class [dict create]
    set endpoint_worst [dict create]
    foreach mode $modes {
        dict for {end path} [dict get $sessions $first $mode before] {
            if {![llength $path]} {
                continue
            }
            set slack [dict get $path slack]
            if {![dict exists $endpoint_worst $end] || $slack < [dict get $endpoint_worst $end]} {
                dict set endpoint_worst $end $slack
                dict set endpoint_class $end [endpoint_class $end $path $registers]
            }
        }
    }

    # Each buffer takes the class of the worst endpoint it serves
    set classes [dict create]
    set class_ends [dict create]
    dict for {buffer ends} $served {
        set class ""
        set low ""
        foreach end $ends {
            if {[dict exists $endpoint_worst $end] && ($low eq "" || [dict get $endpoint_worst $end] < $low)} {
                set low [dict get $endpoint_worst $end]
                set class [dict get $endpoint_class $end]
            }
        }
        if {$class eq ""} {
            set class "no hold path found"
        }
        dict lappend classes $class $buffer
        foreach end $ends {
            dict set class_ends $class $end 1
        }
    }

    say "Hold buffers by class ([input_value DESIGN_DEF {}])"
    say "A buffer counts in the class of the endpoint it serves with the worst slack before repair at $first."
    say "Before repair: every hold buffer and the wire between two of them timed at no delay; slack in ps."
    say ""
    set header [format "%-28s %7s %5s %5s %9s" class buffers tree eco endpoints]
    foreach corner $corners {
        foreach mode $modes {
            append header [format " %13s" "before $mode/$corner"]
        }
    }
    foreach corner $corners {
        append header [format " %13s" "after/$corner"]
    }
    say $header
    set total 0
    foreach class [lsort [dict keys $classes]] {
        set members [dict get $classes $class]
        set tree 0
        foreach buffer $members {
            if {[dict get $buffers $buffer] eq "tree"} {
                incr tree
            }
        }
        set ends [dict keys [dict get $class_ends $class]]
        set line [format "%-28s %7d %5d %5d %9d" $class [llength $members] $tree [expr {[llength $members] - $tree}] [llength $ends]]
        foreach corner $corners {
            foreach mode $modes {
                set values {}
                foreach end $ends {
                    if {![dict exists $sessions $corner $mode before $end]} {
                        continue
                    }
                    set path [dict get $sessions $corner $mode before $end]
                    if {[llength $path]} {
                        lappend values [dict get $path slack]
                    }
                }
                append line [format " %13s" [ps [worst $values]]]
            }
        }
        foreach corner $corners {
            set values {}
            foreach mode $modes {
                foreach end $ends {
                    if {![dict exists $sessions $corner $mode after $end]} {
                        continue
                    }
                    set path [dict get $sessions $corner $mode after $end]
                    if {[llength $path]} {
                        lappend values [dict get $path slack]
                    }
                }
            }
            append line [format " %13s" [ps [worst $values]]]
        }
        say $line
        incr total [llength $members]
    }
    say [format "%-28s %7d" total $total]

    # Beside another layout's report (HOLD_BESIDE, with its name in HOLD_BESIDE_NAME): buffers by class in both
    set beside [input_value HOLD_BESIDE ""]
    if {$beside ne ""} {
        set channel [open [input_file HOLD_BESIDE]]
        set other [dict create]
        set in_table 0
        while {[gets $channel line] >= 0} {
            if {[string match "class *buffers*" $line]} {
                set in_table 1
                continue
            }
            if {$in_table && [regexp {^(.{28}) +([0-9]+)} $line -> name count]} {
                dict set other [string trim $name] $count
                if {[string trim $name] eq "total"} {
                    break
                }
            }
        }
        close $channel
        if {![dict exists $other total]} {
            error "HOLD_BESIDE: no class table with a total in $beside"
        }
        set other_name [input_value HOLD_BESIDE_NAME $beside]
        say ""
        say "Hold buffers by class, this layout beside $other_name"
        say [format "%-28s %9s %9s %9s" class this other added]
        set names [lsort -unique [concat [dict keys $classes] [lsearch -all -inline -not [dict keys $other] total]]]
        foreach name $names {
            set here [expr {[dict exists $classes $name] ? [llength [dict get $classes $name]] : 0}]
            set there [expr {[dict exists $other $name] ? [dict get $other $name] : 0}]
            say [format "%-28s %9d %9d %+9d" $name $here $there [expr {$here - $there}]]
        }
        say [format "%-28s %9d %9d %+9d" total $total [dict get $other total] [expr {$total - [dict get $other total]}]]
    }

    # Port budgets: the register each clock's budgets count from, and where the capture registers of each
    # input class sit against the mean arrival (midway between early and late)
    say ""
    say "Port budgets: reference register against the mean arrival, and capture registers of each input class"
    foreach corner $corners {
        source [file join $data_dir func.[string tolower $corner].tcl]
        set means [dict create]
        foreach reference $references {
            lassign $reference clock pin arrival mean
            dict set means $clock $mean
            say [format "  %s %-8s mean %6.1f, reference %s at %+.1f" $corner $clock $mean $pin [expr {$arrival - $mean}]]
        }
        foreach class [lsort [dict keys $classes]] {
            if {![string match "input *" $class]} {
                continue
            }
            set offsets {}
            foreach end [dict keys [dict get $class_ends $class]] {
                set cell [join [lrange [split $end /] 0 end-1] /]
                if {![dict exists $registers $cell]} {
                    continue
                }
                lassign [dict get $registers $cell] clock gate late early
                if {[dict exists $means $clock]} {
                    lappend offsets [expr {($late + $early) / 2.0 - [dict get $means $clock]}]
                }
            }
            if {[llength $offsets]} {
                set offsets [lsort -real $offsets]
                say [format "  %s %-16s capture registers %+.1f to %+.1f ps from the mean" $corner $class \
                    [lindex $offsets 0] [lindex $offsets end]]
            }
        }
    }

    # Macro clock lead on the region's flops, and the macro pins' slack at each corner (func)
    say ""
    say "Macros: clock lead on the midrange of their region's flops (late arrivals), and worst slack on their pins (func)"
    set header [format "%-36s %6s" macro corner]
    append header [format " %6s %8s" lead buffers]
    foreach kind {address enable "write data" read} {
        append header [format " %17s" "$kind setup/hold"]
    }
    say $header
    set macro_buffers [dict create]
    foreach class [dict keys $classes] {
        if {![string match macro* $class]} {
            continue
        }
        foreach buffer [dict get $classes $class] {
            foreach end [dict get $served $buffer] {
                if {[dict exists $endpoint_class $end] && [dict get $endpoint_class $end] eq $class} {
                    dict incr macro_buffers [join [lrange [split $end /] 0 end-1] /]
                    break
                }
            }
        }
    }
    foreach corner $corners {
        set regions [dict create]
        source [file join $data_dir func.[string tolower $corner].tcl]
        dict for {cell entry} $registers {
            lassign $entry clock gate late
            if {$clock eq "core_clk" && ![dict exists $macros $cell]} {
                dict lappend regions $gate $late
            }
        }
        dict for {macro entry} $macros {
            set gate [lindex [dict get $registers $macro] 1]
            set arrivals [lsort -real [dict get $regions $gate]]
            set midrange [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
            set line [format "%-36s %6s %6.1f %8s" $macro $corner [expr {$midrange - [dict get $entry clock]}] \
                [expr {[dict exists $macro_buffers $macro] ? [dict get $macro_buffers $macro] : 0}]]
            foreach kind {address enable "write data" read} {
                set pair "-"
                if {[dict exists $entry $kind]} {
                    set pair "[ps [dict get $entry $kind setup]]/[ps [dict get $entry $kind hold]]"
                }
                append line [format " %17s" $pair]
            }
            say $line
        }
    }
}

# Parent: one session a mode and corner, side by side, then the classes from their data
if {[input_value HOLD_SESSION ""] eq ""} {
    set corners [input_value CHECK_CORNERS "FF SS"]
    # HOLD_REPORT_ONLY writes the report again from the data of an earlier run
    if {[input_value HOLD_REPORT_ONLY 0]} {
        report_classes $corners
        exit 0
    }
    file mkdir $data_dir
    set sessions {}
    foreach corner $corners {
        foreach mode $modes {
            set ::env(HOLD_SESSION) $mode
            set ::env(CHECK_CORNER) $corner
            set ::env(DESIGN_SDC) [file join $project_root constraints $mode.sdc]
            set log [file join $data_dir $mode.[string tolower $corner].log]
            lappend sessions "$mode at $corner" [open |[list [info nameofexecutable] -no_splash -exit [info script] >& $log] w]
        }
    }
    set failed 0
    foreach {name channel} $sessions {
        if {[catch {close $channel}]} {
            puts "hold classes: the session of $name failed, see its log in $data_dir"
            set failed 1
        }
    }
    if {$failed} {
        exit 1
    }
    report_classes $corners
    exit 0
}

# Session: one mode at one corner
set mode $::env(HOLD_SESSION)
set corner $::env(CHECK_CORNER)

# The parasitics go in before the constraints, as in sign-off, because the port budgets take their
# reference register from the clock arrivals at the time the constraints are read
foreach file [corner_libs $corner] {
    read_liberty $file
}
load_layout
set spef [string map [list "{corner}" [string tolower $corner]] [input_value DESIGN_SPEF ""]]
if {$spef eq "" || ![file isfile $spef]} {
    error "input DESIGN_SPEF: no file '$spef'"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc [input_file DESIGN_SDC]
suppress_message STA 1010
# The layout steps repair hold with scan_en free, so that the scan paths of func are timed too
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

set tree_names [dict create]
if {[input_value HOLD_TREE_DEF ""] ne ""} {
    set tree_names [def_components [input_file HOLD_TREE_DEF]]
}

# Hold buffers and the stage that inserted them
set buffers [dict create]
foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {[is_hold_buffer $name]} {
        dict set buffers $name [expr {[dict exists $tree_names $name] ? "tree" : "eco"}]
    }
}
if {![dict size $buffers]} {
    error "no hold buffers (hold<n>) in the design"
}

proc has_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

# Timing endpoints in the fanout of a buffer: through logic and other hold buffers, up to the
# data pins of flops, latches, clock gates and macros, and output ports
set stops [dict create]
proc fanout_endpoints {buffer} {
    global stops
    set ends [dict create]
    set queue [get_pins -of_objects [get_cells $buffer] -filter "direction==output"]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue out]
        set net [get_nets -quiet -of_objects $out]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        # A buffer ahead of a wide cone serves the endpoints of its worst hold paths
        if {[dict size $seen] > 2000} {
            set ends [dict create]
            set out [get_pins -of_objects [get_cells $buffer] -filter "direction==output"]
            foreach path [find_timing_paths -through $out -path_delay min -group_path_count 20 -endpoint_path_count 1] {
                dict set ends [get_full_name [get_property $path endpoint]] 1
            }
            return [dict keys $ends]
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                dict set ends [get_full_name $port] 1
            }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {![dict exists $stops $cell_name]} {
                dict set stops $cell_name [has_clock_pin $cell]
            }
            if {[dict get $stops $cell_name]} {
                if {![get_property $pin is_clock]} {
                    dict set ends [get_full_name $pin] 1
                }
            } else {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction==output"]
            }
        }
    }
    dict keys $ends
}

set served [dict create]
set endpoints [dict create]
dict for {buffer stage} $buffers {
    set ends [fanout_endpoints $buffer]
    dict set served $buffer $ends
    foreach end $ends {
        dict set endpoints $end 1
    }
}
puts "hold classes: $mode at $corner, [dict size $buffers] hold buffers serve [dict size $endpoints] endpoints"

# Clock domain and first gate of every register, from the clock network
set registers [dict create]
foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    lassign [trace_clock $clock_name] sinks gates
    dict for {pin behind} $sinks {
        set gate ""
        if {[llength $behind]} {
            set gate [get_full_name [lindex $behind 0]]
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        dict set registers $cell [list $clock_name $gate [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
}

proc end_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return $pin
    }
    get_ports $name
}

proc worst_hold {end} {
    set path [find_timing_paths -to [end_object $end] -path_delay min -group_path_count 1]
    if {![llength $path]} {
        return {}
    }
    set path [lindex $path 0]
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    set start_cell ""
    if {![llength [get_ports -quiet $start_name]]} {
        set start_cell [get_full_name [get_cells -of_objects $start]]
    }
    list slack [get_property $path slack] start $start_name start_cell $start_cell \
        start_clock [get_name [get_property $path startpoint_clock]] \
        end_clock [get_name [get_property $path endpoint_clock]]
}

# After repair, as built
set after [dict create]
foreach end [dict keys $endpoints] {
    dict set after $end [worst_hold $end]
}

# Macro pins as built, for the clock lead: worst setup and hold on the inputs by kind, and on the
# paths that the macro launches, with the clock pin's arrival
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            dict set macros $name clock [get_property $pin arrival_max_rise]
            continue
        }
        set kind [macro_pin_kind [get_name $pin]]
        foreach {side property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && (![dict exists $macros $name $kind $side]
                || $slack < [dict get $macros $name $kind $side])} {
                dict set macros $name $kind $side $slack
            }
        }
    }
    foreach {side delay} {setup max hold min} {
        set path [find_timing_paths -from $cell -path_delay $delay -group_path_count 1]
        if {[llength $path]} {
            dict set macros $name read $side [get_property [lindex $path 0] slack]
        }
    }
}

# Registers that the port budgets count from, against the mean arrival of their clock
set references {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    set reference $::clock_arrival::chosen($key)
    lappend references [list $clock $pin [expr {([get_property $reference arrival_max_rise]
        + [get_property $reference arrival_min_rise]) / 2.0}] [mean_clock_arrival $clock]]
}

# Before repair: every hold buffer, and the wire from one to the next, annotated to no delay. The wires
# from the driver to the first buffer and from the last to the loads stay, and so do cells that the
# repair resized.
foreach buffer [dict keys $buffers] {
    set cell [get_cells $buffer]
    set in [get_pins -of_objects $cell -filter "direction==input"]
    set out [get_pins -of_objects $cell -filter "direction==output"]
    sta::set_assigned_delay -cell -from $in -to $out 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
        if {[dict exists $buffers [get_full_name [get_cells -of_objects $load]]]} {
            sta::set_assigned_delay -net -from $out -to $load 0
        }
    }
}
set before [dict create]
foreach end [dict keys $endpoints] {
    dict set before $end [worst_hold $end]
}

# Data of this session for the report
set channel [open [file join $data_dir $mode.[string tolower $corner].tcl] w]
puts $channel [list set buffers $buffers]
puts $channel [list set served $served]
puts $channel [list set registers $registers]
puts $channel [list set before $before]
puts $channel [list set after $after]
puts $channel [list set macros $macros]
puts $channel [list set references $references]
close $channel
