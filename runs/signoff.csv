name,figure,value
ponoka_dpm,bench_sample_rate_pct,100
ponoka_dpm,bench_stretch_latency_cycles,7
ponoka_dpm,cell_area_um2,7780.72
ponoka_dpm,core_area_um2,36733.5
ponoka_dpm,die_area_um2,37588.8
ponoka_dpm,excepted_endpoints,56
ponoka_dpm,exceptions,13
ponoka_dpm,hold_slack_ns,0.008652
ponoka_dpm,max_delays_ns,0.9412
ponoka_dpm,period_ns,0.9412
ponoka_dpm,power_mw,43.7808
ponoka_dpm,setup_slack_ns,0.025109
ponoka_dpm,synth_cells,47708
ponoka_dpm,timed_endpoints,34830
ponoka_dpm,wire_length_um,737186
ponoka_dpm-stretch_hold,bench_sample_rate_pct,100
ponoka_dpm-stretch_hold,bench_stretch_latency_cycles,7
ponoka_dpm-stretch_hold,cell_area_um2,7792.41
ponoka_dpm-stretch_hold,core_area_um2,36733.5
ponoka_dpm-stretch_hold,die_area_um2,37588.8
ponoka_dpm-stretch_hold,excepted_endpoints,56
ponoka_dpm-stretch_hold,exceptions,13
ponoka_dpm-stretch_hold,hold_slack_ns,0.008652
ponoka_dpm-stretch_hold,max_delays_ns,0.9412
ponoka_dpm-stretch_hold,period_ns,0.9412
ponoka_dpm-stretch_hold,power_mw,43.8057
ponoka_dpm-stretch_hold,setup_slack_ns,0.0251
ponoka_dpm-stretch_hold,synth_cells,47911
ponoka_dpm-stretch_hold,timed_endpoints,34870
ponoka_dpm-stretch_hold,wire_length_um,740451
ponoka_dpm_g2,bench_sample_rate_pct,100
ponoka_dpm_g2,bench_stretch_latency_cycles,7
ponoka_dpm_g2,cell_area_um2,8132.02
ponoka_dpm_g2,core_area_um2,36733.5
ponoka_dpm_g2,die_area_um2,37588.8
ponoka_dpm_g2,excepted_endpoints,56
ponoka_dpm_g2,exceptions,13
ponoka_dpm_g2,hold_slack_ns,0.010389
ponoka_dpm_g2,max_delays_ns,0.8421
ponoka_dpm_g2,period_ns,0.8421
ponoka_dpm_g2,power_mw,49.9051
ponoka_dpm_g2,setup_slack_ns,0.036062
ponoka_dpm_g2,synth_cells,50955
ponoka_dpm_g2,timed_endpoints,34832
ponoka_dpm_g2,wire_length_um,767453
ponoka_dpm_g2-stretch_hold,bench_sample_rate_pct,100
ponoka_dpm_g2-stretch_hold,bench_stretch_latency_cycles,7
ponoka_dpm_g2-stretch_hold,cell_area_um2,8144.42
ponoka_dpm_g2-stretch_hold,core_area_um2,36733.5
ponoka_dpm_g2-stretch_hold,die_area_um2,37588.8
ponoka_dpm_g2-stretch_hold,excepted_endpoints,56
ponoka_dpm_g2-stretch_hold,exceptions,13
ponoka_dpm_g2-stretch_hold,hold_slack_ns,0.002714
ponoka_dpm_g2-stretch_hold,max_delays_ns,0.8421
ponoka_dpm_g2-stretch_hold,period_ns,0.8421
ponoka_dpm_g2-stretch_hold,power_mw,49.9354
ponoka_dpm_g2-stretch_hold,setup_slack_ns,0.027425
ponoka_dpm_g2-stretch_hold,synth_cells,50021
ponoka_dpm_g2-stretch_hold,timed_endpoints,34872
ponoka_dpm_g2-stretch_hold,wire_length_um,770780
