# Failing endpoints by class at one view (mode, corner and check) of a layout at any stage: setup at SS or
# hold at FF, each endpoint once with its worst path. A class is the pair of launch and capture clocks with
# the endpoint's unit (a port by its bus name, a register or macro pin by the first two levels of its
# cell's name). A closure report: it says where the time is missing, and sign-off judges the slack.
#
# Inputs: DESIGN_DEF, DESIGN_SDC, DESIGN_PARASITICS (placement or spef, with DESIGN_SPEF), CHECK_CORNER,
# DESIGN_CLOCK_TREE (0 before the tree), CLASS_CHECK (max or min), CLASS_SLACK (ps, endpoints below it count; 0 by default), CLASS_REPORT.

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

set corner [input_value CHECK_CORNER ""]
set check [input_value CLASS_CHECK ""]
if {$corner eq "" || $check ni {max min}} {
    error "CHECK_CORNER and CLASS_CHECK (max or min) must be set"
}
set below [input_value CLASS_SLACK 0]
load_timing $corner
suppress_message STA 1010

# Unit of a path's end or start: a port by its bus name, a cell by the first two levels of its name
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return "port [regsub {\[.*} $name {}]"
    }
    set cell [join [lrange [split $name /] 0 end-1] /]
    set levels [lrange [split [regsub -all {\\?\[[0-9]+\\?\]} $cell {}] .] 0 1]
    if {[string match {*$*} [lindex $levels end]] || [llength $levels] == 1} {
        set levels [lrange $levels 0 0]
    }
    set unit [join $levels .]
    if {[string match "*fakeram*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        append unit " (macro pin)"
    }
    return $unit
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    get_name $clock
}

set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$below - 1e-6}] -sort_by_slack]
set classes [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    set class [format "%s -> %s: %s" $launch $capture [unit_of [get_property $path endpoint]]]
    if {[dict exists $classes $class]} {
        lassign [dict get $classes $class] count worst start
        dict set classes $class [list [incr count] [expr {min($worst, $slack)}] $start]
    } else {
        dict set classes $class [list 1 $slack [unit_of [get_property $path startpoint]]]
    }
}

set mode [file rootname [file tail [input_file DESIGN_SDC]]]
set clocks [expr {[input_value DESIGN_CLOCK_TREE 1] ? "propagated" : "ideal"}]
set lines [list [format "Endpoints with %s slack below %s ps, %s at %s (%s parasitics, %s clocks), %s: %d" \
    [expr {$check eq "max" ? "setup" : "hold"}] $below $mode $corner [input_value DESIGN_PARASITICS spef] \
    $clocks [input_value DESIGN_DEF ""] [llength $paths]]]
lappend lines [format "%6s %9s  %-60s %s" count worst class "start of the worst path"]
foreach class [lsort [dict keys $classes]] {
    lappend classes_sorted [list $class {*}[dict get $classes $class]]
}
if {[llength $paths] > 0} {
    foreach entry [lsort -real -index 2 $classes_sorted] {
        lassign $entry class count worst start
        lappend lines [format "%6d %9.1f  %-60s %s" $count $worst $class $start]
    }
}
set text [join $lines \n]
puts $text
set report [input_value CLASS_REPORT ""]
if {$report ne ""} {
    set channel [open $report w]
    puts $channel $text
    close $channel
}
