name,figure,value
gcv,bench_outstanding_slots,12
gcv,bench_tile_interval_cycles,127.16
gcv,bench_verdict_latency_cycles,94
gcv,cell_area_um2,659284
gcv,core_area_um2,5.50226e+06
gcv,die_area_um2,5.60275e+06
gcv,excepted_endpoints,9172
gcv,exceptions,16
gcv,hold_slack_ns,0.096805
gcv,max_delays_ns,82.5
gcv,period_ns,12.5
gcv,power_mw,129.536
gcv,setup_slack_ns,1.03047
gcv,synth_cells,44195
gcv,timed_endpoints,56814
gcv,wire_length_um,3.18636e+06
gcv_b0,bench_outstanding_slots,8
gcv_b0,bench_tile_interval_cycles,127.16
gcv_b0,bench_verdict_latency_cycles,94
gcv_b0,cell_area_um2,659284
gcv_b0,core_area_um2,5.50226e+06
gcv_b0,die_area_um2,5.60275e+06
gcv_b0,excepted_endpoints,9174
gcv_b0,exceptions,16
gcv_b0,hold_slack_ns,0.096805
gcv_b0,max_delays_ns,82.5
gcv_b0,period_ns,12.5
gcv_b0,power_mw,129.538
gcv_b0,setup_slack_ns,0.544942
gcv_b0,synth_cells,44414
gcv_b0,timed_endpoints,56818
gcv_b0,wire_length_um,3.18925e+06
