name,figure,value
rxcorr-2.2,bench_envelope_rate_pct,100
rxcorr-2.2,bench_excess_latency_f,184
rxcorr-2.2,cell_area_um2,7990.47
rxcorr-2.2,core_area_um2,31898.3
rxcorr-2.2,die_area_um2,32690.4
rxcorr-2.2,excepted_endpoints,7354
rxcorr-2.2,exceptions,15
rxcorr-2.2,excess_latency_spread_f,0
rxcorr-2.2,hold_slack_ns,0.007637
rxcorr-2.2,max_delays_ns,5.5625
rxcorr-2.2,multicycles,3
rxcorr-2.2,period_ns,0.78125
rxcorr-2.2,power_mw,96.4207
rxcorr-2.2,setup_slack_ns,0.048291
rxcorr-2.2,synth_cells,40834
rxcorr-2.2,timed_endpoints,59928
rxcorr-2.2,wire_length_um,207984
rxcorr-final,bench_envelope_rate_pct,100
rxcorr-final,bench_excess_latency_f,184
rxcorr-final,cell_area_um2,7897.64
rxcorr-final,core_area_um2,31898.3
rxcorr-final,die_area_um2,32690.4
rxcorr-final,excepted_endpoints,7302
rxcorr-final,exceptions,15
rxcorr-final,excess_latency_spread_f,0
rxcorr-final,hold_slack_ns,0.006591
rxcorr-final,max_delays_ns,5.5625
rxcorr-final,multicycles,3
rxcorr-final,period_ns,0.78125
rxcorr-final,power_mw,96.4692
rxcorr-final,setup_slack_ns,0.040472
rxcorr-final,synth_cells,41015
rxcorr-final,timed_endpoints,59938
rxcorr-final,wire_length_um,218297
