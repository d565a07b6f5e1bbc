# The block's Liberty model and LEF in a small top, against the routed block's own port slacks

source [file join [file dirname [file normalize [info script]]] load_design.tcl]

set corner [string toupper [input_value CHECK_CORNER SS]]
set mode [input_value MODEL_MODE func]
set report_file [input_value MODEL_REPORT ""]
if {$report_file eq ""} {
    error "MODEL_REPORT must name the report to write"
}
set work [file dirname $report_file]
file mkdir $work

# Port groups compared, by mode
set groups(func) {
    evt_vec {evt_vec*}
    stretch_req {stretch_req*}
    {pwr_sample, energy_data} {pwr_sample* pwr_valid energy_data* energy_valid}
    {s_axi inputs} {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
        s_axi_araddr* s_axi_arvalid s_axi_rready}
    {s_axi outputs} {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
        s_axi_rresp* s_axi_rvalid}
    {tlm_data, tlm_valid} {tlm_data* tlm_valid}
    resets {core_rst_n cfg_rst_n tlm_rst_n}
}
set groups(shift) {
    scan_in {scan_in*}
    scan_out {scan_out*}
    {data inputs} {evt_vec* tlm_data* tlm_valid s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
        s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
    {data outputs} {stretch_req* pwr_sample* pwr_valid energy_data* energy_valid s_axi_awready s_axi_wready
        s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}
}

# Port declarations of the block, from its final netlist
set ports {}
set channel [open [input_file DESIGN_NETLIST]]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z]\w*_ASAP7_\w+)\s} $line]} {
        break
    }
}
close $channel
if {![llength $ports]} {
    error "no port declarations in $::env(DESIGN_NETLIST)"
}

# A top with the same ports, wired straight to the block
set top_file $work/model_top_${mode}_[string tolower $corner].v
set declarations {}
set connections {}
foreach port $ports {
    lassign $port direction range name
    lappend declarations "  $direction [expr {$range eq {} ? {} : "$range "}]$name"
    lappend connections "    .$name\($name\)"
}
set channel [open $top_file w]
puts $channel "module model_top ("
puts $channel "[join $declarations ,\n]\n);\n"
puts $channel "  ponoka_dpm u_block (\n[join $connections ,\n]\n  );\n\nendmodule"
close $channel

# The kit's cells stay loaded for the port drivers and the SRAM derates that the constraints name
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_lef [input_file MODEL_LEF]
foreach file [corner_libs $corner] {
    read_liberty $file
}
read_liberty [input_file MODEL_LIB]
read_verilog $top_file
link_design model_top
read_sdc [input_file HANDOFF_SDC]

# Setup and hold slack of every port: in the flat table, in the top as handed off, and in the top with the
# model's arcs kept from the chip's derate
proc numeric {slack} {
    expr {[string is double -strict $slack] && $slack ni {inf -inf INF -INF}}
}

set slacks [dict create]
set channel [open [input_file FLAT_SLACKS]]
foreach line [split [string trimright [read $channel]] \n] {
    lassign $line port max min
    dict set slacks $port flat [list $max $min]
}
close $channel

proc top_slacks {column} {
    global slacks
    foreach port [get_ports *] {
        set values {}
        foreach side {max min} {
            lappend values [get_property $port slack_$side]
        }
        dict set slacks [get_full_name $port] $column $values
    }
}
top_slacks model
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */ponoka_dpm]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */ponoka_dpm]
top_slacks underated

# By group: worst slack in each column over the ports timed in both, the largest difference at one port,
# and the ports timed on one side only
proc format_slack {value} {
    if {![numeric $value]} {
        return "-"
    }
    format %.1f $value
}

set lines {}
foreach {group patterns} $groups($mode) {
    foreach {check index} {setup 0 hold 1} {
        set worst [dict create flat inf model inf underated inf]
        set largest [dict create model 0.0 underated 0.0]
        set common 0
        set flat_only 0
        set model_only 0
        dict for {port columns} $slacks {
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set matched 1
                }
            }
            if {!$matched || ![dict exists $columns flat] || ![dict exists $columns model]} {
                continue
            }
            set flat [lindex [dict get $columns flat] $index]
            set model [lindex [dict get $columns model] $index]
            if {[numeric $flat] && ![numeric $model]} {
                incr flat_only
                continue
            }
            if {![numeric $flat] && [numeric $model]} {
                incr model_only
                continue
            }
            if {![numeric $flat]} {
                continue
            }
            incr common
            foreach column {flat model underated} {
                set value [lindex [dict get $columns $column] $index]
                dict set worst $column [expr {min([dict get $worst $column], $value)}]
                if {$column ne "flat" && abs($value - $flat) > abs([dict get $largest $column])} {
                    dict set largest $column [expr {$value - $flat}]
                }
            }
        }
        lappend lines [format "%-22s %-5s %5d %9s %9s %+8.1f %9s %+8.1f %5d %5d" $group $check $common \
            [format_slack [dict get $worst flat]] [format_slack [dict get $worst model]] [dict get $largest model] \
            [format_slack [dict get $worst underated]] [dict get $largest underated] $flat_only $model_only]
    }
}

# Every port, for a closer look
set channel [open [file rootname $report_file].ports w]
dict for {port columns} [lsort -stride 2 -index 0 $slacks] {
    set values {}
    foreach column {flat model underated} {
        foreach value [expr {[dict exists $columns $column] ? [dict get $columns $column] : {- -}}] {
            lappend values [format_slack $value]
        }
    }
    puts $channel [format "%-24s %9s %9s  %9s %9s  %9s %9s" $port {*}$values]
}
close $channel

set channel [open $report_file w]
puts $channel "$mode mode at $corner: port slacks (ps) of the routed block (flat) and of a top holding its Liberty model,"
puts $channel "with the chip's derates on the model (model) and without them (underated). Worst over the ports timed in"
puts $channel "both, largest difference from flat at one port, and ports timed in one of them only."
puts $channel [format "%-22s %-5s %5s %9s %9s %8s %9s %8s %5s %5s" group check ports flat model largest underated \
    largest flat model]
puts $channel [join $lines \n]
close $channel
set channel [open $report_file]
puts [read $channel]
close $channel
