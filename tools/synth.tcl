# Synthesis of ponoka_dpm with gatesyn: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC_FILES THREADS

lassign $argv out_dir file_list sdc_file threads
source flow/settings.tcl
file mkdir $out_dir

# Libraries: the synthesis flavours (LVT and RVT) of the slow corner, the macros' typical views last since the first file sets the units
read_liberty -dont_use $synth_dont_use [corner_libs $synth_corner $synth_vt_tags]
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]
set_thread_count $threads

# Sources from the file list, one path a line, relative to the repository or to the list
set sources {}
set include_dirs {}
set list_dir [file dirname $file_list]
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend include_dirs $dir
        continue
    }
    if {![file exists $line] && [file exists [file join $list_dir $line]]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $channel
set include_options {}
foreach dir $include_dirs {
    lappend include_options -include $dir
}

# Registers keep their names, polarity and count, so that sign-off's RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tie_high -low $tie_low

read_rtl -top $design {*}$include_options {*}$sources
link_design $design
# The constraints: the speed grade's file, if any, then the functional mode's
set ::speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1}]
foreach file $sdc_file {
    read_sdc -read_dir /opt/signoff $file
}

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$design.v

# Reports
report_results > $out_dir/results.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt

# Cell counts by class and by threshold flavour, from the flat usage report
set classes {macro fakeram* register {DFF* SDF*} latch {DHL* DLL*} clock_gate ICG* tie TIE* buffer {BUF* HB*} inverter INV*}
set by_class {}
set by_vt {}
set channel [open $out_dir/cell_usage.rpt]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$} $line -> count area cell] || $cell eq "cells"} {
        continue
    }
    set class logic
    foreach {name patterns} $classes {
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                set class $name
            }
        }
    }
    set vt macro
    regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $cell -> vt
    set vt [dict get {L LVT R RVT SL SLVT SRAM SRAM macro macro} $vt]
    foreach {table key} [list by_class $class by_vt $vt] {
        set sum {0 0}
        if {[dict exists [set $table] $key]} {
            set sum [dict get [set $table] $key]
        }
        dict set $table $key [list [expr {[lindex $sum 0] + $count}] [expr {[lindex $sum 1] + $area}]]
    }
}
close $channel

set report [open $out_dir/cells.rpt w]
foreach {title table} [list class $by_class vt $by_vt] {
    puts $report [format "%-12s %8s %12s" $title cells area_um2]
    set total_cells 0
    set total_area 0
    foreach key [lsort [dict keys $table]] {
        lassign [dict get $table $key] n a
        puts $report [format "%-12s %8d %12.1f" $key $n $a]
        incr total_cells $n
        set total_area [expr {$total_area + $a}]
    }
    puts $report [format "%-12s %8d %12.1f\n" total $total_cells $total_area]
}
close $report
