name,figure,value
mdd,bench_feed_gbps,103.14
mdd,bench_latency_cycles,11
mdd,cell_area_um2,16388.4
mdd,core_area_um2,42084.2
mdd,die_area_um2,43900.5
mdd,excepted_endpoints,354
mdd,exceptions,28
mdd,hold_slack_ns,0.017262
mdd,max_delays_ns,1.241
mdd,period_ns,1.241
mdd,power_mw,97.6715
mdd,setup_slack_ns,0.186775
mdd,synth_cells,92346
mdd,timed_endpoints,97874
mdd,wire_length_um,1.15565e+06
