name,figure,value
uoc,bench_bist_cycles,5206
uoc,bench_fill_drop_pct,29.76
uoc,bench_hit_latency_cycles,5
uoc,bench_hit_ops_per_cycle,6
uoc,cell_area_um2,9074.39
uoc,core_area_um2,44490.2
uoc,die_area_um2,46442.3
uoc,excepted_endpoints,130
uoc,exceptions,23
uoc,hold_slack_ns,0.006953
uoc,max_delays_ns,6.06667
uoc,period_ns,1.06667
uoc,power_mw,111.98
uoc,setup_slack_ns,0.008096
uoc,synth_cells,71217
uoc,timed_endpoints,51804
uoc,wire_length_um,643671
