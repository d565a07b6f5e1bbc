# Setup and hold margins of the cfg_clk and core_clk crossings at one corner a session, and the offset
# between the two clock pins that they tolerate, for the integration notes. Sign-off judges the slack; this
# check holds the margins to the pin window that the speed grade promises the chip.

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

set corner [corner_of_session [info script]]
if {$corner eq ""} {
    puts "crossing margins: [expr {$::session_failed ? {FAIL} : {PASS}}]"
    exit $::session_failed
}
load_timing $corner

# Worst slack of one direction and check, in the libraries' unit (ps), or empty without a path
proc worst {from to check} {
    if {[get_clocks -quiet $from] eq "" || [get_clocks -quiet $to] eq ""} {
        return ""
    }
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
        -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set margins [dict create]
foreach {name from to check} {
    "core to cfg setup" core_clk cfg_clk max
    "core to cfg hold"  core_clk cfg_clk min
    "cfg to core setup" cfg_clk core_clk max
    "cfg to core hold"  cfg_clk core_clk min
} {
    set value [worst $from $to $check]
    dict set margins $name $value
    if {$value eq ""} {
        puts [format "%s %-18s  no path" $corner $name]
    } else {
        puts [format "%s %-18s %8.1f ps" $corner $name $value]
    }
}

# cfg_clk arriving later than core_clk by d adds d to core-to-cfg setup and to cfg-to-core hold,
# and takes it from the other two
set sides {
    late  {"core to cfg hold" "cfg to core setup"}
    early {"core to cfg setup" "cfg to core hold"}
}
set window [dict create]
dict for {side names} $sides {
    set values {}
    foreach name $names {
        lappend values [dict get $margins $name]
    }
    dict set window $side [expr {"" in $values ? "" : [tcl::mathfunc::min {*}$values]}]
}
if {"" in [dict values $window]} {
    puts "$corner cfg_clk pin window: not known, a crossing has no path"
} else {
    puts [format "%s cfg_clk pin may lag core_clk by up to %.1f ps and lead it by up to %.1f ps" \
        $corner [dict get $window late] [dict get $window early]]
}

# The window promised to the chip, by speed grade (ps)
set grade_windows {
    1 {late 22 early 24}
    2 {late 20 early 20}
}
if {![dict exists $grade_windows $::speed_grade]} {
    puts "crossing margins at $corner: FAIL, no pin window for speed grade '$::speed_grade'"
    exit 1
}
set bars [dict create]
foreach side {late early} {
    set bar [input_value CROSSING_MIN_[string toupper $side] [dict get $grade_windows $::speed_grade $side]]
    if {![string is double -strict $bar]} {
        puts "crossing margins at $corner: FAIL, CROSSING_MIN_[string toupper $side] '$bar' is not a number"
        exit 1
    }
    dict set bars $side $bar
}
puts [format "%s bars: cfg_clk at least %s ps late and %s ps early (grade %s promises %s and %s)" \
    $corner [dict get $bars late] [dict get $bars early] $::speed_grade \
    [dict get $grade_windows $::speed_grade late] [dict get $grade_windows $::speed_grade early]]

# Setup binds at SS and hold at FF. Each margin is barred by the side of the window that it limits.
switch -- $corner {
    SS {
        set barred {"core to cfg setup" early "cfg to core setup" late}
    }
    FF {
        set barred {"core to cfg hold" late "cfg to core hold" early}
    }
    default {
        puts "crossing margins at $corner: no bar at this corner"
        exit 0
    }
}
set failed 0
foreach {name side} $barred {
    set value [dict get $margins $name]
    set bar [dict get $bars $side]
    if {$value eq ""} {
        puts "$corner bar FAIL: $name has no path ($side bar $bar ps)"
        set failed 1
    } elseif {$value < $bar} {
        puts [format "%s bar FAIL: %s %.1f ps, below the %s bar of %s ps" $corner $name $value $side $bar]
        set failed 1
    } else {
        puts [format "%s bar PASS: %s %.1f ps, at least the %s bar of %s ps" $corner $name $value $side $bar]
    }
}
puts "crossing margins at $corner: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
