name,figure,value
taranto_ocm,bench_search_cycles,87552
taranto_ocm,bench_workload_end_ns,7.08461e+06
taranto_ocm,bench_workload_start_ns,4.15912e+06
taranto_ocm,cell_area_um2,863154
taranto_ocm,core_area_um2,2.66656e+06
taranto_ocm,die_area_um2,5.56488e+06
taranto_ocm,excepted_endpoints,10338
taranto_ocm,exceptions,12
taranto_ocm,hold_slack_ns,0.102129
taranto_ocm,max_delays_ns,8.68
taranto_ocm,multicycles,3
taranto_ocm,period_ns,8.68
taranto_ocm,power_mw,38.7443
taranto_ocm,setup_slack_ns,0.552744
taranto_ocm,synth_cells,34396
taranto_ocm,timed_endpoints,51757
taranto_ocm,wire_length_um,3.04556e+06
taranto_ocm_base,bench_search_cycles,87552
taranto_ocm_base,bench_workload_end_ns,7.08695e+06
taranto_ocm_base,bench_workload_start_ns,4.15912e+06
taranto_ocm_base,cell_area_um2,873811
taranto_ocm_base,core_area_um2,2.66656e+06
taranto_ocm_base,die_area_um2,5.56488e+06
taranto_ocm_base,excepted_endpoints,10380
taranto_ocm_base,exceptions,12
taranto_ocm_base,hold_slack_ns,0.102059
taranto_ocm_base,max_delays_ns,8.68
taranto_ocm_base,multicycles,3
taranto_ocm_base,period_ns,8.68
taranto_ocm_base,power_mw,38.9936
taranto_ocm_base,setup_slack_ns,0.476335
taranto_ocm_base,synth_cells,34619
taranto_ocm_base,timed_endpoints,51904
taranto_ocm_base,wire_length_um,3.08304e+06
taranto_ocm_eco,bench_search_cycles,87552
taranto_ocm_eco,bench_workload_end_ns,7.08695e+06
taranto_ocm_eco,bench_workload_start_ns,4.15912e+06
taranto_ocm_eco,cell_area_um2,866548
taranto_ocm_eco,core_area_um2,2.66656e+06
taranto_ocm_eco,die_area_um2,5.56488e+06
taranto_ocm_eco,excepted_endpoints,10380
taranto_ocm_eco,exceptions,12
taranto_ocm_eco,hold_slack_ns,0.102104
taranto_ocm_eco,max_delays_ns,8.68
taranto_ocm_eco,multicycles,3
taranto_ocm_eco,period_ns,8.68
taranto_ocm_eco,power_mw,38.9055
taranto_ocm_eco,setup_slack_ns,0.424445
taranto_ocm_eco,synth_cells,34619
taranto_ocm_eco,timed_endpoints,51904
taranto_ocm_eco,wire_length_um,3.07626e+06
taranto_ocm_rev2,bench_search_cycles,87552
taranto_ocm_rev2,bench_workload_end_ns,7.08695e+06
taranto_ocm_rev2,bench_workload_start_ns,4.15912e+06
taranto_ocm_rev2,cell_area_um2,873811
taranto_ocm_rev2,core_area_um2,2.66656e+06
taranto_ocm_rev2,die_area_um2,5.56488e+06
taranto_ocm_rev2,excepted_endpoints,10382
taranto_ocm_rev2,exceptions,12
taranto_ocm_rev2,hold_slack_ns,0.102126
taranto_ocm_rev2,max_delays_ns,8.68
taranto_ocm_rev2,multicycles,3
taranto_ocm_rev2,period_ns,8.68
taranto_ocm_rev2,power_mw,38.9956
taranto_ocm_rev2,setup_slack_ns,0.474248
taranto_ocm_rev2,synth_cells,34475
taranto_ocm_rev2,timed_endpoints,51911
taranto_ocm_rev2,wire_length_um,3.08394e+06
taranto_ocm_rev3,bench_search_cycles,87552
taranto_ocm_rev3,bench_workload_end_ns,7.08695e+06
taranto_ocm_rev3,bench_workload_start_ns,4.15912e+06
taranto_ocm_rev3,cell_area_um2,873811
taranto_ocm_rev3,core_area_um2,2.66656e+06
taranto_ocm_rev3,die_area_um2,5.56488e+06
taranto_ocm_rev3,excepted_endpoints,10382
taranto_ocm_rev3,exceptions,12
taranto_ocm_rev3,hold_slack_ns,0.102126
taranto_ocm_rev3,max_delays_ns,8.68
taranto_ocm_rev3,multicycles,3
taranto_ocm_rev3,period_ns,8.68
taranto_ocm_rev3,power_mw,38.9984
taranto_ocm_rev3,setup_slack_ns,0.473859
taranto_ocm_rev3,synth_cells,34910
taranto_ocm_rev3,timed_endpoints,51911
taranto_ocm_rev3,wire_length_um,3.08562e+06
