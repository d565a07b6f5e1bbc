# Stretch hold: the functional ECO on the release's routed block. The changed logic comes synthesized as two
# splice modules, whose cut points are registers, port buffers and the D pins of the changed registers. No start
# cell moves; the new cells take free sites beside their logic, and only the touched nets are routed again.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] clock_edit.tcl]

read_corners $signoff_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_layout_parasitics
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach file $::env(ECO_SPLICE) {
    source $file
}

extract_corners $stage_dir/before.spef
find_taps
report_trim before
report_slack before
report_hold_by_corner before

# The stretch_req flops keep their clock: their arrival at SS before the ECO, to compare at its end
proc stretch_req_arrivals {} {
    lmap bit {0 1} {pin_arrival [register u_droop.stretch_req\[$bit\]] CLK}
}

set start_pins [net_pins]
set start_masters [cell_masters]

# Registers by their RTL name, without the escapes and the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [string first {$} [$inst getName]] > 0} {
        set name [string map {\\ {}} [lindex [split [$inst getName] {$}] 0]]
        dict set registers $name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "stretch_hold: no register $name in the block"
    }
    dict get $::registers $name
}
set arrivals_before [stretch_req_arrivals]

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "stretch_hold: [$inst getName]/$pin is not connected"
    }
    return $net
}
# An input port's logic hangs on its port buffer's output
proc input_net {port} {
    set loads [[[$::block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "stretch_hold: input $port does not drive one port buffer"
    }
    output_of_net [[lindex $loads 0] getInst]
}
proc output_of_net {inst} {
    [output_of $inst] getNet
}

remove_fillers
global_route -start_incremental

# Clock of the new droop flops: a branch of their own, a tap and, where it comes early, a delay cell. It hangs on the column of the nearest ungated tap on another column, so that the stretch_req
# flops' own branch and column see no new load and those flops keep their arrival.
set tight_tap [[driver_of [pin_net [register u_droop.stretch_req\[0\]] CLK]] getInst]
set tight_column [[[lindex [delay_chain $tight_tap] end] findITerm A] getNet]
set sibling_tap ""
foreach tap $::taps {
    set chain [delay_chain $tap]
    if {![string match clock_tap_free_* [$tap getName]] || ![llength $chain]} {
        continue
    }
    set column [[[lindex $chain end] findITerm A] getNet]
    set gap [distance $tap $tight_tap]
    if {$column ne $tight_column && ($sibling_tap eq "" || $gap < $sibling_gap)} {
        set sibling_tap $tap
        set sibling_gap $gap
        set branch_net $column
    }
}
if {$sibling_tap eq ""} {
    error "stretch_hold: no tap of the ungated clock on another column than [$tight_tap getName]'s"
}
# The tap is named as the clock plan names taps, by the stretch_req flops' region, column and band with the next free
# number, and stands at the column's buffer, so that the column gains no more wire than a pin's
set tap_stem [regsub {_tight$} [$tight_tap getName] ""]
for {set index 0} {[$block findInst ${tap_stem}_$index] ne "NULL"} {incr index} {
}
set hold_tap_name ${tap_stem}_$index
lassign [[[driver_of $branch_net] getInst] getLocation] tap_x tap_y
puts "stretch_hold: new branch on [$branch_net getName], the column of [$sibling_tap getName]"
set hold_tap [odb::dbInst_create $block [$db findMaster [[$tight_tap getMaster] getName]] $hold_tap_name]
set hold_clock_net [odb::dbNet_create $block ${hold_tap_name}_net]
$hold_clock_net setSigType CLOCK
[$hold_tap findITerm A] connect $branch_net
[$hold_tap findITerm Y] connect $hold_clock_net
set hold_delay ""
set delay_count 0
move_cell $hold_tap $tap_x $tap_y

# Clock of HOLD: the cfg_clk leaf nearest the slave's registers that the new logic reads, of those with room, that
# is those that stay within the fullest leaf's clock pins with HOLD's four flops on them
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_cfg_clk_root_net [$net getName]]} {
        lappend leaves $net
    }
}
set fullest [tcl::mathfunc::max {*}[lmap net $leaves {llength [inputs_of $net]}]]
set xs {}
set ys {}
foreach name {u_axi_regs.aw_full u_axi_regs.w_full u_axi_regs.ar_full u_axi_regs.s_axi_rdata[0] u_axi_regs.s_axi_rdata[3]
        u_axi_regs.aw_addr[2] u_axi_regs.w_data[0]} {
    lassign [[register $name] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set regs_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set regs_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set leaf_net ""
foreach net $leaves {
    if {[llength [inputs_of $net]] + 4 > $fullest} {
        continue
    }
    lassign [[[driver_of $net] getInst] getLocation] x y
    set gap [expr {abs($x - $regs_x) + abs($y - $regs_y)}]
    if {$leaf_net eq "" || $gap < $leaf_gap} {
        set leaf_net $net
        set leaf_gap $gap
    }
}
puts [format "stretch_hold: HOLD on %s, %d clock pins before (the fullest leaf has %d), driver %.1f um from the slave" \
    [$leaf_net getName] [llength [inputs_of $leaf_net]] $fullest [expr {$leaf_gap / double($dbu)}]]

# Cut points: each splice port bit and the block's net it takes
set cuts [dict create]
dict set cuts dpm_regs_hold_splice clk $leaf_net
dict set cuts dpm_regs_hold_splice cfg_rst_n [pin_net [register u_clock_ctrl.u_cfg_rst_sync.stage2] QN]
foreach {port name} {core_busy_n core_busy aw_full_n aw_full w_full_n w_full b_valid_n b_valid ar_full_n ar_full
        w_strb_n w_strb[0] cacc_ws_valid_n cacc_ws_valid cacc_lk_valid_n cacc_lk_valid cacc_write_n cacc_write} {
    dict set cuts dpm_regs_hold_splice $port [pin_net [register u_axi_regs.$name] QN]
}
foreach {port name} {ws_ack_n u_weight_store.ack lk_ack_n u_energy.ack core_rst_n u_clock_ctrl.core_rst} {
    dict set cuts dpm_regs_hold_splice $port [pin_net [register $name] QN]
}
foreach port {s_axi_awvalid s_axi_wvalid} {
    dict set cuts dpm_regs_hold_splice $port [input_net $port]
}
dict set cuts dpm_regs_hold_splice s_axi_wstrb [input_net s_axi_wstrb\[0\]]
for {set bit 2} {$bit <= 11} {incr bit} {
    dict set cuts dpm_regs_hold_splice s_axi_awaddr\[$bit\] [input_net s_axi_awaddr\[$bit\]]
    dict set cuts dpm_regs_hold_splice aw_addr_n\[$bit\] [pin_net [register u_axi_regs.aw_addr\[$bit\]] QN]
    dict set cuts dpm_regs_hold_splice ar_addr_n\[$bit\] [pin_net [register u_axi_regs.ar_addr\[$bit\]] QN]
}
for {set bit 0} {$bit <= 3} {incr bit} {
    dict set cuts dpm_regs_hold_splice s_axi_wdata\[$bit\] [input_net s_axi_wdata\[$bit\]]
    dict set cuts dpm_regs_hold_splice w_data_n\[$bit\] [pin_net [register u_axi_regs.w_data\[$bit\]] QN]
    dict set cuts dpm_regs_hold_splice rdata_next\[$bit\] [pin_net [register u_axi_regs.s_axi_rdata\[$bit\]] D]
    dict set cuts dpm_regs_hold_splice rdata_hold_next\[$bit\] [list [register u_axi_regs.s_axi_rdata\[$bit\]] D]
}

dict set cuts dpm_droop_hold_splice clk_free $hold_clock_net
foreach {port name} {core_rst_sync_n u_clock_ctrl.u_core_rst_sync.stage2 core_rst_delay_n u_clock_ctrl.core_rst_delay
        core_rst_n u_clock_ctrl.core_rst meter_on_n u_axi_regs.meter_on stage_valid_n u_droop.stage_valid
        stage_restart_n u_droop.stage_restart} {
    dict set cuts dpm_droop_hold_splice $port [pin_net [register $name] QN]
}
# The request is taken at the output of its last logic gate. The hold buffers between that gate and the flop are
# replaced: the new last gate stands in their place, and its delay keeps the flop's hold margin.
set replaced {}
proc request_gate_net {flop} {
    set net [pin_net $flop D]
    while {1} {
        set driver [driver_of $net]
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [llength [inputs_of $net]] != 1} {
            return $net
        }
        lappend ::replaced $inst
        set net [pin_net $inst A]
    }
}
for {set bit 0} {$bit <= 1} {incr bit} {
    set flop [register u_droop.stretch_req\[$bit\]]
    dict set cuts dpm_droop_hold_splice request_next\[$bit\] [request_gate_net $flop]
    dict set cuts dpm_droop_hold_splice stretch_req_n\[$bit\] [pin_net $flop QN]
    dict set cuts dpm_droop_hold_splice stretch_req_next\[$bit\] [list $flop D]
}
# HOLD's inverted outputs, once the slave's splice has made its registers
for {set bit 0} {$bit <= 3} {incr bit} {
    dict set cuts dpm_droop_hold_splice stretch_hold_n\[$bit\] [list u_axi_regs.stretch_hold\[$bit\] QN]
}

# Splice: the module's cells, flops as their scan twins with their enables on scan_en, its internal nets new,
# each input port on its cut net, and each output on a new net that takes over the D pin it names
set new_cells {}
set new_flops {}
set splice_members [dict create]
proc splice {module} {
    global block db cuts splice_cells splice_ports scan_flop_map new_cells new_flops registers splice_members
    set nets [dict create]
    foreach {bit direction} [dict get $splice_ports $module] {
        set cut [dict get $cuts $module $bit]
        if {$direction eq "output"} {
            lassign $cut inst pin
            set net [odb::dbNet_create $block [$inst getName]_next]
            [$inst findITerm $pin] disconnect
            [$inst findITerm $pin] connect $net
        } elseif {[llength $cut] == 2} {
            lassign $cut name pin
            set net [pin_net [register $name] $pin]
        } else {
            set net $cut
        }
        dict set nets port:$bit $net
    }
    foreach cell [dict get $splice_cells $module] {
        lassign $cell name master pins
        # A register keeps the escaped brackets of the block's other instance names
        set name [string map [list {[} {\[} {]} {\]}] $name]
        set scan [regexp {^(DFF[A-Z]+x\d)_ASAP7_75t_(\w+)$} $master -> kind vt]
        if {$scan} {
            set master [dict get $scan_flop_map $kind]_ASAP7_75t_$vt
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$inst eq "NULL"} {
            error "stretch_hold: cannot create $name ($master)"
        }
        foreach {pin net} $pins {
            if {![dict exists $nets $net]} {
                dict set nets $net [odb::dbNet_create $block stretch_hold_[string range $module 4 end-12]_[string trim [string range $net 5 end] _]]
            }
            [$inst findITerm $pin] connect [dict get $nets $net]
        }
        lappend new_cells $inst
        dict lappend splice_members $module $inst
        if {$scan} {
            lappend new_flops $inst
            dict set registers [string map {\\ {}} [lindex [split $name {$}] 0]] $inst
        }
    }
    puts "stretch_hold: $module spliced, [llength [dict get $splice_cells $module]] cells"
}
splice dpm_regs_hold_splice
splice dpm_droop_hold_splice
set replaced_report [open $stage_dir/replaced.rpt w]
foreach inst $replaced {
    set output_net [[output_of $inst] getNet]
    puts $replaced_report "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
close $replaced_report
puts "stretch_hold: [llength $replaced] cells replaced on the request nets"

# Places: each splice's cells start together at the registers that the module is about, so that it stays one
# cluster there: the droop hold at the stretch_req flops, STRETCH_CFG at the slave's write address registers. Then
# each cell moves to the median place of the cells it connects to, a few times over. The median keeps a gate beside
# the bulk of its inputs where they lie on both sides of a macro, and a gate at the edge of the module, such as the
# read data's, beside the register it feeds.
set splice_anchors {
    dpm_droop_hold_splice {u_droop.stretch_req[0] u_droop.stretch_req[1]}
    dpm_regs_hold_splice {u_axi_regs.aw_addr[2] u_axi_regs.aw_addr[3] u_axi_regs.aw_addr[4] u_axi_regs.w_data[0]
        u_axi_regs.w_data[3] u_axi_regs.aw_full u_axi_regs.w_full}
}
proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}
proc connected_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend places [[$other getInst] getLocation]
            }
        }
    }
    return $places
}
dict for {module members} $splice_members {
    set xs {}
    set ys {}
    foreach name [dict get $splice_anchors $module] {
        lassign [[register $name] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set anchor [list [median $xs] [median $ys]]
    foreach inst $members {
        move_cell $inst {*}$anchor
    }
    puts [format "stretch_hold: %s starts at (%.1f, %.1f) um" $module [expr {[lindex $anchor 0] / double($dbu)}] \
        [expr {[lindex $anchor 1] / double($dbu)}]]
}
# A gate that drives a start register's D pin stands at that register, since it ends a path that was timed before
set at_register {}
foreach inst $new_cells {
    if {[$inst findITerm CLK] ne "NULL"} {
        continue
    }
    foreach iterm [inputs_of [[output_of $inst] getNet]] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && $load ni $new_cells} {
            move_cell $inst {*}[$load getLocation]
            lappend at_register $inst
        }
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [lmap cell $new_cells {expr {$cell in $at_register ? [continue] : $cell}}] {
        set xs {}
        set ys {}
        foreach place [connected_places $inst] {
            lassign $place x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            move_cell $inst [median $xs] [median $ys]
        }
    }
}

# Scan: each new flop goes into the chain of the nearest flop of its clock, right after that flop, taking its
# scan enable. A chain takes new flops only while it stays within one flop of the longest chain before the ECO.
set domain [dict create]
foreach clock $scan_domains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
# The scan path from a flop's output: the next flop's SI pin, through the buffers and inverters that repair put
# on the output, hold buffers and lockup latches
proc scan_successor {net} {
    set queue [list $net]
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set next {}
        foreach current $queue {
            foreach iterm [$current getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {$pin eq "SI"} {
                    return $iterm
                }
                if {[$iterm isInputSignal] && $pin in {A D}
                        && [regexp {^(BUF|HB|INV|CKINV|DLL)} [[$inst getMaster] getName]]} {
                    lappend next [[output_of $inst] getNet]
                }
            }
        }
        set queue $next
    }
    return ""
}
# Chains from their scan_in ports: each chain's length, and the chain of every flop whose successor has the same
# clock, which are the places where a new flop can go
set chain_of [dict create]
set chain_length [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set count 0
    set previous ""
    while {[set si [scan_successor $net]] ne ""} {
        set flop [$si getInst]
        if {$previous ne "" && [dict get $domain [$previous getName]] eq [dict get $domain [$flop getName]]} {
            dict set chain_of [$previous getName] $index
        }
        incr count
        set previous $flop
        set net [pin_net $flop QN]
    }
    dict set chain_length $index $count
}
set longest [tcl::mathfunc::max {*}[dict values $chain_length]]
puts "stretch_hold: chains of [join [dict values $chain_length] {, }] flops before"

# The places where a new flop can go, with their clocks and locations
set places {}
dict for {name index} $chain_of {
    lassign [[$block findInst $name] getLocation] x y
    lappend places [list $name [dict get $domain $name] $x $y]
}
# For every new flop and chain with room, the nearest place of the flop's clock in that chain
set nearest [dict create]
foreach flop $new_flops {
    set clock [expr {[string match u_axi_regs.* [$flop getName]] ? "cfg_clk" : "core_clk"}]
    lassign [$flop getLocation] flop_x flop_y
    foreach place $places {
        lassign $place name place_clock x y
        set index [dict get $chain_of $name]
        if {$place_clock ne $clock || [dict get $chain_length $index] >= $longest + 1} {
            continue
        }
        set gap [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {![dict exists $nearest $flop $index] || $gap < [lindex [dict get $nearest $flop $index] 1]} {
            dict set nearest $flop $index [list $name $gap]
        }
    }
}
# The chains for the new flops with the least total distance, each chain within one flop of the longest before
proc assign_chains {flops room cost chosen} {
    global nearest best_cost best_choice
    if {$cost >= $best_cost} {
        return
    }
    if {![llength $flops]} {
        set best_cost $cost
        set best_choice $chosen
        return
    }
    set flops [lassign $flops flop]
    set options [lsort -real -index 1 [lmap {index entry} [dict get $nearest $flop] {list $index [lindex $entry 1]}]]
    foreach option $options {
        lassign $option index gap
        if {[dict get $room $index] > 0} {
            dict incr room $index -1
            assign_chains $flops $room [expr {$cost + $gap}] [concat $chosen [list $flop $index]]
            dict incr room $index
        }
    }
}
set room [dict create]
dict for {index length} $chain_length {
    dict set room $index [expr {$longest + 1 - $length}]
}
set best_cost 1e18
set best_choice {}
assign_chains $new_flops $room 0 {}
if {![llength $best_choice]} {
    error "stretch_hold: the chains have no room for the new flops"
}

set scan_leg_um 15
set scan_buffers 0
proc scan_leg {net from to} {
    global block db dbu scan_leg_um scan_buffers new_cells buffer_cell
    if {[distance $from $to] <= $scan_leg_um * $dbu} {
        return $net
    }
    set name stretch_hold_scan_[incr scan_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
    set leg [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leg
    lassign [$from getLocation] x y
    move_cell $buffer $x $y
    lappend new_cells $buffer
    return $leg
}
# A new flop takes the scan enable of the nearest start flop, whose enable net reaches its place, and not that of
# its chain neighbour, which may stand over 100 um away
set enables {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL" && $inst ni $new_flops} {
        lassign [$inst getLocation] x y
        lappend enables [list $x $y [$enable getNet]]
    }
}
proc nearest_enable {flop} {
    lassign [$flop getLocation] flop_x flop_y
    set best ""
    foreach entry $::enables {
        lassign $entry x y net
        set gap [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}
set scan_report [open $stage_dir/scan.rpt w]
set scan_followers {}
foreach {flop index} $best_choice {
    lassign [dict get $nearest $flop $index] name best_gap
    set best [$block findInst $name]
    set index [dict get $chain_of [$best getName]]
    # The new flop takes the end of the link to the next flop, so that the hold buffers on that link stay in
    # front of a flop of the same clock. A leg longer than scan_leg_um gets a buffer at its driving end, so that
    # its wire does not load a functional net.
    set link [scan_successor [pin_net $best QN]]
    if {$link eq ""} {
        error "stretch_hold: no scan link found after [$best getName]"
    }
    set follower [$link getInst]
    set link_net [$link getNet]
    $link disconnect
    [$flop findITerm SI] connect [scan_leg $link_net $best $flop]
    $link connect [scan_leg [pin_net $flop QN] $flop $follower]
    [$flop findITerm SE] connect [nearest_enable $flop]
    lappend scan_followers $follower
    dict incr chain_length $index
    puts $scan_report [format "%s: chain %d after %s, %.1f um away" [$flop getName] $index [$best getName] \
        [expr {$best_gap / double($dbu)}]]
}
puts $scan_report "chains after: [join [dict values $chain_length] {, }] flops, $scan_buffers buffers on long legs"
close $scan_report
puts "stretch_hold: chains of [join [dict values $chain_length] {, }] flops after"

# Legal places for the new cells alone, then the splice's checkpoint
legalize_changed $start_masters
global_connect
write_db $stage_dir/splice.odb

# Timing on the placement estimate, then the new tap to the routed target by the same estimate: the delay cell's
# and the tap's drive, within the tap's slew budget
estimate_parasitics -placement
find_taps
proc trim_new_tap {title} {
    global hold_tap hold_delay clock_trim_cells clock_tap_trim_cells clock_routed_target clock_balance_tolerance
    global clock_trim_delay_cell
    trim_sweep "new tap, drive" [list $hold_tap $hold_tap] $clock_tap_trim_cells $clock_routed_target {} tap_checked
    if {$hold_delay eq "" && [tap_midrange $hold_tap] < $clock_routed_target - $clock_balance_tolerance / 2.0} {
        set hold_delay [delay_before $hold_tap clock_hold_delay $clock_trim_delay_cell]
    }
    if {$hold_delay ne ""} {
        trim_sweep "new tap, delay cell" [list $hold_tap $hold_delay] $clock_trim_cells $clock_routed_target {} tap_midrange
        trim_sweep "new tap, drive" [list $hold_tap $hold_tap] $clock_tap_trim_cells $clock_routed_target {} tap_checked
    }
    puts [format "%s: new tap %s%s, midrange %+.1f ps from the target" $title [[$hold_tap getMaster] getName] \
        [expr {$hold_delay eq "" ? "" : " after [[$hold_delay getMaster] getName]"}] \
        [expr {[tap_midrange $hold_tap] - $clock_routed_target}]]
}
trim_new_tap spliced
report_slack spliced
report_hold_by_corner spliced
legalize_changed $start_masters

# Route the changed nets and extract
reroute_changed $start_pins splice
write_db $stage_dir/routed.odb
set last_spef $stage_dir/routed.spef
extract_corners $last_spef
find_taps
report_trim routed
report_slack routed
report_hold_by_corner routed

# Repair rounds on the extracted wires: the new tap trimmed again, setup repair on the paths that miss (before the
# ECO none did, so only the changed logic's paths and their cells are touched), and a delay cell in front of every
# ECO endpoint short of the hold margin: the new flops' D and SI pins and the SI pins that new flops now drive. The
# delay cells' lifts are what each adds at FF on a short net.
set hold_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 36}
set hold_count 0
proc eco_hold_pins {} {
    set pins {}
    foreach flop [concat $::new_flops $::scan_followers] {
        foreach pin [expr {$flop in $::new_flops ? {D SI} : {SI}}] {
            lappend pins [get_pins [$flop getName]/$pin]
        }
    }
    return $pins
}
proc fix_hold {pins title} {
    global hold_cells hold_count eco_hold_margin dbu
    set fixed 0
    foreach pin $pins {
        set shortfall [expr {$eco_hold_margin - [get_property $pin slack_min]}]
        if {$shortfall <= 0} {
            continue
        }
        set cell [lindex $hold_cells end-1]
        foreach {candidate lift} $hold_cells {
            if {$lift >= $shortfall} {
                set cell $candidate
                break
            }
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name stretch_hold_delay_[incr hold_count] -net_name stretch_hold_delay_${hold_count}_net
        puts [format "%s: %s before %s, %.1f ps short" $title $cell [get_full_name $pin] $shortfall]
        incr fixed
    }
    return $fixed
}
# Setup repair of the new cells alone: every new gate whose output has less setup slack than the margin takes the
# next drive up, in LVT. The block's repair takes no part, because it sets such far misses apart. The margin covers
# the few ps by which sign-off's extraction reads above ours.
set new_cell_setup_margin 10
set drives [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(\w+?)x(\d+)f?_ASAP7_75t_L$} $name -> kind strength] && ![string match *xp* $name]} {
            set usable 1
            foreach pattern $layout_dont_use {
                if {[string match $pattern $name]} {
                    set usable 0
                }
            }
            if {$usable} {
                dict lappend drives $kind [list $strength $name]
            }
        }
    }
}
proc new_cell_slack {inst} {
    set output [get_pins -quiet [$inst getName]/[[[output_of $inst] getMTerm] getName]]
    if {$output eq ""} {
        return 1e6
    }
    get_property $output slack_max
}
proc size_new_cells {title} {
    global new_cells drives new_cell_setup_margin
    set sized 0
    foreach inst $new_cells {
        set master [[$inst getMaster] getName]
        if {![regexp {^(\w+?)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> kind strength vt] || [$inst findITerm CLK] ne "NULL"
                || ![dict exists $drives $kind]} {
            continue
        }
        if {[new_cell_slack $inst] >= $new_cell_setup_margin} {
            continue
        }
        set choice ""
        foreach option [lsort -integer -index 0 [dict get $drives $kind]] {
            lassign $option size name
            if {$size > $strength || ($size == $strength && $vt ne "L")} {
                set choice $name
                break
            }
        }
        if {$choice ne ""} {
            puts "$title: [$inst getName] $master to $choice"
            swap_cell $inst $choice
            incr sized
        }
    }
    puts "$title: $sized new cells sized"
}
for {set round 1} {$round <= 3} {incr round} {
    set setup_misses [expr {[sta::worst_slack_cmd max] < 0}]
    foreach inst $new_cells {
        if {[$inst findITerm CLK] eq "NULL" && [new_cell_slack $inst] < $new_cell_setup_margin} {
            set setup_misses 1
        }
    }
    set hold_misses [llength [lsearch -all -inline -not [lmap pin [eco_hold_pins] {expr {[get_property $pin slack_min] < $eco_hold_margin}}] 0]]
    set tap_error [expr {abs([tap_midrange $hold_tap] - $clock_routed_target)}]
    puts [format "repair round %d: setup %s, %d ECO endpoints short of hold, new tap %.1f ps from the target" $round \
        [expr {$setup_misses ? "missed" : "met"}] $hold_misses $tap_error]
    if {!$setup_misses && !$hold_misses && $tap_error <= $clock_balance_tolerance / 2.0} {
        break
    }
    set round_pins [net_pins]
    set round_masters [cell_masters]
    global_route -start_incremental
    if {$tap_error > $clock_balance_tolerance / 2.0} {
        trim_new_tap repair_$round
    }
    if {$setup_misses} {
        size_new_cells repair_$round
    }
    fix_hold [eco_hold_pins] repair_$round
    legalize_changed $round_masters
    reroute_changed $round_pins repair_$round
    set last_spef $stage_dir/repair_$round.spef
    extract_corners $last_spef
    find_taps
    report_trim repair_$round
    report_slack repair_$round
}
report_hold_by_corner repaired
foreach bit {0 1} before $arrivals_before after [stretch_req_arrivals] {
    puts [format "stretch_hold: u_droop.stretch_req\[%d\] clock arrival at SS %.2f ps before, %.2f ps after, moved %+.2f ps" \
        $bit $before $after [expr {$after - $before}]]
}
write_db $stage_dir/repaired.odb

# Shift mode last, since its scenes stay in the timer: scan_clk under the shift constraints on the same wires, and
# the ECO's scan hops to the hold margin
proc read_shift_parasitics {spef define} {
    global signoff_corners
    set_mode shift
    foreach corner $signoff_corners {
        set scene shift_[string tolower $corner]
        read_spef -name $scene $spef
        if {$define} {
            define_scene $scene -mode shift -liberty [corner_libs $corner] -spef $scene
        }
    }
}
read_shift_parasitics $last_spef 1
read_constraints constraints/shift.sdc
for {set round 1} {$round <= 2} {incr round} {
    set round_pins [net_pins]
    set round_masters [cell_masters]
    global_route -start_incremental
    set fixed [fix_hold [eco_hold_pins] shift_$round]
    puts "shift round $round: $fixed delay cells"
    legalize_changed $round_masters
    reroute_changed $round_pins shift_$round
    if {!$fixed} {
        break
    }
    set_mode func
    set last_spef $stage_dir/shift_$round.spef
    extract_corners $last_spef
    read_shift_parasitics $last_spef 0
}
report_checks -path_delay min -group_path_count 5 -format end > $stage_dir/shift.hold
foreach pin [eco_hold_pins] {
    puts [format "shift hold: %s %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
}
set_mode func

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/placement.rpt
check_supplies 1
report_design_area
save_stage
