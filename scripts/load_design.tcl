# Design loading for the project's own layout checks

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/settings.tcl
source $project_root/flow/clock_network.tcl

# The speed grade that the modes' constraints read (constraints/speed_grade.sdc), from the build
set ::speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1}]

# A missing input fails the check, never skips it
proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "input $variable is not set"
    }
    set path $::env($variable)
    if {![file isfile $path]} {
        error "input $variable: no file $path"
    }
    return $path
}

proc input_value {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

# The layout (DESIGN_DEF) or, for a test case, a netlist (DESIGN_NETLIST) with its top (DESIGN_TOP).
# The SLVT cells' LEF is read too, so that a layout using them can be counted.
proc load_layout {} {
    global tech_lef cell_lefs macro_lefs platform_dir design
    read_lef $tech_lef
    set lefs $cell_lefs
    set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    if {$slvt_lef ni $lefs} {
        lappend lefs $slvt_lef
    }
    foreach lef [concat $lefs $macro_lefs] {
        read_lef $lef
    }
    if {[input_value DESIGN_DEF ""] ne ""} {
        read_def [input_file DESIGN_DEF]
    } else {
        read_verilog [input_file DESIGN_NETLIST]
        link_design [input_value DESIGN_TOP $design]
    }
}

# Libraries of one corner, the constraints of a built tree, and parasitics from a SPEF, from
# placement estimates, or none (a netlist without layout)
proc load_timing {corner} {
    global rc_script
    foreach file [corner_libs $corner] {
        read_liberty $file
    }
    load_layout
    # Propagated clocks on a built tree; DESIGN_CLOCK_TREE=0 times a layout before its tree with ideal clocks
    set ::clock_tree_built [input_value DESIGN_CLOCK_TREE 1]
    read_sdc [input_file DESIGN_SDC]
    set parasitics [input_value DESIGN_PARASITICS spef]
    switch -- $parasitics {
        spef {
            # DESIGN_SPEF may name the corner as {corner}, for a file a corner
            set spef [string map [list "{corner}" [string tolower $corner]] [input_value DESIGN_SPEF ""]]
            if {$spef eq "" || ![file isfile $spef]} {
                error "input DESIGN_SPEF: no file '$spef'"
            }
            read_spef $spef
        }
        placement {
            uplevel #0 [list source $rc_script]
            uplevel #0 [list source $::project_root/flow/clock_settings.tcl]
            set_wire_rc -clock -layer $::clock_wire_layer
            estimate_parasitics -placement
        }
        none {
        }
        default {
            error "DESIGN_PARASITICS must be spef, placement or none, not $parasitics"
        }
    }
}

# Each corner is checked in a session of its own, as sign-off times them. Without CHECK_CORNER the
# script runs itself once a corner (CHECK_CORNERS, default SS and FF), sets session_failed and
# returns an empty corner; in such a run it returns the corner to check.
proc corner_of_session {script} {
    if {[input_value CHECK_CORNER ""] ne ""} {
        return $::env(CHECK_CORNER)
    }
    set ::session_failed 0
    foreach corner [input_value CHECK_CORNERS "SS FF"] {
        set ::env(CHECK_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -no_splash -exit $script >@ stdout 2>@ stderr}]} {
            set ::session_failed 1
        }
    }
    unset ::env(CHECK_CORNER)
    return ""
}

proc capture_report {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}
