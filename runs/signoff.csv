name,figure,value
gdm_channel,bench_bursts_per_kcycle,1000
gdm_channel,bench_cycles,21097
gdm_channel,bench_window_end_ns,17185
gdm_channel,bench_window_start_ns,10183
gdm_channel,cell_area_um2,5657.86
gdm_channel,core_area_um2,10716.9
gdm_channel,die_area_um2,11232
gdm_channel,excepted_endpoints,0
gdm_channel,exceptions,4
gdm_channel,hold_slack_ns,0.005592
gdm_channel,period_ns,0.8889
gdm_channel,power_mw,32.0675
gdm_channel,setup_slack_ns,0.0431
gdm_channel,synth_cells,27673
gdm_channel,timed_endpoints,32580
gdm_channel,wire_length_um,332855
gdm_channel_20g,bench_bursts_per_kcycle,1000
gdm_channel_20g,bench_cycles,21330
gdm_channel_20g,bench_window_end_ns,15527
gdm_channel_20g,bench_window_start_ns,9190
gdm_channel_20g,cell_area_um2,5454.39
gdm_channel_20g,core_area_um2,10716.9
gdm_channel_20g,die_area_um2,11232
gdm_channel_20g,excepted_endpoints,0
gdm_channel_20g,exceptions,4
gdm_channel_20g,hold_slack_ns,0.004917
gdm_channel_20g,period_ns,0.8
gdm_channel_20g,power_mw,34.0491
gdm_channel_20g,setup_slack_ns,0.014272
gdm_channel_20g,synth_cells,26186
gdm_channel_20g,timed_endpoints,31490
gdm_channel_20g,wire_length_um,318222
gdm_top,bench_bursts_per_kcycle,1000
gdm_top,bench_cycles,21097
gdm_top,bench_window_end_ns,17185
gdm_top,bench_window_start_ns,10183
gdm_top,cell_area_um2,11294
gdm_top,core_area_um2,142430
gdm_top,die_area_um2,144320
gdm_top,excepted_endpoints,1292
gdm_top,exceptions,8
gdm_top,hold_slack_ns,0.01003
gdm_top,max_delays_ns,14.0889
gdm_top,period_ns,0.8889
gdm_top,power_mw,249.589
gdm_top,setup_slack_ns,0.01035
gdm_top,synth_cells,27343
gdm_top,timed_endpoints,61846
gdm_top,wire_length_um,1.84119e+06
gdm_top_20g,bench_bursts_per_kcycle,1000
gdm_top_20g,bench_cycles,22580
gdm_top_20g,bench_window_end_ns,16518
gdm_top_20g,bench_window_start_ns,9910
gdm_top_20g,cell_area_um2,10769.5
gdm_top_20g,core_area_um2,142430
gdm_top_20g,die_area_um2,144320
gdm_top_20g,excepted_endpoints,1288
gdm_top_20g,exceptions,8
gdm_top_20g,hold_slack_ns,0.005217
gdm_top_20g,max_delays_ns,14
gdm_top_20g,period_ns,0.8
gdm_top_20g,power_mw,259.384
gdm_top_20g,setup_slack_ns,0.029321
gdm_top_20g,synth_cells,26771
gdm_top_20g,timed_endpoints,61582
gdm_top_20g,wire_length_um,1.71668e+06
