# ponoka_dpm speed grades (ps): the clock periods are all that differ between them. Every budget, uncertainty,
# derate, driver and load of the modes' constraints is the same in both grades.
#
#   grade  core_clk          cfg_clk (core_clk / 2, rising edges aligned)
#   1      941.2 (1.0625 GHz)  1882.4 (531.25 MHz)
#   2      842.1 (1.1875 GHz)  1684.2 (593.75 MHz)
#
# A grade's build or sign-off mode sets ::speed_grade before the mode's constraints (constraints/grade2.sdc
# for grade 2); without it the constraints are grade 1's.

if {![info exists ::speed_grade]} {
    set ::speed_grade 1
}
switch -- $::speed_grade {
    1 {
        set core_period 941.2
        set cfg_period 1882.4
    }
    2 {
        set core_period 842.1
        set cfg_period 1684.2
    }
    default {
        error "speed grade '$::speed_grade': the constraints know grades 1 and 2"
    }
}
