name,figure,value
rsmp,bench_egress_samples_per_cycle,4
rsmp,bench_workload_steady_end_ns,101827
rsmp,bench_workload_steady_start_ns,8102.2
rsmp,cell_area_um2,904616
rsmp,core_area_um2,6.23978e+06
rsmp,die_area_um2,6.37122e+06
rsmp,excepted_endpoints,2958
rsmp,exceptions,22
rsmp,hold_slack_ns,0.031328
rsmp,max_delays_ns,64.5
rsmp,period_ns,12.5
rsmp,power_mw,217.705
rsmp,setup_slack_ns,0.166924
rsmp,synth_cells,90307
rsmp,timed_endpoints,41990
rsmp,wire_length_um,4.22498e+06
