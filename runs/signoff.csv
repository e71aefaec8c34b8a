name,figure,value
dbe,bench_sample_rate_msps,140.02
dbe,bench_workload_end_ns,256491
dbe,bench_workload_start_ns,109008
dbe,cell_area_um2,1.08348e+06
dbe,core_area_um2,2.8309e+06
dbe,die_area_um2,2.98185e+06
dbe,excepted_endpoints,7960
dbe,exceptions,17
dbe,hold_slack_ns,0.043761
dbe,max_delays_ns,7.142
dbe,period_ns,7.142
dbe,power_mw,64.3448
dbe,setup_slack_ns,0.121065
dbe,synth_cells,64890
dbe,timed_endpoints,35013
dbe,wire_length_um,5.50296e+06
dbe_pair,bench_pair_sample_rate_msps,280.03
dbe_pair,bench_sample_rate_msps,140.02
dbe_pair,bench_workload_end_ns,270453
dbe_pair,bench_workload_start_ns,122971
dbe_pair,cell_area_um2,3037.31
dbe_pair,core_area_um2,6.35417e+06
dbe_pair,die_area_um2,6.39302e+06
dbe_pair,excepted_endpoints,80
dbe_pair,exceptions,10
dbe_pair,hold_slack_ns,0.023583
dbe_pair,max_delays_ns,7.142
dbe_pair,period_ns,7.142
dbe_pair,power_mw,129.059
dbe_pair,setup_slack_ns,2.03056
dbe_pair,synth_cells,0
dbe_pair,timed_endpoints,412
dbe_pair,wire_length_um,18547.3
