# Clock report of the routed block at each corner: core_clk trunk and regions, gated share, SRAM lead,
# cfg_clk and tlm_clk against core_clk, core_clk by level of the clock plan, and scan_clk in shift

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

# The specification's limits (ps, %)
set insertion_limit 350.0
set skew_limit 80.0
set gate_count_limit 6
set gate_spread_limit 20.0
set gate_arrival_limit 150.0
set gated_share_limit 90.0
set sram_lead_plan 50.0

set clock_name core_clk
set regions {rg_front front rg_weight weight rg_refit refit rg_back back}
set macro_regions {fakeram7_64x256 rg_weight fakeram7_256x32 rg_back}
set sections {trunk flops share sram cfg_clk tlm_clk levels}

# Ungated core_clk flops by class, matched on the instance name in this order
set ungated_classes {
    "enable registers"            {u_clock_ctrl.en_*}
    "reset synchronizers"         {u_clock_ctrl.u_*rst_sync.* u_clock_ctrl.core_rst*}
    "valid tags"                  {u_clock_ctrl.*valid*}
    "telemetry receiver, core"    {u_tlm_rx.*}
    "droop tags and stretch_req"  {u_droop.*}
    "energy_valid"                {u_energy.*}
}

set report_file [input_value CLOCK_REPORT ""]

proc say {line} {
    global report_file
    puts $line
    if {$report_file ne ""} {
        set channel [open $report_file a]
        puts $channel $line
        close $channel
    }
}

if {[input_value CHECK_CORNER ""] eq ""} {
    if {$report_file ne ""} {
        file mkdir [file dirname $report_file]
        close [open $report_file w]
    }
    if {[catch {exec git -C $project_root describe --always --dirty} commit]} {
        set commit "no commit (not a checkout)"
    }
    say "Clock report of [input_value DESIGN_DEF [input_value DESIGN_NETLIST {}]], parasitics [input_value DESIGN_PARASITICS spef], scripts at $commit"
    say "Arrivals are nominal (no OCV derate), rising edge, in ps from the clock edge at the clock's port."
    say "Constraints: [input_value DESIGN_SDC {}] (func), [input_value DESIGN_SHIFT_SDC {}] (shift)."
}
set corner [corner_of_session [info script]]
set mode [input_value CHECK_MODE func]
if {$corner eq ""} {
    # Shift mode, with scan_clk through the root muxes, in sessions of its own, since one session
    # cannot swap the functional constraints for the shift ones
    foreach checked [input_value CHECK_CORNERS "SS FF"] {
        set ::env(CHECK_CORNER) $checked
        set ::env(CHECK_MODE) shift
        if {[catch {exec [info nameofexecutable] -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            set ::session_failed 1
        }
    }

    # Every session must have reached its closing line
    if {$report_file ne ""} {
        set channel [open $report_file]
        set text [read $channel]
        close $channel
        foreach checked [input_value CHECK_CORNERS "SS FF"] {
            foreach checked_mode {func shift} {
                if {![regexp -line "^$checked $checked_mode: \\d+ of \\d+ sections, \\d+ misses$" $text]} {
                    say "  MISS ($checked) the report has no closing line for $checked_mode"
                    set ::session_failed 1
                }
            }
        }
    }
    say "clock report: [expr {$::session_failed ? {FAIL} : {PASS}}]"
    exit $::session_failed
}

set misses {}
proc miss {text} {
    global misses corner
    lappend misses $text
    say "  MISS ($corner) $text"
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

proc midrange {values} {
    set sorted [lsort -real $values]
    expr {([lindex $sorted 0] + [lindex $sorted end]) / 2.0}
}

# Rising arrival at a pin in ps. A pin without one gives no value and is listed at the session's end.
set no_arrival {}
proc arrival {pin} {
    global no_arrival
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        lappend no_arrival "[get_full_name $pin] ($value)"
        return ""
    }
    return $value
}

# Flop clock pins of one clock with their arrivals, as a dict keyed by full name
proc clock_flops {clock} {
    set result [dict create]
    if {[get_clocks -quiet $clock] eq ""} {
        return $result
    }
    dict for {pin unused} [flop_clock_pins $clock] {
        set value [arrival $pin]
        if {$value ne ""} {
            dict set result [get_full_name $pin] $value
        }
    }
    return $result
}

proc clock_pin_of {cell} {
    if {$cell eq ""} {
        return ""
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Arrivals of the clock plan's levels, as a dict of level, then region, then values
proc add_level_values {level label values} {
    global level_arrivals
    set known {}
    if {[dict exists $level_arrivals $level $label]} {
        set known [dict get $level_arrivals $level $label]
    }
    dict set level_arrivals $level $label [concat $known $values]
}

proc add_level_pin {level label pin} {
    set value [arrival $pin]
    if {$value ne ""} {
        add_level_values $level $label [list $value]
    }
}

# Flop clock pins below an output pin of the clock network
proc flops_below {pin} {
    global flops clock_name
    set found {}
    set queue [list [get_nets -quiet -of_objects $pin]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            if {[get_property $load is_register_clock]} {
                if {[dict exists $flops $load]} {
                    lappend found $load
                }
                continue
            }
            if {![clock_reaches $load $clock_name]} {
                continue
            }
            foreach out [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
                lappend queue [get_nets -quiet -of_objects $out]
            }
        }
    }
    return $found
}

# A value, and its offset from a target where there is one
proc against {value target} {
    if {$target eq ""} {
        return [format "%.1f" $value]
    }
    format "%.1f (%+.1f)" $value [expr {$value - $target}]
}

# Each section runs on its own, and one that stops with an error is a miss, never a pass
set done {}
set attempted {}
proc section {name body} {
    global done attempted
    lappend attempted $name
    if {[catch {uplevel 1 $body} message]} {
        miss "section $name could not be measured: $message"
        return
    }
    lappend done $name
}

# The closing line, which the first session looks for
proc close_session {sections} {
    global done attempted misses corner mode no_arrival
    foreach name $sections {
        if {$name ni $attempted} {
            miss "no $name section"
        }
    }
    if {[llength $no_arrival]} {
        miss "[llength $no_arrival] clock pins without a rising arrival: [join [lrange $no_arrival 0 4] {, }]"
    }
    say "$corner $mode: [llength $done] of [llength $sections] sections, [llength $misses] misses"
    exit [expr {[llength $misses] > 0}]
}

# scan_clk in shift reaches every flop through the root muxes
if {$mode eq "shift"} {
    if {[catch {
        set ::env(DESIGN_SDC) [input_file DESIGN_SHIFT_SDC]
        load_timing $corner
        unset_timing_derate
    } message]} {
        say "  MISS ($corner) the design could not be loaded in shift: $message"
        exit 1
    }
    say "$corner scan_clk tree in shift"
    section scan_clk {
        set all_flops [dict create]
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {![is_macro_pin $pin]} {
                dict set all_flops $pin 1
            }
        }

        # With scan_en held at 1, as the shift constraints set it, the timer passes only the falling
        # edge through the kit's clock gate, so the gated flops lose their rising scan_clk edge. The
        # tree is therefore measured with scan_en free, which times the same arcs as in func.
        set held 0
        dict for {pin unused} [flop_clock_pins scan_clk] {
            set value [get_property $pin arrival_max_rise]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                incr held
            }
        }
        say [format "  note: with scan_en held at 1 the timer gives %d of %d flops a rising scan_clk edge" \
            $held [dict size $all_flops]]
        unset_case_analysis [get_ports scan_en]

        set scan_arrivals [clock_flops scan_clk]
        if {![dict size $scan_arrivals]} {
            error "no scan_clk flops"
        }
        set values [dict values $scan_arrivals]
        lassign [stats $values] low average high
        say [format "  %d of %d flops, earliest %.1f ps, insertion %.1f ps, mean %.1f, skew %.1f ps" \
            [llength $values] [dict size $all_flops] $low $high $average [expr {$high - $low}]]
        set missing [expr {[dict size $all_flops] - [llength $values]}]
        if {$missing} {
            miss "$missing flops get no scan_clk in shift"
        }
    }
    close_session {scan_clk}
}

if {[catch {
    load_timing $corner
    unset_timing_derate
    lassign [trace_clock $clock_name] sinks gates
    set flops [flop_clock_pins $clock_name]
} message]} {
    say "  MISS ($corner) the design could not be loaded: $message"
    exit 1
}

# core_clk flops and the first gate in front of each
set arrivals {}
set core_arrivals [dict create]
set gated 0
set by_gate [dict create]
set ungated_names {}
set macros {}
dict for {pin behind} $sinks {
    if {![dict exists $flops $pin]} {
        if {[is_macro_pin $pin]} {
            lappend macros $pin $behind
        }
        continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    lappend arrivals $value
    dict set core_arrivals [get_full_name $pin] $value
    if {[llength $behind]} {
        incr gated
    } else {
        lappend ungated_names [get_full_name [get_cells -of_objects $pin]]
    }
    dict lappend by_gate [lindex $behind 0] $value
}
set flop_count [llength $arrivals]
if {$flop_count != [dict size $flops]} {
    miss "[expr {[dict size $flops] - $flop_count}] $clock_name flops are not reached from the clock port"
}
if {$flop_count == 0} {
    miss "no $clock_name flops"
    exit 1
}
lassign [stats $arrivals] core_earliest core_mean core_latest
set core_midrange [expr {($core_earliest + $core_latest) / 2.0}]

# Regional gates are the first on a path from the port, leaf gates sit behind one
set regional {}
set leaf 0
dict for {cell entry} $gates {
    if {[llength [lindex $entry 1]]} {
        incr leaf
    } else {
        lappend regional $cell
    }
}
set region_of [dict create]
foreach cell $regional {
    set name [get_full_name $cell]
    dict set region_of $cell ""
    foreach {region suffix} $regions {
        if {[string match "*gate_$suffix*" $name]} {
            dict set region_of $cell $region
        }
    }
}
proc region_label {cell} {
    global region_of
    if {$cell eq ""} {
        return ungated
    }
    set region [dict get $region_of $cell]
    expr {$region eq "" ? "other" : $region}
}

# Trunk arrival at the regional gates
say "$corner core_clk trunk to the regional gates"
section trunk {
    set gate_arrivals {}
    foreach {region suffix} $regions {
        set found {}
        dict for {cell name} $region_of {
            if {$name eq $region} {
                lappend found $cell
            }
        }
        if {[llength $found] != 1} {
            miss "[llength $found] regional gates for $region, not one"
        }
    }
    foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $regional] {
        set value [arrival [lindex [dict get $gates $cell] 0]]
        if {$value eq ""} {
            continue
        }
        lappend gate_arrivals $value
        say [format "  %-9s %-34s clock input %6.1f ps" [region_label $cell] [get_full_name $cell] $value]
        if {$value > $gate_arrival_limit} {
            miss [format "gate %s clock input at %.1f ps, over %.0f" [get_full_name $cell] $value $gate_arrival_limit]
        }
    }
    if {![llength $gate_arrivals]} {
        error "no regional gate on $clock_name"
    }
    lassign [stats $gate_arrivals] low average high
    set spread [expr {$high - $low}]
    say [format "  arrivals %.1f to %.1f ps, spread %.1f ps (limit %.0f), latest %.1f ps from the pin (limit %.0f)" \
        $low $high $spread $gate_spread_limit $high $gate_arrival_limit]
    say [format "  regional gates %d (limit %d), leaf gates %d" [llength $regional] $gate_count_limit $leaf]
    if {[llength $regional] > $gate_count_limit} {
        miss "[llength $regional] regional gates, over $gate_count_limit"
    }
    if {$spread > $gate_spread_limit} {
        miss [format "gate arrivals spread %.1f ps, over %.0f" $spread $gate_spread_limit]
    }
}

# Insertion delay and skew over all core_clk flops
say "$corner core_clk flops"
section flops {
    set skew [expr {$core_latest - $core_earliest}]
    say [format "  %d flops, earliest %.1f ps, latest (insertion) %.1f ps (limit %.0f), mean %.1f, skew %.1f ps (limit %.0f)" \
        $flop_count $core_earliest $core_latest $insertion_limit $core_mean $skew $skew_limit]
    dict for {cell values} $by_gate {
        lassign [stats $values] low average high
        say [format "  %-9s %5d flops, %6.1f to %6.1f ps" [region_label $cell] [llength $values] $low $high]
    }
    if {$core_latest > $insertion_limit} {
        miss [format "insertion delay %.1f ps over %.0f" $core_latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        miss [format "skew %.1f ps over %.0f" $skew $skew_limit]
    }
}

# Gated share, and the ungated flops by class
say "$corner core_clk flops behind a regional or leaf gate"
section share {
    set share [expr {100.0 * $gated / $flop_count}]
    say [format "  %d of %d, %.1f %% (limit %.0f %%)" $gated $flop_count $share $gated_share_limit]
    if {$share < $gated_share_limit} {
        miss [format "gated share %.1f %%, under %.0f %%" $share $gated_share_limit]
    }
    set by_class [dict create]
    foreach name $ungated_names {
        set class ""
        foreach {label patterns} $ungated_classes {
            foreach pattern $patterns {
                if {$class eq "" && [string match $pattern $name]} {
                    set class $label
                }
            }
        }
        dict lappend by_class $class $name
    }
    foreach {label patterns} [concat $ungated_classes [list "" {}]] {
        if {![dict exists $by_class $label]} {
            continue
        }
        set names [lsort [dict get $by_class $label]]
        if {$label eq ""} {
            miss "[llength $names] ungated flops of no ungated class: [join [lrange $names 0 9] {, }]"
            continue
        }
        say [format "  ungated %-28s %3d  %s" $label [llength $names] [join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}]]
    }
}

# SRAM clocks against the flops of their region. The specification plans a lead of about 50 ps as an
# estimate and sets no limit, so only a macro that is not ahead of its region, or hangs on another
# region's tree, is a miss; hold on the macro inputs is judged by the timing sign-off.
say [format "%s SRAM clock lead over the mean of the region's flops (planned about %.0f ps, an estimate)" $corner $sram_lead_plan]
section sram {
    set memory_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr memory_count
        }
    }
    if {$memory_count == 0 || [llength $macros] / 2 != $memory_count} {
        error "[expr {[llength $macros] / 2}] macro clock pins on $clock_name, of $memory_count macros"
    }
    foreach {pin behind} [lsort -stride 2 -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
        set value [arrival $pin]
        set key [lindex $behind 0]
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        set expected [expr {[dict exists $macro_regions $master] ? [dict get $macro_regions $master] : "?"}]
        set region [region_label $key]
        if {$region ne $expected} {
            miss "[get_full_name $pin] hangs on $region, not on $expected"
            continue
        }
        if {$value eq ""} {
            continue
        }
        lassign [stats [dict get $by_gate $key]] low average high
        set lead [expr {$average - $value}]
        say [format "  %-44s %-9s clock %6.1f ps, region mean %6.1f, lead %5.1f ps (%+.1f on the plan)" \
            [get_full_name $pin] $region $value $average $lead [expr {$lead - $sram_lead_plan}]]
        if {$lead <= 0} {
            miss [format "%s is not ahead of its region (lead %.1f ps)" [get_full_name $pin] $lead]
        }
    }
}

# cfg_clk at the crossing registers. Crossings are timed as ordinary core paths, so the registers of
# both clocks at the crossings are held to core_clk's skew limit together.
say "$corner cfg_clk against core_clk at the crossing registers"
section cfg_clk {
    set cfg_arrivals [clock_flops cfg_clk]
    if {![dict size $cfg_arrivals]} {
        error "no cfg_clk flops"
    }
    set values [dict values $cfg_arrivals]
    lassign [stats $values] low average high
    say [format "  cfg_clk tree: %d flops, earliest %.1f ps, insertion %.1f ps, skew %.1f ps, midrange %.1f (core_clk %.1f)" \
        [llength $values] $low $high [expr {$high - $low}] [midrange $values] $core_midrange]

    set crossing [dict create]
    foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
        set differences {}
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
            # A port starts or ends no crossing
            set launch [clock_pin_of [get_cells -quiet -of_objects [get_property $path startpoint]]]
            set capture [clock_pin_of [get_cells -quiet -of_objects [get_property $path endpoint]]]
            if {$launch eq "" || $capture eq ""} {
                continue
            }
            set launch_name [get_full_name $launch]
            set capture_name [get_full_name $capture]
            set launch_arrivals [expr {$from eq "cfg_clk" ? $cfg_arrivals : $core_arrivals}]
            set capture_arrivals [expr {$to eq "cfg_clk" ? $cfg_arrivals : $core_arrivals}]
            if {![dict exists $launch_arrivals $launch_name] || ![dict exists $capture_arrivals $capture_name]} {
                continue
            }
            set launch_time [dict get $launch_arrivals $launch_name]
            set capture_time [dict get $capture_arrivals $capture_name]
            lappend differences [expr {$capture_time - $launch_time}]
            dict set crossing $launch_name [list $from $launch_time]
            dict set crossing $capture_name [list $to $capture_time]
        }
        if {![llength $differences]} {
            error "no register path from $from to $to"
        }
        lassign [stats $differences] low average high
        say [format "  %s to %s: %d endpoints, capture minus launch arrival %.1f to %.1f ps, mean %.1f" \
            $from $to [llength $differences] $low $high $average]
    }

    set both {}
    foreach clock {cfg_clk core_clk} {
        set values {}
        dict for {name entry} $crossing {
            if {[lindex $entry 0] eq $clock} {
                lappend values [lindex $entry 1]
            }
        }
        lappend both {*}$values
        lassign [stats $values] low average high
        say [format "  %s crossing registers %4d, %.1f to %.1f ps, mean %.1f" $clock [llength $values] $low $high $average]
    }
    lassign [stats $both] low average high
    set spread [expr {$high - $low}]
    say [format "  both clocks at the crossings: %.1f to %.1f ps, spread %.1f ps (core_clk's skew limit %.0f)" \
        $low $high $spread $skew_limit]
    if {$spread > $skew_limit} {
        miss [format "cfg_clk and core_clk at the crossing registers spread %.1f ps, over %.0f" $spread $skew_limit]
    }
}

# tlm_clk against core_clk's midrange. The two are one scan_clk tree in shift, where the telemetry
# crossings have a hold check, so the tlm flops are held to core_clk's skew limit with the core flops.
say "$corner tlm_clk tree"
section tlm_clk {
    set values [dict values [clock_flops tlm_clk]]
    if {![llength $values]} {
        error "no tlm_clk flops"
    }
    lassign [stats $values] low average high
    set offset [expr {[midrange $values] - $core_midrange}]
    say [format "  %d flops, earliest %.1f ps, insertion %.1f ps, skew %.1f ps, midrange %.1f, %+.1f ps on core_clk's %.1f" \
        [llength $values] $low $high [expr {$high - $low}] [midrange $values] $offset $core_midrange]
    lassign [stats [concat $values $arrivals]] low average high
    set spread [expr {$high - $low}]
    say [format "  with the core_clk flops: %.1f to %.1f ps, spread %.1f ps (core_clk's skew limit %.0f)" \
        $low $high $spread $skew_limit]
    if {$spread > $skew_limit} {
        miss [format "tlm_clk and core_clk flops spread %.1f ps, over %.0f" $spread $skew_limit]
    }
}

# core_clk by level of the clock plan: gate clock inputs, gate outputs, the buffers beside the gates
# (clock_dist_*), the taps (clock_tap_*) and the flops, each against its budget from the clock settings.
# The ungated branch's buffer core_clk_free stands in for a gate.
say "$corner core_clk arrival by level of the clock plan"
section levels {
    if {![info exists clock_level_budget]} {
        source $project_root/flow/clock_settings.tcl
    }
    foreach variable {clock_level_budget clock_target_insertion clock_target_skew} {
        if {![info exists $variable]} {
            error "flow/clock_settings.tcl sets no $variable"
        }
    }
    # A failing case may give its own budgets
    if {[input_value CLOCK_LEVEL_BUDGET ""] ne ""} {
        set clock_level_budget $::env(CLOCK_LEVEL_BUDGET)
        say "  budgets from CLOCK_LEVEL_BUDGET, not from the clock settings"
    }
    if {![dict exists $clock_level_budget $corner]} {
        error "clock_level_budget has no budget at $corner"
    }
    set level_budget [dict get $clock_level_budget $corner]
    set plan_labels {front rg_front weight rg_weight refit rg_refit back rg_back free ungated}

    set level_arrivals [dict create]
    foreach cell $regional {
        set label [region_label $cell]
        add_level_pin gate_input $label [lindex [dict get $gates $cell] 0]
        add_level_pin gate_output $label [get_pins -of_objects $cell -filter "direction==output"]
    }
    set free_cell [get_cells -quiet core_clk_free]
    if {$free_cell ne ""} {
        set free_input [get_pins -of_objects $free_cell -filter "direction==input"]
        if {[clock_reaches $free_input $clock_name]} {
            add_level_pin gate_input ungated $free_input
            add_level_pin gate_output ungated [get_pins -of_objects $free_cell -filter "direction==output"]
        } else {
            miss "core_clk_free is not on $clock_name"
        }
    }

    # Distribution buffers and taps are found by name; one that is off core_clk or names no region is a miss
    set tap_cells {}
    foreach {level pattern} {dist {^clock_dist_([a-z]+)$} tap {^clock_tap_([a-z]+)_[0-9]+_(south|middle|north)(_tight|_input)?(_[0-9]+)?$}} {
        foreach cell [get_cells -quiet clock_${level}_*] {
            set name [get_full_name $cell]
            set output [get_pins -of_objects $cell -filter "direction==output"]
            if {![regexp $pattern $name unused suffix] || ![dict exists $plan_labels $suffix]} {
                miss "$name names no region of the clock plan"
                continue
            }
            if {![clock_reaches $output $clock_name]} {
                miss "$name is not on $clock_name"
                continue
            }
            set value [arrival $output]
            if {$value eq ""} {
                continue
            }
            add_level_values $level [dict get $plan_labels $suffix] [list $value]
            if {$level eq "tap"} {
                lappend tap_cells $cell [list [dict get $plan_labels $suffix] $output $value]
            }
        }
    }

    dict for {cell values} $by_gate {
        add_level_values leaf [region_label $cell] $values
    }

    set level_names {
        gate_input  "gate clock inputs"   gate_input "no gate"
        gate_output "gate outputs"        dist       "no gate"
        dist        "clock_dist outputs"  dist       "no clock_dist_* cell"
        tap         "clock_tap outputs"   tap        "no clock_tap_* cell"
        leaf        "flop clock pins"     leaf       "no flop"
    }
    say [format "  %-19s %-9s %5s %9s %9s %7s" level region pins earliest latest budget]
    foreach {level title budget_key absent} $level_names {
        if {![dict exists $level_budget $budget_key]} {
            error "clock_level_budget has no $budget_key budget at $corner"
        }
        set budget [dict get $level_budget $budget_key]
        if {![dict exists $level_arrivals $level]} {
            say [format "  %-19s %-9s %5d %9s %9s %7s" $title all 0 - - $budget]
            miss "$title could not be measured: $absent on $clock_name"
            continue
        }
        set by_label [dict get $level_arrivals $level]
        set labels [dict values $plan_labels]
        foreach label [lsort [dict keys $by_label]] {
            if {$label ni $labels} {
                lappend labels $label
            }
        }
        set every {}
        foreach label $labels {
            if {![dict exists $by_label $label]} {
                say [format "  %-19s %-9s %5d %9s %9s %7s" $title $label 0 - - $budget]
                miss "$title of $label could not be measured: $absent of $label on $clock_name"
                continue
            }
            set values [dict get $by_label $label]
            lappend every {*}$values
            lassign [stats $values] low average high
            say [format "  %-19s %-9s %5d %9.1f %9.1f %7s" $title $label [llength $values] $low $high $budget]
            if {$high > $budget} {
                miss [format "%s of %s at %.1f ps over the budget of %s" $title $label $high $budget]
            }
        }
        lassign [stats $every] low average high
        say [format "  %-19s %-9s %5d %9.1f %9.1f %7s" $title all [llength $every] $low $high $budget]
    }

    # The release targets are judged at SS and are not bars of this report; the specification's limits
    # stay those of the flops section
    set skew [expr {$core_latest - $core_earliest}]
    if {$corner eq "SS"} {
        say [format "  release targets at SS: insertion %.1f ps against %s, %s; skew %.1f ps against %s, %s" \
            $core_latest $clock_target_insertion \
            [expr {$core_latest <= $clock_target_insertion ? "met" : "not met"}] \
            $skew $clock_target_skew [expr {$skew <= $clock_target_skew ? "met" : "not met"}]]
    } else {
        say [format "  insertion %.1f ps, skew %.1f ps (the release targets of %s and %s ps are set at SS)" \
            $core_latest $skew $clock_target_insertion $clock_target_skew]
    }

    # Branch midranges: each region, then each tap with the flops below it, against the routed trim's target.
    # The trim reads late arrivals with the constraints' derate of 1.05 on cells and nets; this report's are
    # nominal.
    set target ""
    if {$corner eq "SS" && [info exists clock_routed_target]} {
        set target [format %.1f [expr {$clock_routed_target / 1.05}]]
    }
    set line {}
    foreach label [dict values $plan_labels] {
        if {[dict exists $level_arrivals leaf $label]} {
            lappend line "$label [against [midrange [dict get $level_arrivals leaf $label]] $target]"
        }
    }
    say "  branch midranges[expr {$target eq "" ? "" : " against the routed trim's target of $target ps\
        ($clock_routed_target ps derated)"}]: [join $line {, }]"
    foreach {cell entry} [lsort -stride 2 -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $tap_cells] {
        lassign $entry label output tap_arrival
        set values {}
        foreach pin [flops_below $output] {
            set name [get_full_name $pin]
            if {[dict exists $core_arrivals $name]} {
                lappend values [dict get $core_arrivals $name]
            }
        }
        if {![llength $values]} {
            say [format "  %-30s %-9s output %6.1f ps, no flops" [get_full_name $cell] $label $tap_arrival]
            continue
        }
        lassign [stats $values] low average high
        # The evt_vec capture taps aim clock_input_lead ahead of the target
        set tap_target $target
        if {$target ne "" && [string match *_input* [get_full_name $cell]] && [info exists clock_input_lead]} {
            set tap_target [format %.1f [expr {$target - $clock_input_lead / 1.05}]]
        }
        set offset ""
        if {$tap_target ne "" && [info exists clock_balance_tolerance] && \
                abs([midrange $values] - $tap_target) > $clock_balance_tolerance} {
            set offset ", outside the tolerance of $clock_balance_tolerance ps"
        }
        say [format "  %-30s %-9s output %6.1f ps, %4d flops %6.1f to %6.1f ps, midrange %s%s" [get_full_name $cell] \
            $label $tap_arrival [llength $values] $low $high [against [midrange $values] $tap_target] $offset]
    }
}

close_session $sections
