name,figure,value
gcv,bench_outstanding_slots,12
gcv,bench_tile_interval_cycles,127.16
gcv,bench_verdict_latency_cycles,94
gcv,cell_area_um2,672840
gcv,core_area_um2,5.50226e+06
gcv,die_area_um2,5.60275e+06
gcv,excepted_endpoints,9176
gcv,exceptions,16
gcv,hold_slack_ns,0.078199
gcv,max_delays_ns,82.5
gcv,period_ns,12.5
gcv,power_mw,132.19
gcv,setup_slack_ns,0.72195
gcv,synth_cells,44195
gcv,timed_endpoints,56304
gcv,wire_length_um,3.21538e+06
