# Share of SLVT cells among the placed cells, and the leakage at TT by threshold flavour (an estimate from the
# Liberty views' state-averaged leakage, with no activity: it does not change with the workload)

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

# The specification's limit (%)
set slvt_limit 25.0

# Placed cells as sign-off counts them: no macros, taps, end caps, fillers or decaps
set physical {TAPCELL* FILLER* DECAP*}

# The TT libraries of every flavour go in ahead of the layout, for the leakage below (SLVT_LEAKAGE=0 leaves it out)
set with_leakage [input_value SLVT_LEAKAGE 1]
if {$with_leakage} {
    foreach file [corner_libs TT {L R SL}] {
        read_liberty $file
    }
}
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

# Leakage at TT: the libraries of every flavour, then the layout; each flavour's cells reported apart
if {$with_leakage} {
    set by_flavour [dict create]
    set all_leakage 0.0
    foreach flavour [lsort [dict keys $counts]] {
        set cells [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_$flavour"]
        set leakage 0.0
        if {[llength $cells] > 0} {
            set text [capture_report {report_power -instances $cells -digits 9}]
            foreach line [split $text \n] {
                # Instance rows: internal, switching, leakage and total power in watts, then the name
                if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line \
                        -> internal switching cell_leakage cell_total name]} {
                    set leakage [expr {$leakage + $cell_leakage}]
                }
            }
        }
        dict set by_flavour $flavour $leakage
        set all_leakage [expr {$all_leakage + $leakage}]
    }
    if {$all_leakage <= 0} {
        puts "SLVT share: MISS, no leakage read at TT"
        exit 1
    }
    dict for {flavour leakage} $by_flavour {
        puts [format "  leakage at TT, %-4s %8.3f mW %5.1f %%" $flavour [expr {$leakage * 1e3}] \
            [expr {100.0 * $leakage / $all_leakage}]]
    }
    puts [format "  leakage at TT, standard cells: %.3f mW (estimate, Liberty's state average)" [expr {$all_leakage * 1e3}]]
}
puts [format "SLVT share: PASS, %.1f %% of %d cells (limit %.0f %%)" $share $total $slvt_limit]
exit 0
