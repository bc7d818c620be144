name,figure,value
t2_comb_demap,bench_comb_latency_max,11
t2_comb_demap,bench_comb_latency_min,11
t2_comb_demap,bench_comb_mcell_s,119.785
t2_comb_demap,bench_demap_last_latency,15
t2_comb_demap,bench_demap_latency_max,14
t2_comb_demap,bench_demap_latency_min,14
t2_comb_demap,bench_demap_msym_s,119.892
t2_comb_demap,bench_mbist_cycles_max,22532
t2_comb_demap,bench_mbist_cycles_min,22532
t2_comb_demap,cell_area_um2,1.01173e+06
t2_comb_demap,comb_latency_spread,0
t2_comb_demap,core_area_um2,2.99224e+06
t2_comb_demap,demap_latency_spread,0
t2_comb_demap,die_area_um2,3.05298e+06
t2_comb_demap,excepted_endpoints,580
t2_comb_demap,exceptions,14
t2_comb_demap,hold_slack_ns,0.074433
t2_comb_demap,max_delays_ns,8.333
t2_comb_demap,period_ns,8.333
t2_comb_demap,power_mw,98.3038
t2_comb_demap,setup_slack_ns,0.785112
t2_comb_demap,synth_cells,62871
t2_comb_demap,timed_endpoints,27400
t2_comb_demap,wire_length_um,3.41865e+06
t2_comb_demap-eco,bench_comb_latency_max,11
t2_comb_demap-eco,bench_comb_latency_min,11
t2_comb_demap-eco,bench_comb_mcell_s,119.785
t2_comb_demap-eco,bench_demap_last_latency,15
t2_comb_demap-eco,bench_demap_latency_max,14
t2_comb_demap-eco,bench_demap_latency_min,14
t2_comb_demap-eco,bench_demap_msym_s,119.892
t2_comb_demap-eco,bench_mbist_cycles_max,22532
t2_comb_demap-eco,bench_mbist_cycles_min,22532
t2_comb_demap-eco,cell_area_um2,1.00231e+06
t2_comb_demap-eco,comb_latency_spread,0
t2_comb_demap-eco,core_area_um2,2.99224e+06
t2_comb_demap-eco,demap_latency_spread,0
t2_comb_demap-eco,die_area_um2,3.05298e+06
t2_comb_demap-eco,excepted_endpoints,612
t2_comb_demap-eco,exceptions,14
t2_comb_demap-eco,hold_slack_ns,0.079681
t2_comb_demap-eco,max_delays_ns,8.333
t2_comb_demap-eco,period_ns,8.333
t2_comb_demap-eco,power_mw,98.5711
t2_comb_demap-eco,setup_slack_ns,0.650019
t2_comb_demap-eco,synth_cells,61941
t2_comb_demap-eco,timed_endpoints,27314
t2_comb_demap-eco,wire_length_um,3.41709e+06
t2_comb_demap-eco-llr,bench_comb_latency_max,11
t2_comb_demap-eco-llr,bench_comb_latency_min,11
t2_comb_demap-eco-llr,bench_comb_mcell_s,119.785
t2_comb_demap-eco-llr,bench_demap_last_latency,15
t2_comb_demap-eco-llr,bench_demap_latency_max,14
t2_comb_demap-eco-llr,bench_demap_latency_min,14
t2_comb_demap-eco-llr,bench_demap_msym_s,119.892
t2_comb_demap-eco-llr,bench_mbist_cycles_max,22532
t2_comb_demap-eco-llr,bench_mbist_cycles_min,22532
t2_comb_demap-eco-llr,cell_area_um2,1.00231e+06
t2_comb_demap-eco-llr,comb_latency_spread,0
t2_comb_demap-eco-llr,core_area_um2,2.99224e+06
t2_comb_demap-eco-llr,demap_latency_spread,0
t2_comb_demap-eco-llr,die_area_um2,3.05298e+06
t2_comb_demap-eco-llr,excepted_endpoints,612
t2_comb_demap-eco-llr,exceptions,14
t2_comb_demap-eco-llr,hold_slack_ns,0.079681
t2_comb_demap-eco-llr,max_delays_ns,8.333
t2_comb_demap-eco-llr,period_ns,8.333
t2_comb_demap-eco-llr,power_mw,98.6477
t2_comb_demap-eco-llr,setup_slack_ns,0.650019
t2_comb_demap-eco-llr,synth_cells,62052
t2_comb_demap-eco-llr,timed_endpoints,27314
t2_comb_demap-eco-llr,wire_length_um,3.42976e+06
t2_comb_demap_135,bench_comb_latency_max,11
t2_comb_demap_135,bench_comb_latency_min,11
t2_comb_demap_135,bench_comb_mcell_s,119.785
t2_comb_demap_135,bench_demap_last_latency,15
t2_comb_demap_135,bench_demap_latency_max,14
t2_comb_demap_135,bench_demap_latency_min,14
t2_comb_demap_135,bench_demap_msym_s,119.892
t2_comb_demap_135,bench_mbist_cycles_max,22532
t2_comb_demap_135,bench_mbist_cycles_min,22532
t2_comb_demap_135,cell_area_um2,1.01729e+06
t2_comb_demap_135,comb_latency_spread,0
t2_comb_demap_135,comb_mcell_s_135,134.758
t2_comb_demap_135,core_area_um2,2.99224e+06
t2_comb_demap_135,demap_latency_spread,0
t2_comb_demap_135,demap_msym_s_135,134.879
t2_comb_demap_135,die_area_um2,3.05298e+06
t2_comb_demap_135,excepted_endpoints,580
t2_comb_demap_135,exceptions,14
t2_comb_demap_135,hold_slack_ns,0.087151
t2_comb_demap_135,max_delays_ns,15.74
t2_comb_demap_135,period_ns,7.407
t2_comb_demap_135,power_mw,110.036
t2_comb_demap_135,setup_slack_ns,0.047899
t2_comb_demap_135,synth_cells,63399
t2_comb_demap_135,timed_endpoints,27414
t2_comb_demap_135,wire_length_um,3.48838e+06
t2_comb_demap_pb1024,bench_comb_latency_max,11
t2_comb_demap_pb1024,bench_comb_latency_min,11
t2_comb_demap_pb1024,bench_comb_mcell_s,119.785
t2_comb_demap_pb1024,bench_demap_last_latency,15
t2_comb_demap_pb1024,bench_demap_latency_max,14
t2_comb_demap_pb1024,bench_demap_latency_min,14
t2_comb_demap_pb1024,bench_demap_msym_s,119.892
t2_comb_demap_pb1024,bench_mbist_cycles_max,45060
t2_comb_demap_pb1024,bench_mbist_cycles_min,45060
t2_comb_demap_pb1024,cell_area_um2,1.03007e+06
t2_comb_demap_pb1024,comb_latency_spread,0
t2_comb_demap_pb1024,core_area_um2,4.07391e+06
t2_comb_demap_pb1024,demap_latency_spread,0
t2_comb_demap_pb1024,die_area_um2,4.14474e+06
t2_comb_demap_pb1024,excepted_endpoints,580
t2_comb_demap_pb1024,exceptions,14
t2_comb_demap_pb1024,hold_slack_ns,0.107487
t2_comb_demap_pb1024,max_delays_ns,8.333
t2_comb_demap_pb1024,period_ns,8.333
t2_comb_demap_pb1024,power_mw,105.653
t2_comb_demap_pb1024,setup_slack_ns,0.305241
t2_comb_demap_pb1024,synth_cells,64526
t2_comb_demap_pb1024,timed_endpoints,27472
t2_comb_demap_pb1024,wire_length_um,3.84182e+06
