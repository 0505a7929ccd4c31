name,figure,value
dlp_top,bench_appends_per_cycle,8
dlp_top,bench_cycles,15058
dlp_top,bench_triangle_cycles,4
dlp_top,bench_triangle_cycles_latency16,4.344
dlp_top,bench_triangle_cycles_latency2,4
dlp_top,cell_area_um2,785466
dlp_top,core_area_um2,7.02928e+06
dlp_top,die_area_um2,7.14333e+06
dlp_top,excepted_endpoints,4596
dlp_top,exceptions,10
dlp_top,hold_slack_ns,-0.123669
dlp_top,max_delays_ns,21.574
dlp_top,period_ns,11.574
dlp_top,power_mw,199.034
dlp_top,setup_slack_ns,-0.73439
dlp_top,synth_cells,59013
dlp_top,timed_endpoints,64466
dlp_top,wire_length_um,4.93524e+06
