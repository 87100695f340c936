name,figure,value
ilv_channel,bench_channel_gslots_per_s,22.002
ilv_channel,bench_cycles,70288
ilv_channel,bench_workload_window_end_ns,35241.5
ilv_channel,bench_workload_window_start_ns,31605.5
ilv_channel,cell_area_um2,1451.5
ilv_channel,core_area_um2,10194.3
ilv_channel,die_area_um2,11290.8
ilv_channel,excepted_endpoints,0
ilv_channel,exceptions,2
ilv_channel,hold_slack_ns,0.002782
ilv_channel,period_ns,0.909
ilv_channel,power_mw,74.3306
ilv_channel,setup_slack_ns,0.044018
ilv_channel,synth_cells,7944
ilv_channel,timed_endpoints,8580
ilv_channel,wire_length_um,95051.1
ilv_top,bench_channel_gslots_per_s,22.002
ilv_top,bench_cycles,70288
ilv_top,bench_workload_window_end_ns,35241.5
ilv_top,bench_workload_window_start_ns,31605.5
ilv_top,cell_area_um2,2881.49
ilv_top,core_area_um2,140139
ilv_top,die_area_um2,141995
ilv_top,excepted_endpoints,1162
ilv_top,exceptions,8
ilv_top,hold_slack_ns,0.00226
ilv_top,max_delays_ns,3.409
ilv_top,period_ns,0.909
ilv_top,power_mw,605.013
ilv_top,setup_slack_ns,0.037349
ilv_top,synth_cells,14204
ilv_top,timed_endpoints,18265
ilv_top,wire_length_um,246803
