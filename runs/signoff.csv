name,figure,value
ovl_pipe,bench_latency_cycles,12
ovl_pipe,bench_lookups_per_us,530.22
ovl_pipe,cell_area_um2,3204.63
ovl_pipe,core_area_um2,25531.6
ovl_pipe,die_area_um2,26226.5
ovl_pipe,excepted_endpoints,0
ovl_pipe,exceptions,4
ovl_pipe,hold_slack_ns,0.008626
ovl_pipe,period_ns,0.943
ovl_pipe,power_mw,46.0499
ovl_pipe,setup_slack_ns,0.030795
ovl_pipe,synth_cells,15217
ovl_pipe,timed_endpoints,18646
ovl_pipe,wire_length_um,310901
ovl_top,bench_latency_cycles,12
ovl_top,bench_lookups_per_us,530.22
ovl_top,cell_area_um2,5894.27
ovl_top,core_area_um2,272731
ovl_top,die_area_um2,275072
ovl_top,excepted_endpoints,384
ovl_top,exceptions,17
ovl_top,hold_slack_ns,0.010631
ovl_top,max_delays_ns,0.943
ovl_top,period_ns,0.943
ovl_top,power_mw,384.811
ovl_top,setup_slack_ns,0.051641
ovl_top,synth_cells,28363
ovl_top,timed_endpoints,36429
ovl_top,wire_length_um,587822
