name,figure,value
dbe,bench_sample_rate_msps,140.02
dbe,bench_workload_end_ns,256491
dbe,bench_workload_start_ns,109008
dbe,cell_area_um2,1.10924e+06
dbe,core_area_um2,2.8309e+06
dbe,die_area_um2,2.98185e+06
dbe,excepted_endpoints,7998
dbe,exceptions,17
dbe,hold_slack_ns,-0.062535
dbe,max_delays_ns,7.142
dbe,period_ns,7.142
dbe,power_mw,70.4301
dbe,setup_slack_ns,-0.500423
dbe,synth_cells,64878
dbe,timed_endpoints,34994
dbe,wire_length_um,5.76972e+06
