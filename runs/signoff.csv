name,figure,value
rsmp,bench_egress_samples_per_cycle,4
rsmp,bench_workload_steady_end_ns,101827
rsmp,bench_workload_steady_start_ns,8102.2
rsmp,cell_area_um2,896415
rsmp,core_area_um2,6.23978e+06
rsmp,die_area_um2,6.37055e+06
rsmp,excepted_endpoints,2966
rsmp,exceptions,22
rsmp,hold_slack_ns,0.031535
rsmp,max_delays_ns,64.5
rsmp,period_ns,12.5
rsmp,power_mw,216.784
rsmp,setup_slack_ns,-0.168383
rsmp,synth_cells,90308
rsmp,timed_endpoints,41962
rsmp,wire_length_um,4.16146e+06
