# ECO round on the routed layout: repair on extracted parasitics, then reroute only what changed

source [file join [file dirname [info script]] backend_common.tcl]

read_corners $signoff_corners
load_stage clock_trim
set ::clock_tree_built 1
# Two modes, each timed at every corner: func here, shift once the parasitics are in
set_mode func
set_layout_parasitics
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# Parasitics: sign-off's SPEF of each corner where ECO_SPEF_SS and ECO_SPEF_FF name them, else our own
proc read_parasitics {name {own 0}} {
    global signoff_corners stage_dir
    set given [expr {!$own}]
    foreach corner $signoff_corners {
        if {![info exists ::env(ECO_SPEF_$corner)]} {
            set given 0
        }
    }
    if {!$given} {
        extract_corners $stage_dir/$name.spef
        foreach corner $signoff_corners {
            dict set ::parasitics $corner $stage_dir/$name.spef
        }
        return "extracted"
    }
    foreach corner $signoff_corners {
        read_spef -corner [string tolower $corner] $::env(ECO_SPEF_$corner)
        dict set ::parasitics $corner $::env(ECO_SPEF_$corner)
    }
    return "from sign-off"
}
puts "eco: parasitics [read_parasitics before]"

# The constraints follow the parasitics, as in sign-off, because each port budget takes the register
# nearest the mean clock arrival as it stands when the constraints are read; read before the wires,
# another register is taken, and the port hold repair aims at another budget than sign-off's.
read_constraints constraints/func.sdc
apply_crossing_margin $eco_hold_margin

# Shift mode: scan_clk through the three root muxes, under the shift constraints. Its own hold misses,
# which func cannot show (scan_in is held there, and tlm_clk is asynchronous to core_clk), are repaired
# with func's setup in view
proc shift_mode_parasitics {define} {
    global signoff_corners
    set_mode shift
    foreach corner $signoff_corners {
        set scene shift_[string tolower $corner]
        read_spef -name $scene [dict get $::parasitics $corner]
        if {$define} {
            define_scene $scene -mode shift -liberty [corner_libs $corner] -spef $scene
        }
    }
    set_mode func
}
proc report_shift_hold {name} {
    global stage_dir signoff_corners
    set scenes [lmap corner $signoff_corners {string cat shift_ [string tolower $corner]}]
    report_checks -path_delay min -scenes $scenes -group_path_count 10 -format end > $stage_dir/$name.shift_hold
    report_checks -path_delay min -scenes $scenes -group_path_count 1 -format slack_only > $stage_dir/$name.shift_worst
}
shift_mode_parasitics 1
set_mode shift
read_constraints constraints/shift.sdc
set_mode func
report_slack before
report_shift_hold before

remove_fillers
set before [net_pins]
set masters [cell_masters]

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $repair_max_buffer_percent
set_case_analysis 0 [get_ports scan_en]
set_mode shift
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $repair_max_buffer_percent
set_mode func
report_slack repaired
report_shift_hold repaired
# Signoff's extraction reads slews a few ps above ours, so the ECO round keeps a small slew margin. Sign-off
# judges the slews of the scan_en tree too, which a held scan_en hides, so it is free here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
buffer_bare_inputs $buffer_cell

legalize_changed $masters
reroute_changed $before eco

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/placement.rpt
check_supplies 1

puts "eco: parasitics [read_parasitics after 1]"
shift_mode_parasitics 0
report_slack after
report_shift_hold after
report_hold_by_corner after
report_design_area
save_stage
