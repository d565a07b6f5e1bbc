# core_clk insertion, skew, regional gates and gated share at each corner

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

# The specification's limits (ps, %)
set insertion_limit 350.0
set skew_limit 80.0
set gate_count_limit 6
set gate_spread_limit 20.0
set gate_arrival_limit 150.0
set gated_share_limit 90.0

set clock_name core_clk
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
    say "Clock report for $clock_name ([input_value DESIGN_DEF [input_value DESIGN_NETLIST {}]], parasitics [input_value DESIGN_PARASITICS spef])"
    say "Arrivals are nominal (no OCV derate), rising edge, from the clock edge at the core_clk port."
}
set corner [corner_of_session [info script]]
if {$corner eq ""} {
    say "clock report: [expr {$::session_failed ? {FAIL} : {PASS}}]"
    exit $::session_failed
}

set misses {}
proc miss {text} {
    global misses corner
    lappend misses $text
    say "  MISS ($corner) $text"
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

# Flops and their arrivals
set arrivals {}
set gated 0
set by_gate [dict create]
set macros {}
dict for {pin behind} $sinks {
    if {![dict exists $flops $pin]} {
        if {[is_macro_pin $pin]} {
            lappend macros $pin $behind
        }
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        miss "no arrival at [get_full_name $pin]"
        continue
    }
    lappend arrivals $arrival
    if {[llength $behind]} {
        incr gated
    }
    dict lappend by_gate [lindex $behind 0] $arrival
}
set flop_count [llength $arrivals]
if {$flop_count != [dict size $flops]} {
    miss "[expr {[dict size $flops] - $flop_count}] $clock_name flops are not reached from the clock port"
}
if {$flop_count == 0} {
    miss "no $clock_name flops"
    exit 1
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

lassign [stats $arrivals] earliest mean latest
set skew [expr {$latest - $earliest}]
say [format "%s: %d flops, insertion %.1f ps (limit %.0f), earliest %.1f, mean %.1f, skew %.1f ps (limit %.0f)" \
    $corner $flop_count $latest $insertion_limit $earliest $mean $skew $skew_limit]
if {$latest > $insertion_limit} {
    miss [format "insertion delay %.1f ps over %.0f" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
    miss [format "skew %.1f ps over %.0f" $skew $skew_limit]
}

# Regional gates: the first gate on each path from the port; leaf gates sit behind one
set regional {}
set leaf 0
dict for {cell entry} $gates {
    lassign $entry pin behind
    if {[llength $behind]} {
        incr leaf
    } else {
        lappend regional $cell
    }
}
set gate_arrivals {}
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $regional] {
    set pin [lindex [dict get $gates $cell] 0]
    set arrival [get_property $pin arrival_max_rise]
    lappend gate_arrivals $arrival
    set region {}
    if {[dict exists $by_gate $cell]} {
        lassign [stats [dict get $by_gate $cell]] low average high
        set region [format "flops %d, %.1f to %.1f ps" [llength [dict get $by_gate $cell]] $low $high]
    }
    say [format "  gate %-28s clock input %6.1f ps  %s" [get_full_name $cell] $arrival $region]
    if {$arrival > $gate_arrival_limit} {
        miss [format "gate %s clock input at %.1f ps, over %.0f" [get_full_name $cell] $arrival $gate_arrival_limit]
    }
}
if {[dict exists $by_gate {}]} {
    lassign [stats [dict get $by_gate {}]] low average high
    say [format "  ungated branch: flops %d, %.1f to %.1f ps" [llength [dict get $by_gate {}]] $low $high]
}
say [format "  regional gates %d (limit %d), leaf gates %d" [llength $regional] $gate_count_limit $leaf]
if {[llength $regional] > $gate_count_limit} {
    miss "[llength $regional] regional gates, over $gate_count_limit"
}
if {[llength $gate_arrivals]} {
    lassign [stats $gate_arrivals] low average high
    set spread [expr {$high - $low}]
    say [format "  gate arrivals %.1f to %.1f ps, spread %.1f ps (limit %.0f)" $low $high $spread $gate_spread_limit]
    if {$spread > $gate_spread_limit} {
        miss [format "gate arrivals spread %.1f ps, over %.0f" $spread $gate_spread_limit]
    }
}

set share [expr {100.0 * $gated / $flop_count}]
say [format "  gated flops %d of %d, %.1f %% (limit %.0f %%)" $gated $flop_count $share $gated_share_limit]
if {$share < $gated_share_limit} {
    miss [format "gated share %.1f %%, under %.0f %%" $share $gated_share_limit]
}

# Macro clock pins, with their lead on the flops behind the same gate
foreach {pin behind} $macros {
    set arrival [get_property $pin arrival_max_rise]
    set key [lindex $behind 0]
    set lead ""
    if {[dict exists $by_gate $key]} {
        lassign [stats [dict get $by_gate $key]] low average high
        set lead [format ", %.1f ps ahead of its region's mean" [expr {$average - $arrival}]]
    }
    say [format "  macro %s at %.1f ps%s" [get_full_name $pin] $arrival $lead]
}

if {[llength $misses]} {
    exit 1
}
exit 0
