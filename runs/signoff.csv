name,figure,value
msec_tx,bench_cycles,22888
msec_tx,bench_latency_cycles,30
msec_tx,bench_latency_spread_cycles,0
msec_tx,bench_line_rate_gbps,25
msec_tx,cell_area_um2,12574.6
msec_tx,core_area_um2,28869.7
msec_tx,die_area_um2,30450.2
msec_tx,excepted_endpoints,4859
msec_tx,exceptions,17
msec_tx,hold_slack_ns,0.001204
msec_tx,max_delays_ns,20.028
msec_tx,period_ns,0.889
msec_tx,power_mw,80.224
msec_tx,setup_slack_ns,0.009504
msec_tx,synth_cells,87325
msec_tx,timed_endpoints,37903
msec_tx,wire_length_um,660591
