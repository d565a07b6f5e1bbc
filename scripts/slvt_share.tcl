# Share of SLVT cells among the placed cells

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

# The specification's limit (%)
set slvt_limit 25.0

# Placed cells as sign-off counts them: no macros, taps, end caps, fillers or decaps
set physical {TAPCELL* FILLER* DECAP*}

if {[catch {load_layout} message]} {
    puts "SLVT share: MISS, the layout could not be loaded: $message"
    exit 1
}
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    set skip 0
    foreach pattern $physical {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $name -> flavour]} {
        puts "SLVT share: MISS, no threshold flavour in cell $name"
        exit 1
    }
    dict incr counts $flavour
    incr total
}
if {$total == 0} {
    puts "SLVT share: MISS, no placed cells"
    exit 1
}
dict for {flavour count} $counts {
    puts [format "  %-4s %7d cells %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $slvt_limit} {
    puts [format "SLVT share: MISS, %.1f %% of %d cells, over %.0f %%" $share $total $slvt_limit]
    exit 1
}
puts [format "SLVT share: PASS, %.1f %% of %d cells (limit %.0f %%)" $share $total $slvt_limit]
exit 0
