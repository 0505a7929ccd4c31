name,figure,value
dlp_top,bench_appends_per_cycle,4
dlp_top,bench_cycles,15770
dlp_top,bench_triangle_cycles,4
dlp_top,bench_triangle_cycles_latency16,4.344
dlp_top,bench_triangle_cycles_latency2,4
dlp_top,cell_area_um2,791901
dlp_top,core_area_um2,6.93437e+06
dlp_top,die_area_um2,7.04763e+06
dlp_top,excepted_endpoints,4858
dlp_top,exceptions,10
dlp_top,hold_slack_ns,0.056669
dlp_top,max_delays_ns,21.574
dlp_top,period_ns,11.574
dlp_top,power_mw,196.906
dlp_top,setup_slack_ns,0.13168
dlp_top,synth_cells,52542
dlp_top,timed_endpoints,62114
dlp_top,wire_length_um,4.89334e+06
dlp_top_b,bench_appends_per_cycle,4
dlp_top_b,bench_cycles,15770
dlp_top_b,bench_release_stall_cycles,3
dlp_top_b,bench_release_stall_cycles_clear,0
dlp_top_b,bench_triangle_cycles,4
dlp_top_b,bench_triangle_cycles_latency16,4.344
dlp_top_b,bench_triangle_cycles_latency2,4
