name,figure,value
t2_comb_demap,bench_comb_latency_max,11
t2_comb_demap,bench_comb_latency_min,11
t2_comb_demap,bench_comb_mcell_s,119.785
t2_comb_demap,bench_demap_last_latency,15
t2_comb_demap,bench_demap_latency_max,14
t2_comb_demap,bench_demap_latency_min,14
t2_comb_demap,bench_demap_msym_s,119.892
t2_comb_demap,cell_area_um2,988677
t2_comb_demap,comb_latency_spread,0
t2_comb_demap,core_area_um2,3.01091e+06
t2_comb_demap,demap_latency_spread,0
t2_comb_demap,die_area_um2,3.07184e+06
t2_comb_demap,excepted_endpoints,612
t2_comb_demap,exceptions,14
t2_comb_demap,hold_slack_ns,0.079225
t2_comb_demap,max_delays_ns,8.333
t2_comb_demap,period_ns,8.333
t2_comb_demap,power_mw,112.134
t2_comb_demap,setup_slack_ns,0.694306
t2_comb_demap,synth_cells,63905
t2_comb_demap,timed_endpoints,25858
t2_comb_demap,wire_length_um,3.26519e+06
