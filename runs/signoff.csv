name,figure,value
gcv,bench_outstanding_slots,12
gcv,bench_tile_interval_cycles,127.16
gcv,bench_verdict_latency_cycles,94
gcv,cell_area_um2,654498
gcv,core_area_um2,5.50226e+06
gcv,die_area_um2,5.60275e+06
gcv,excepted_endpoints,9358
gcv,exceptions,16
gcv,hold_slack_ns,0.090162
gcv,max_delays_ns,82.5
gcv,period_ns,12.5
gcv,power_mw,91.235
gcv,setup_slack_ns,3.03533
gcv,synth_cells,42795
gcv,timed_endpoints,59052
gcv,wire_length_um,3.19803e+06
gcv_100,bench_outstanding_slots,12
gcv_100,bench_tile_interval_cycles,127.44
gcv_100,bench_verdict_latency_cycles,94
gcv_100,cell_area_um2,654498
gcv_100,core_area_um2,5.50226e+06
gcv_100,die_area_um2,5.60275e+06
gcv_100,excepted_endpoints,9358
gcv_100,exceptions,16
gcv_100,hold_slack_ns,0.090162
gcv_100,max_delays_ns,70
gcv_100,period_ns,10
gcv_100,power_mw,104.707
gcv_100,setup_slack_ns,0.535333
gcv_100,synth_cells,42795
gcv_100,timed_endpoints,59052
gcv_100,wire_length_um,3.19803e+06
gcv_b0,bench_outstanding_slots,8
gcv_b0,bench_tile_interval_cycles,127.16
gcv_b0,bench_verdict_latency_cycles,94
gcv_b0,cell_area_um2,654498
gcv_b0,core_area_um2,5.50226e+06
gcv_b0,die_area_um2,5.60275e+06
gcv_b0,excepted_endpoints,9360
gcv_b0,exceptions,16
gcv_b0,hold_slack_ns,0.090039
gcv_b0,max_delays_ns,82.5
gcv_b0,period_ns,12.5
gcv_b0,power_mw,91.2361
gcv_b0,setup_slack_ns,3.03563
gcv_b0,synth_cells,42726
gcv_b0,timed_endpoints,59056
gcv_b0,wire_length_um,3.1998e+06
gcv_b0_100,bench_outstanding_slots,8
gcv_b0_100,bench_tile_interval_cycles,127.44
gcv_b0_100,bench_verdict_latency_cycles,94
gcv_b0_100,cell_area_um2,654498
gcv_b0_100,core_area_um2,5.50226e+06
gcv_b0_100,die_area_um2,5.60275e+06
gcv_b0_100,excepted_endpoints,9360
gcv_b0_100,exceptions,16
gcv_b0_100,hold_slack_ns,0.090039
gcv_b0_100,max_delays_ns,70
gcv_b0_100,period_ns,10
gcv_b0_100,power_mw,104.708
gcv_b0_100,setup_slack_ns,0.535632
gcv_b0_100,synth_cells,42726
gcv_b0_100,timed_endpoints,59056
gcv_b0_100,wire_length_um,3.1998e+06
