name,figure,value
uoc,bench_bist_cycles,5206
uoc,bench_fill_drop_pct,29.76
uoc,bench_hit_latency_cycles,5
uoc,bench_hit_ops_per_cycle,6
uoc,cell_area_um2,8960.1
uoc,core_area_um2,44168.3
uoc,die_area_um2,46111.1
uoc,excepted_endpoints,138
uoc,exceptions,23
uoc,hold_slack_ns,0.00193
uoc,max_delays_ns,6.06667
uoc,period_ns,1.06667
uoc,power_mw,110.842
uoc,setup_slack_ns,0.009519
uoc,synth_cells,70549
uoc,timed_endpoints,49162
uoc,wire_length_um,651105
