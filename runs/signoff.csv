name,figure,value
clf_fitter,bench_fit_interval_cycles,132
clf_fitter,cell_area_um2,944031
clf_fitter,core_area_um2,1.91034e+06
clf_fitter,die_area_um2,1.9701e+06
clf_fitter,excepted_endpoints,1370
clf_fitter,exceptions,5
clf_fitter,hold_slack_ns,0.132693
clf_fitter,max_delays_ns,8
clf_fitter,multicycles,3
clf_fitter,period_ns,8
clf_fitter,power_mw,39.5008
clf_fitter,setup_slack_ns,0.48008
clf_fitter,synth_cells,56936
clf_fitter,timed_endpoints,25740
clf_fitter,wire_length_um,2.51311e+06
clf_top,bench_fit_interval_cycles,132
clf_top,cell_area_um2,1.85942e+06
clf_top,core_area_um2,1.4026e+07
clf_top,die_area_um2,1.43221e+07
clf_top,excepted_endpoints,6478
clf_top,exceptions,12
clf_top,hold_slack_ns,0.132785
clf_top,max_delays_ns,8
clf_top,period_ns,8
clf_top,power_mw,205.517
clf_top,setup_slack_ns,0.225546
clf_top,synth_cells,58507
clf_top,timed_endpoints,79568
clf_top,wire_length_um,6.58019e+06
clf_top_eco,bench_fit_interval_cycles,132
clf_top_eco,cell_area_um2,1.71736e+06
clf_top_eco,core_area_um2,1.4026e+07
clf_top_eco,die_area_um2,1.43221e+07
clf_top_eco,excepted_endpoints,6078
clf_top_eco,exceptions,12
clf_top_eco,hold_slack_ns,0.121482
clf_top_eco,max_delays_ns,8
clf_top_eco,period_ns,8
clf_top_eco,power_mw,198.387
clf_top_eco,setup_slack_ns,0.178504
clf_top_eco,synth_cells,54138
clf_top_eco,timed_endpoints,72782
clf_top_eco,wire_length_um,6.73261e+06
