name,figure,value
rca,bench_latency_max_ns,14.387
rca,bench_throughput_pct,100
rca,cell_area_um2,16744.2
rca,core_area_um2,66625.9
rca,die_area_um2,67184.6
rca,excepted_endpoints,134
rca,exceptions,23
rca,hold_slack_ns,0.005053
rca,max_delays_ns,0.8
rca,period_ns,0.853333
rca,power_mw,117.993
rca,setup_slack_ns,0.008119
rca,synth_cells,69992
rca,timed_endpoints,157874
rca,wire_length_um,1.01522e+06
