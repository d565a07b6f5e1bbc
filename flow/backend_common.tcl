# Steps that the stages after placement share

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_settings.tcl]

# Libraries of the given corners, each under its own name
proc read_corners {corners} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        foreach file [corner_libs $corner] {
            read_liberty -corner [string tolower $corner] $file
        }
    }
}

# Routed layout: our own extraction, one SPEF for every corner, since the kit has one set of rules
proc extract_corners {spef} {
    global rcx_rules signoff_corners
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner [string tolower $signoff_corners] {
        read_spef -corner $corner $spef
    }
}

proc count_markers {report pattern} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line $pattern [read $channel]]
    close $channel
    return $count
}

proc route_details {report} {
    global signal_layers routing_top
    file delete -force $report
    detailed_route -output_drc $report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $routing_top -verbose 1
    set count [count_markers $report {^\s*violation type:}]
    if {$count == 0 && [file exists $report] && [file size $report] > 0} {
        error "detailed route: $report holds markers in a form this script does not read"
    }
    puts "detailed route: $count violations left"
    return $count
}

proc report_hold_by_corner {name} {
    global stage_dir signoff_corners
    foreach corner [string tolower $signoff_corners] {
        report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $stage_dir/$name.hold_$corner
        report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $stage_dir/$name.setup_$corner
    }
}
