# Five worst setup paths (func, SS) and hold paths (func and shift, FF) of a finished layout

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

set report_file [input_value WORST_PATHS_REPORT ""]
set path_count 5
set views {{func SS max} {func FF min} {shift FF min}}

# Parent: one session a view, side by side, then their sections in order
if {[input_value WORST_SESSION ""] eq ""} {
    set sections {}
    foreach view $views {
        lassign $view mode corner side
        set ::env(WORST_SESSION) [join $view _]
        set ::env(DESIGN_SDC) [file join $project_root constraints $mode.sdc]
        set section [file rootname [input_value WORST_PATHS_REPORT worst_paths.rpt]].[join $view _]
        lappend sections $view $section [open |[list [info nameofexecutable] -no_splash -exit [info script] \
            >& $section.log] w]
    }
    set failed 0
    foreach {view section channel} $sections {
        if {[catch {close $channel}] || ![file isfile $section]} {
            puts "worst paths: the session of $view failed, see $section.log"
            set failed 1
        }
    }
    if {$failed} {
        exit 1
    }
    set text "Worst paths of [input_value DESIGN_DEF {}] (slack and times in ps)\n"
    foreach {view section channel} $sections {
        set channel [open $section]
        append text \n [read $channel]
        close $channel
    }
    puts -nonewline $text
    if {$report_file ne ""} {
        set channel [open $report_file w]
        puts -nonewline $channel $text
        close $channel
    }
    exit 0
}

# Session: one view, with the parasitics read before the constraints as in sign-off
lassign [split $::env(WORST_SESSION) _] mode corner side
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

# Class of a path's end: a port by its bus name, a cell by its unit (the first two levels of its name,
# without indices)
proc end_class {object} {
    set name [get_full_name $object]
    if {[llength [get_ports -quiet $name]]} {
        return "port [regsub {\[.*} $name {}]"
    }
    set cell [join [lrange [split $name /] 0 end-1] /]
    set levels [lrange [split [regsub -all {\[[0-9]+\]} $cell {}] .] 0 1]
    if {[string match {*$*} [lindex $levels end]] || [llength $levels] == 1} {
        set levels [lrange $levels 0 0]
    }
    join $levels .
}

proc pin_cell {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return ""
    }
    get_full_name [get_cells -of_objects $pin]
}

set title [expr {$side eq "max" ? "setup" : "hold"}]
set lines [list "$path_count worst $title paths, $mode at $corner"]
lappend lines "Launch and capture are the clock arrivals at the two ends' clock pins (derated), data runs from the"
lappend lines "launch clock to the end, wire is its share in nets, cells and hold count the cells on it and its hold buffers."
lappend lines [format "%8s %7s %7s %6s %6s %6s %5s %5s  %s" slack launch capture data wire cells hold "" "start -> end"]
# Everything is taken from the paths first, because a later query of pin arrivals frees them
set found {}
foreach path [lrange [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
        -sort_by_slack] 0 [expr {$path_count - 1}]] {
    set points [lmap point [get_property $path points] {
        list [get_property $point pin] [get_property $point arrival]
    }]
    # A path to an output port has no capture clock pin, and the timer fails on asking for one
    set end [get_property $path endpoint]
    set clock_pin ""
    if {![llength [get_ports -quiet [get_full_name $end]]]} {
        set clock_pin [get_property $path endpoint_clock_pin]
    }
    lappend found [list [get_property $path startpoint] $end $clock_pin [get_property $path slack] $points]
}

foreach entry $found {
    lassign $entry start end clock_pin slack points

    # Clock arrivals at the start's and the end's clock pins, late and early as the check takes them
    set launch_side [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set capture_side [expr {$side eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
    set launch [lindex $points 0 1]
    if {![llength [get_ports -quiet [get_full_name $start]]]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction==input"] {
            if {[get_property $pin is_clock]} {
                set launch [get_property $pin $launch_side]
            }
        }
    }
    set capture ""
    if {$clock_pin ne ""} {
        set capture [get_property $clock_pin $capture_side]
    }

    # Cells and wires along the data path, and the hold buffers on it
    set cells 0
    set holds 0
    set wire 0.0
    set previous ""
    foreach point $points {
        lassign $point pin arrival
        set cell [pin_cell $pin]
        if {$previous ne "" && $cell ne [lindex $previous 0]} {
            set wire [expr {$wire + $arrival - [lindex $previous 1]}]
        }
        if {$cell ne "" && [get_property $pin direction] eq "output"} {
            incr cells
            if {[regexp {^hold[0-9]+$} $cell]} {
                incr holds
            }
        }
        set previous [list $cell $arrival]
    }
    set data [expr {[lindex $points end 1] - $launch}]
    lappend lines [format "%8.1f %7.1f %7s %6.1f %6.1f %6d %5d %5s  %s -> %s" $slack $launch \
        [expr {$capture eq "" ? "-" : [format %.1f $capture]}] $data $wire $cells $holds "" \
        [end_class $start] [end_class $end]]
    lappend lines "          [get_full_name $start] -> [get_full_name $end]"
}

set channel [open [file rootname [input_value WORST_PATHS_REPORT worst_paths.rpt]].$::env(WORST_SESSION) w]
puts $channel [join $lines \n]
close $channel
