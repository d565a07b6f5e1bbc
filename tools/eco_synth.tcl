# Synthesis of an ECO's splice module with gatesyn and the block's settings:
# gatesyn tools/eco_synth.tcl OUT_DIR TOP SDC_FILE THREADS SOURCES...

set sources [lassign $argv out_dir top sdc_file threads]
source flow/settings.tcl
file mkdir $out_dir

read_liberty -dont_use $synth_dont_use [corner_libs $synth_corner $synth_vt_tags]
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]
set_thread_count $threads

# As for the block: registers keep their names, polarity and count
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tie_high -low $tie_low

read_rtl -top $top {*}$sources
link_design $top
set ::speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1}]
read_sdc $sdc_file

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_checks -path_count 10 > $out_dir/$top.paths.rpt
report_cell_usage -flat > $out_dir/$top.cells.rpt
