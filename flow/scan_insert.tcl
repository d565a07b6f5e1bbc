# Scan flops: every flop becomes its scan twin, with its enable on scan_en; chains are stitched after placement

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
read_libraries SS

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]+x\d)_ASAP7_75t_(\w+)$} $master -> kind vt]} {
        continue
    }
    if {![dict exists $scan_flop_map $kind]} {
        error "scan_insert: $master in [$inst getName] has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]

    # The twin takes the flop's name, so that registers still pair by name with the RTL
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}
puts "scan_insert: $swapped flops swapped for scan flops"
if {!$swapped} {
    error "scan_insert: no flop found"
}

global_connect
save_stage
