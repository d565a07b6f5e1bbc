# Setup and hold margins of the cfg_clk and core_clk crossings at one corner a session, and the offset
# between the two clock pins that they tolerate, for the integration notes. Sign-off judges the slack; this
# check fails where either setup margin at SS is below CROSSING_MIN_SETUP (ps, 20 by default), the window
# that the chip must keep between the two clock pins each way.

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

set corner [corner_of_session [info script]]
if {$corner eq ""} {
    exit $::session_failed
}
load_timing $corner

# Worst slack of one direction and check, in the libraries' unit (ps); a direction without a path fails
proc worst {from to check} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
        -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no $check path from $from to $to"
    }
    return [get_property [lindex $paths 0] slack]
}

set core_to_cfg_setup [worst core_clk cfg_clk max]
set core_to_cfg_hold [worst core_clk cfg_clk min]
set cfg_to_core_setup [worst cfg_clk core_clk max]
set cfg_to_core_hold [worst cfg_clk core_clk min]
foreach {name value} [list "core to cfg setup" $core_to_cfg_setup "core to cfg hold" $core_to_cfg_hold \
        "cfg to core setup" $cfg_to_core_setup "cfg to core hold" $cfg_to_core_hold] {
    puts [format "%s %-18s %8.1f ps" $corner $name $value]
}

# cfg_clk arriving later than core_clk by d adds d to core-to-cfg setup and to cfg-to-core hold,
# and takes it from the other two
set late [expr {min($core_to_cfg_hold, $cfg_to_core_setup)}]
set early [expr {min($core_to_cfg_setup, $cfg_to_core_hold)}]
puts [format "%s cfg_clk pin may lag core_clk by up to %.1f ps and lead it by up to %.1f ps" $corner $late $early]

# The bar on the setup margins, at the slow corner where setup binds
if {$corner eq "SS"} {
    set bar [input_value CROSSING_MIN_SETUP 20]
    set short {}
    foreach {name value} [list "core to cfg" $core_to_cfg_setup "cfg to core" $cfg_to_core_setup] {
        if {$value < $bar} {
            lappend short [format "%s setup %.1f ps" $name $value]
        }
    }
    if {[llength $short] > 0} {
        puts "crossing margins: FAIL, below $bar ps at SS: [join $short {, }]"
        exit 1
    }
    puts "crossing margins: PASS, both setup margins at SS at least $bar ps"
}
