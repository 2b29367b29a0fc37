name,figure,value
ovl_pipe,bench_latency_cycles,12
ovl_pipe,bench_lookups_per_us,530.22
ovl_pipe,cell_area_um2,3137.24
ovl_pipe,core_area_um2,25531.6
ovl_pipe,die_area_um2,26226.5
ovl_pipe,excepted_endpoints,0
ovl_pipe,exceptions,4
ovl_pipe,hold_slack_ns,0.009097
ovl_pipe,period_ns,0.943
ovl_pipe,power_mw,45.985
ovl_pipe,setup_slack_ns,0.041777
ovl_pipe,synth_cells,15124
ovl_pipe,timed_endpoints,18646
ovl_pipe,wire_length_um,314723
ovl_top,bench_latency_cycles,12
ovl_top,bench_lookups_per_us,530.22
ovl_top,hold_slack_ns,0.007203
ovl_top,period_ns,0.943
ovl_top,power_mw,384.313
ovl_top,setup_slack_ns,0.054457
ovl_top,synth_cells,27955
ovl_top,wire_length_um,607658
