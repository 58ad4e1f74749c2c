name,figure,value
midships_stb,bench_inversion_latency_cycles,4
midships_stb,bench_load_latency_cycles,4
midships_stb,bench_mem_ops_per_100_cycles,300
midships_stb,cell_area_um2,9500.87
midships_stb,core_area_um2,20455.4
midships_stb,die_area_um2,21219.6
midships_stb,die_aspect_ratio,1.59794
midships_stb,excepted_endpoints,8
midships_stb,exceptions,10
midships_stb,hold_slack_ns,0.004348
midships_stb,max_delays_ns,1.25
midships_stb,period_ns,1.25
midships_stb,power_mw,60.6047
midships_stb,setup_slack_ns,0.017787
midships_stb,synth_cells,56973
midships_stb,timed_endpoints,48226
midships_stb,wire_length_um,505482
