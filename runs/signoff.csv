name,figure,value
mdd,bench_feed_gbps,103.12
mdd,bench_latency_cycles,15
mdd,cell_area_um2,16294.7
mdd,core_area_um2,42084.2
mdd,die_area_um2,43900.5
mdd,excepted_endpoints,354
mdd,exceptions,28
mdd,hold_slack_ns,0.017665
mdd,max_delays_ns,1.241
mdd,period_ns,1.241
mdd,power_mw,97.0415
mdd,setup_slack_ns,0.169531
mdd,synth_cells,92661
mdd,timed_endpoints,97876
mdd,wire_length_um,1.12404e+06
mdd-rev01,bench_feed_gbps,103.14
mdd-rev01,bench_latency_cycles,11
mdd-rev01,cell_area_um2,16388.4
mdd-rev01,core_area_um2,42084.2
mdd-rev01,die_area_um2,43900.5
mdd-rev01,excepted_endpoints,354
mdd-rev01,exceptions,28
mdd-rev01,hold_slack_ns,0.018092
mdd-rev01,max_delays_ns,1.241
mdd-rev01,period_ns,1.241
mdd-rev01,power_mw,97.669
mdd-rev01,setup_slack_ns,0.184267
mdd-rev01,synth_cells,92131
mdd-rev01,timed_endpoints,97878
mdd-rev01,wire_length_um,1.15588e+06
