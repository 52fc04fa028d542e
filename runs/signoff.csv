name,figure,value
icecap_l1b,bench_narrowest_rd_pulse_ns,6.237
icecap_l1b,bench_switches_to_320,27
icecap_l1b,bench_switches_to_640,27
icecap_l1b,bench_trigger_latency_cycles,5
icecap_l1b,bench_trigger_rate_khz,1083.2
icecap_l1b,cell_area_um2,522212
icecap_l1b,core_area_um2,2.07231e+06
icecap_l1b,die_area_um2,2.16569e+06
icecap_l1b,excepted_endpoints,496
icecap_l1b,exceptions,19
icecap_l1b,hold_slack_ns,0.055809
icecap_l1b,max_delays_ns,8
icecap_l1b,period_ns,8.316
icecap_l1b,power_mw,22.326
icecap_l1b,setup_slack_ns,0.592699
icecap_l1b,synth_cells,16412
icecap_l1b,timed_endpoints,26239
icecap_l1b,wire_length_um,1.9335e+06
icecap_l1b6,bench_narrowest_rd_pulse_ns,6.237
icecap_l1b6,bench_switches_to_320,27
icecap_l1b6,bench_switches_to_640,27
icecap_l1b6,bench_trigger_latency_cycles,5
icecap_l1b6,bench_trigger_rate_khz,1382.1
icecap_l1b6,cell_area_um2,462801
icecap_l1b6,core_area_um2,1.7074e+06
icecap_l1b6,die_area_um2,1.79216e+06
icecap_l1b6,excepted_endpoints,500
icecap_l1b6,exceptions,19
icecap_l1b6,hold_slack_ns,0.057473
icecap_l1b6,max_delays_ns,8
icecap_l1b6,period_ns,8.316
icecap_l1b6,power_mw,19.4971
icecap_l1b6,setup_slack_ns,0.502912
icecap_l1b6,synth_cells,14298
icecap_l1b6,timed_endpoints,23503
icecap_l1b6,wire_length_um,1.60584e+06
icecap_l1b_132,bench_narrowest_rd_pulse_ns,6.237
icecap_l1b_132,bench_switches_to_320,27
icecap_l1b_132,bench_switches_to_640,27
icecap_l1b_132,bench_trigger_latency_cycles,5
icecap_l1b_132,bench_trigger_rate_khz,1083.2
icecap_l1b_132,cell_area_um2,521056
icecap_l1b_132,core_area_um2,2.07231e+06
icecap_l1b_132,die_area_um2,2.16569e+06
icecap_l1b_132,excepted_endpoints,496
icecap_l1b_132,exceptions,19
icecap_l1b_132,hold_slack_ns,0.048213
icecap_l1b_132,max_delays_ns,7.5
icecap_l1b_132,period_ns,7.56
icecap_l1b_132,power_mw,24.4922
icecap_l1b_132,setup_slack_ns,0.092128
icecap_l1b_132,synth_cells,16500
icecap_l1b_132,timed_endpoints,26271
icecap_l1b_132,wire_length_um,1.94513e+06
