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
