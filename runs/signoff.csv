name,figure,value
ilf,bench_full_end_ns,91335
ilf,bench_full_start_ns,58664
ilf,bench_half_end_ns,156678
ilf,bench_half_start_ns,91335
ilf,bench_idle_end_ns,189349
ilf,bench_idle_start_ns,156677
ilf,bench_latency_max_cycles,1001
ilf,bench_latency_min_cycles,1001
ilf,bench_row_end_cycles,250
ilf,bench_unit_cycles,2643
ilf,cell_area_um2,55916.3
ilf,core_area_um2,137042
ilf,die_area_um2,140452
ilf,excepted_endpoints,300
ilf,exceptions,10
ilf,fps_2160p,196.751
ilf,hold_slack_ns,0.004585
ilf,latency_spread_cycles,0
ilf,max_delays_ns,0.941
ilf,period_ns,0.941
ilf,power_mw,104.025
ilf,setup_slack_ns,0.023301
ilf,synth_cells,210029
ilf,timed_endpoints,425276
ilf,wire_length_um,2.21461e+06
