# One hand-off view a session: the LEF abstract, or the Liberty model of one mode at one corner

source [file join [file dirname [info script]] backend_common.tcl]

set mode $::env(VIEW_MODE)
if {$mode eq "lef"} {
    load_stage final
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
    exit
}

# With one corner loaded, so that no other corner's delays reach the model
set corner [string tolower $::env(VIEW_CORNER)]
read_corners [list [string toupper $corner]]
load_stage final
set_layout_parasitics

# The model is written from the mode's constraints without their port drivers, because the timer
# would count the driving cell into every arc of the model
set source_sdc constraints/$mode.sdc
set view_sdc $stage_dir/$design.$mode.views.sdc
set input [open $source_sdc]
set output [open $view_sdc w]
foreach line [split [read $input] \n] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $output $line
    }
}
close $input
close $output
set ::clock_tree_built 1
read_constraints $view_sdc
read_spef -corner $corner $stage_dir/$design.$corner.spef
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
    $stage_dir/${design}_${mode}_$corner.lib
