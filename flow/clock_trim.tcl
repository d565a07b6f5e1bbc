# Clock trim on the routed block: every tap's flops to the routed target latency at SS, on extracted wires

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] clock_edit.tcl]

read_corners $signoff_corners
load_stage route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set block [ord::get_db_block]
extract_corners $stage_dir/before.spef

find_taps
report_trim routed

remove_fillers
set delay_count 0

foreach {kind round} $clock_trim_rounds {
    ${kind}_round $round
}

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/placement.rpt
check_supplies 1

extract_corners $stage_dir/after.spef
report_trim trimmed
save_stage
