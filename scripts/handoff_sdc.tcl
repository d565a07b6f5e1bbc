# Stand-alone constraints of one mode at one corner, from the timer on the routed layout, and their read-back

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

set corner [string toupper [input_value CHECK_CORNER SS]]
set output [input_value HANDOFF_SDC ""]
set slack_table [input_value HANDOFF_SLACKS ""]
if {$output eq "" || $slack_table eq ""} {
    error "HANDOFF_SDC and HANDOFF_SLACKS must name the files to write or to check"
}

# Worst setup and hold slack at every signal port, in ps, one line a port
proc port_slacks {} {
    set lines {}
    foreach port [lsort -unique [lmap port [get_ports *] {get_full_name $port}]] {
        set terminal [[ord::get_db_block] findBTerm $port]
        if {$terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND}} {
            continue
        }
        set object [get_ports $port]
        set values {}
        foreach side {max min} {
            set slack [get_property $object slack_$side]
            if {[string is double -strict $slack]} {
                set slack [format %.3f $slack]
            }
            lappend values $slack
        }
        lappend lines [format "%-24s %12s %12s" $port {*}$values]
    }
    return $lines
}

# The kit's clock gate passes no clock edge while its test enable is held at 1, so every gated flop would
# go untimed in shift. Its sequential libraries are read from a copy without that condition, as sign-off
# reads them.
proc load_libraries {} {
    global corner output
    set copies [file dirname $output]/liberty
    file mkdir $copies
    foreach file [corner_libs $corner] {
        if {[string match *_SEQ_* [file tail $file]]} {
            set channel [open $file]
            set text [read $channel]
            close $channel
            set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
            if {$count == 0} {
                error "$file: no clock gate condition on the test enable to take out"
            }
            set copy $copies/[file tail $file]
            set channel [open $copy.[pid] w]
            puts -nonewline $channel $text
            close $channel
            file rename -force $copy.[pid] $copy
            set file $copy
        }
        read_liberty $file
    }
}

proc load_parasitics {} {
    if {[input_value DESIGN_PARASITICS spef] eq "spef"} {
        read_spef [input_file DESIGN_SPEF]
    }
}

# Read-back in a fresh session: the final netlist, the same parasitics and the written file alone
if {[input_value HANDOFF_CHECK 0]} {
    set sdc [input_file HANDOFF_SDC]
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline -line {^.*(?:(?:^|[ \t;\[])source[ \t]|/opt/|/work/|/var/|/home/|/tmp/|\$::|reference_pin|at_mean_arrival|clock_tree_built).*$} $text]
    if {[llength $found]} {
        puts "hand-off SDC $sdc: FAIL, it depends on a machine path or a helper:"
        foreach line [lrange $found 0 4] {
            puts "  $line"
        }
        exit 1
    }

    load_libraries
    set ::env(DESIGN_DEF) ""
    load_layout
    load_parasitics
    read_sdc $sdc

    set channel [open [input_file HANDOFF_SLACKS]]
    set expected [split [string trimright [read $channel]] \n]
    close $channel
    set differences {}
    foreach want $expected have [port_slacks] {
        lassign $want port want_max want_min
        lassign $have have_port have_max have_min
        if {$port ne $have_port} {
            lappend differences "port list differs at $port / $have_port"
            break
        }
        foreach side {max min} {
            set a [set want_$side]
            set b [set have_$side]
            if {$a eq $b} {
                continue
            }
            if {[string is double -strict $a] && [string is double -strict $b] && $a ni {inf -inf} && $b ni {inf -inf}} {
                if {abs($a - $b) > 0.01} {
                    lappend differences "$port $side slack $b ps, on the routed layout $a ps"
                }
            } else {
                lappend differences "$port $side slack $b, on the routed layout $a"
            }
        }
    }
    if {[llength $differences]} {
        puts "hand-off SDC $sdc at $corner: FAIL, [llength $differences] port slacks differ, such as"
        foreach line [lrange $differences 0 9] {
            puts "  $line"
        }
        exit 1
    }
    puts "hand-off SDC $sdc at $corner: PASS, the slacks of [llength $expected] ports read back equal"
    exit 0
}

# Routed layout and parasitics first, since the committed port budgets follow the built tree
load_libraries
load_layout
load_parasitics
set ::clock_tree_built 1
set mode_sdc [input_file DESIGN_SDC]
read_sdc $mode_sdc

set held $output.held
write_sdc -no_timestamp -digits 6 $held
set channel [open $held]
set text [read $channel]
close $channel
file delete $held

# A budget against a reference register becomes a delay from the clock's port edge. The register's clock
# arrival at this corner, late for -max and early for -min as the timer takes it there, is added to an
# input's delay and taken from an output's.
set arrivals [dict create]
set lines {}
foreach line [split [string trimright $text] \n] {
    if {[string first -reference_pin $line] >= 0} {
        set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
        if {![regexp $pattern $line -> command value options pin ports]} {
            error "unread line: $line"
        }
        if {[regexp {(^|\s)-clock_fall(\s|$)} $options]} {
            error "a budget from a falling edge: $line"
        }
        if {[regexp {(^|\s)-max(\s|$)} $options]} {
            set side max
        } elseif {[regexp {(^|\s)-min(\s|$)} $options]} {
            set side min
        } else {
            error "a budget without -max or -min: $line"
        }
        if {![dict exists $arrivals $pin $side]} {
            set arrival [get_property [get_pins $pin] arrival_${side}_rise]
            if {![string is double -strict $arrival]} {
                error "no clock arrival at $pin"
            }
            dict set arrivals $pin $side $arrival
        }
        set arrival [dict get $arrivals $pin $side]
        if {$command eq "set_output_delay"} {
            set arrival [expr {-$arrival}]
        }
        set line [format "%s %.6f %s %s" $command [expr {$value + $arrival}] $options $ports]
    }
    lappend lines $line
}

set mode [file rootname [file tail $mode_sdc]]
set top [[ord::get_db_block] getName]
set header [list "# $top, $mode mode at $corner: constraints written from the routed layout (ps, fF)"]
if {[dict size $arrivals]} {
    lappend header "# Port budgets count from the clock arrival at one register of their clock, the one nearest"
    lappend header "# the mean of all. That arrival at $corner is added to each input delay and taken from each output delay:"
    dict for {pin sides} $arrivals {
        dict for {side arrival} $sides {
            lappend header [format "#   %s %s, %.3f ps" $pin [expr {$side eq "max" ? "late" : "early"}] $arrival]
        }
    }
}
set channel [open $output w]
puts $channel [join [concat $header $lines] \n]
close $channel

set channel [open $slack_table w]
puts $channel [join [port_slacks] \n]
close $channel
puts "wrote $output and its port slacks; reference pins resolved: [dict size $arrivals]"

# Read it back in a fresh session
set ::env(HANDOFF_CHECK) 1
if {[catch {exec [info nameofexecutable] -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
    file rename -force $output $output.failed
    exit 1
}
