# Global placement, timing-driven, then port buffers and electrical repair

source [file join [file dirname [info script]] common.tcl]

load_stage scan_insert
read_libraries SS
read_constraints constraints/func.sdc
set_layout_parasitics
set_dont_use $layout_dont_use

# The layout steps leave scan_en free, so that repair builds its tree and later hold repair sees the shift paths.
# Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Ports and electrical limits
estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
# test_mode is held in every mode, so buffer_ports passes it by; its loads still want a driver of their own
insert_buffer -buffer_cell $buffer_cell -net [[[ord::get_db_block] findBTerm test_mode] getNet] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
# Repair would take buffers on held or unclocked inputs away again, so every port buffer stays
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $buffer_cell} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
repair_design
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]

global_connect
check_supplies 0

# Timing as sign-off reads the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_slack global_place
report_design_area
save_stage
