name,figure,value
uoc,bench_bist_cycles,5206
uoc,bench_fill_drop_pct,29.76
uoc,bench_hit_latency_cycles,5
uoc,bench_hit_ops_per_cycle,6
uoc,cell_area_um2,9306.79
uoc,core_area_um2,44747.8
uoc,die_area_um2,46707.3
uoc,excepted_endpoints,192
uoc,exceptions,26
uoc,hold_slack_ns,0.002535
uoc,max_delays_ns,16.0667
uoc,period_ns,1.06667
uoc,power_mw,112.006
uoc,setup_slack_ns,0.007829
uoc,synth_cells,73323
uoc,timed_endpoints,50517
uoc,wire_length_um,646934
