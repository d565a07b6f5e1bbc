# Global route, antennas, detailed route and fill; timing is repaired on the extracted wires in the ECO round

source [file join [file dirname [info script]] backend_common.tcl]

read_corners $signoff_corners
load_stage cts
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_layout_parasitics
set_dont_use $layout_dont_use

# Global route; any overflow stops the stage, with the congested gcells in the report
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
file delete -force $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
set overflow [count_markers $stage_dir/congestion.rpt {^violation type:}]
puts "global route: $overflow gcells over capacity"
if {$overflow > 0} {
    error "global route: overflow in $overflow gcells, see $stage_dir/congestion.rpt"
}
write_db $stage_dir/global_route.odb
estimate_parasitics -global_routing
report_slack global_route

# Antennas: the kit's LEF has no antenna rules, so this finds nothing unless that changes
set antenna_violations [check_antennas -report_file $stage_dir/antenna_global.rpt]
if {$antenna_violations > 0} {
    repair_antennas
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Detailed route
route_details $stage_dir/drc.rpt
check_antennas -report_file $stage_dir/antenna.rpt

# Fill every gap in the rows; plain fillers only, because decap cells added after routing can touch wires
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/placement.rpt
check_supplies 1

report_design_area
save_stage
