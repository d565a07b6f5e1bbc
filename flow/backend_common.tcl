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

# Each net's pins with their cells and places, to find the nets that the repair touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]/[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalization after an edit on a placed block: only new and resized cells move
proc legalize_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved since net_pins gave 'before' lose their wires and are routed again; the
# incremental global route must have been started before the edit
proc reroute_changed {before name} {
    global stage_dir
    set after [net_pins]
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        set net_name [$net getName]
        if {[dict exists $before $net_name] && [dict get $before $net_name] eq [dict get $after $net_name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "$name: $touched nets changed"
    file delete -force $stage_dir/congestion.rpt
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    puts "$name: [count_markers $stage_dir/congestion.rpt {^violation type:}] gcells over capacity"
    if {$touched > 0} {
        route_details $stage_dir/drc.rpt
    }
}
