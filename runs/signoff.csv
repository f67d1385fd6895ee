name,figure,value
rxcorr-eco,bench_envelope_rate_pct,100
rxcorr-eco,bench_excess_latency_f,184
rxcorr-eco,cell_area_um2,7829.88
rxcorr-eco,core_area_um2,31898.3
rxcorr-eco,die_area_um2,32690.4
rxcorr-eco,excepted_endpoints,7330
rxcorr-eco,exceptions,15
rxcorr-eco,excess_latency_spread_f,0
rxcorr-eco,hold_slack_ns,0.007859
rxcorr-eco,max_delays_ns,5.77778
rxcorr-eco,multicycles,3
rxcorr-eco,period_ns,0.888889
rxcorr-eco,power_mw,84.7032
rxcorr-eco,setup_slack_ns,0.059545
rxcorr-eco,synth_cells,39923
rxcorr-eco,timed_endpoints,59903
rxcorr-eco,wire_length_um,225373
rxcorr-final,bench_envelope_rate_pct,100
rxcorr-final,bench_excess_latency_f,184
rxcorr-final,cell_area_um2,7804.4
rxcorr-final,core_area_um2,31898.3
rxcorr-final,die_area_um2,32690.4
rxcorr-final,excepted_endpoints,7314
rxcorr-final,exceptions,15
rxcorr-final,excess_latency_spread_f,0
rxcorr-final,hold_slack_ns,0.00777
rxcorr-final,max_delays_ns,5.77778
rxcorr-final,multicycles,3
rxcorr-final,period_ns,0.888889
rxcorr-final,power_mw,84.6461
rxcorr-final,setup_slack_ns,0.059545
rxcorr-final,synth_cells,39958
rxcorr-final,timed_endpoints,59738
rxcorr-final,wire_length_um,215941
