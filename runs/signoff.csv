name,figure,value
clf_fitter,bench_fit_interval_cycles,132
clf_fitter,cell_area_um2,938449
clf_fitter,core_area_um2,1.91034e+06
clf_fitter,die_area_um2,1.9701e+06
clf_fitter,excepted_endpoints,1370
clf_fitter,exceptions,5
clf_fitter,hold_slack_ns,0.130959
clf_fitter,max_delays_ns,8
clf_fitter,multicycles,3
clf_fitter,period_ns,8
clf_fitter,power_mw,39.4567
clf_fitter,setup_slack_ns,0.368427
clf_fitter,synth_cells,56936
clf_fitter,timed_endpoints,25740
clf_fitter,wire_length_um,2.51235e+06
