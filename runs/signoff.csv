name,figure,value
msec_tx,bench_cycles,23012
msec_tx,bench_latency_cycles,30
msec_tx,bench_latency_spread_cycles,0
msec_tx,bench_line_rate_gbps,25
msec_tx,cell_area_um2,12239.5
msec_tx,core_area_um2,28740.1
msec_tx,die_area_um2,30317.1
msec_tx,excepted_endpoints,4859
msec_tx,exceptions,17
msec_tx,hold_slack_ns,0.005917
msec_tx,max_delays_ns,20.028
msec_tx,period_ns,0.889
msec_tx,power_mw,69.9642
msec_tx,setup_slack_ns,0.007974
msec_tx,synth_cells,85709
msec_tx,timed_endpoints,37995
msec_tx,wire_length_um,650289
