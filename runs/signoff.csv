name,figure,value
ilf,bench_full_end_ns,96123
ilf,bench_full_start_ns,63452
ilf,bench_half_end_ns,161466
ilf,bench_half_start_ns,96123
ilf,bench_idle_end_ns,194137
ilf,bench_idle_start_ns,161465
ilf,bench_latency_max_cycles,1001
ilf,bench_latency_min_cycles,1001
ilf,bench_row_end_cycles,446
ilf,bench_unit_cycles,2976
ilf,cell_area_um2,55471
ilf,core_area_um2,137042
ilf,die_area_um2,140452
ilf,excepted_endpoints,300
ilf,exceptions,10
ilf,fps_2160p,174.575
ilf,hold_slack_ns,0.006315
ilf,latency_spread_cycles,0
ilf,max_delays_ns,0.941
ilf,period_ns,0.941
ilf,power_mw,101.467
ilf,setup_slack_ns,0.006572
ilf,synth_cells,209686
ilf,timed_endpoints,425362
ilf,wire_length_um,2.17644e+06
