# Detailed placement and setup repair, timed at SS with ideal clocks

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_settings.tcl]

load_stage scan_stitch
read_libraries SS
read_constraints constraints/func.sdc
apply_crossing_margin
set_layout_parasitics
set_dont_use $layout_dont_use

# The channel mouths' partial keep-outs have served global placement. The legalizer counts the taps and
# end caps inside them as faults, so they go before legalizing; repair may then add cells there.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# The chains added loads and long wires; repair them before legalizing
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_slack legal

# Setup repair with ideal clocks: sizes, threshold swaps and buffers, before the tree takes its share
unset_dont_use $layout_dont_use
set_dont_use $repair_dont_use
repair_timing -setup
buffer_bare_inputs $buffer_cell
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/placement.rpt

global_connect
check_supplies 1

estimate_parasitics -placement
report_slack detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
save_stage
