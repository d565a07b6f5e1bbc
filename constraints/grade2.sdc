# ponoka_dpm speed grade 2 (core_clk 1.1875 GHz): read ahead of a mode's constraints, which take their
# periods from constraints/speed_grade.sdc
set ::speed_grade 2
