name,figure,value
gdm_channel,bench_bursts_per_kcycle,1000
gdm_channel,bench_cycles,14881
gdm_channel,bench_window_end_ns,11667
gdm_channel,bench_window_start_ns,9003
gdm_channel,cell_area_um2,5322.97
gdm_channel,core_area_um2,10716.9
gdm_channel,die_area_um2,11232
gdm_channel,excepted_endpoints,0
gdm_channel,exceptions,4
gdm_channel,hold_slack_ns,0.004232
gdm_channel,period_ns,0.8889
gdm_channel,power_mw,49.9048
gdm_channel,setup_slack_ns,0.019781
gdm_channel,synth_cells,25537
gdm_channel,timed_endpoints,31572
gdm_channel,wire_length_um,321155
gdm_top,bench_bursts_per_kcycle,1000
gdm_top,bench_cycles,14881
gdm_top,bench_window_end_ns,11667
gdm_top,bench_window_start_ns,9003
gdm_top,cell_area_um2,9367.2
gdm_top,core_area_um2,142430
gdm_top,die_area_um2,144320
gdm_top,excepted_endpoints,1288
gdm_top,exceptions,8
gdm_top,hold_slack_ns,0.004698
gdm_top,max_delays_ns,14.0889
gdm_top,period_ns,0.8889
gdm_top,power_mw,357.573
gdm_top,setup_slack_ns,0.003841
gdm_top,synth_cells,23476
gdm_top,timed_endpoints,52922
gdm_top,wire_length_um,1.83884e+06
