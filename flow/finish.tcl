# Final reports and the layout's hand-off files

source [file join [file dirname [info script]] backend_common.tcl]

read_corners $signoff_corners
load_stage eco
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_layout_parasitics

# Parasitics, one file for each corner that sign-off extracts at (SS, TT and FF)
set spef_files {}
foreach corner {ss tt ff} {
    lappend spef_files $stage_dir/$design.$corner.spef
}
extract_corners [lindex $spef_files 0]
foreach file [lrange $spef_files 1 end] {
    file copy -force [lindex $spef_files 0] $file
}

# Reports
report_slack final
report_hold_by_corner final
report_clock_skew > $stage_dir/clock_skew.rpt
report_clock_skew -hold >> $stage_dir/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
foreach corner [string tolower $signoff_corners] {
    report_power -corner $corner > $stage_dir/power.$corner.rpt
}
report_design_area

# Layout and netlist; the fillers stay out of the netlist
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $filler_cells $stage_dir/$design.v

# Netlist for a chip-level LVS, with every physical cell and the supply connections
write_verilog -include_pwr_gnd $stage_dir/$design.pg.v

# Inputs of the GDS merge: the DEF, every LEF it was made with, and the cells' layouts
set channel [open $stage_dir/stream_inputs.txt w]
puts $channel "def $stage_dir/$design.def"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $channel "lef $lef"
}
foreach tag $vt_tags {
    puts $channel "gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds"
}
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] [expr {[$master isBlock] ? "blackbox" : "cell"}]
}
dict for {name kind} $masters {
    puts $channel "$kind $name"
}
puts $channel "layers $platform_dir/KLayout/asap7.lyt"
puts $channel "out $stage_dir/$design.gds"
close $channel
