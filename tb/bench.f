+incdir+tb
tb/dpm_model_pkg.sv
tb/ponoka_dpm_tb.sv
