name,figure,value
rathlin_pdec,bench_decode_cycles,1636
rathlin_pdec,bench_predecode_cycles,957
rathlin_pdec,cell_area_um2,15308.1
rathlin_pdec,core_area_um2,62938.9
rathlin_pdec,die_area_um2,65169.1
rathlin_pdec,excepted_endpoints,4046
rathlin_pdec,exceptions,9
rathlin_pdec,hold_slack_ns,-0.003306
rathlin_pdec,max_delays_ns,1.25
rathlin_pdec,period_ns,1.25
rathlin_pdec,power_mw,55.2068
rathlin_pdec,setup_slack_ns,0.052031
rathlin_pdec,synth_cells,91420
rathlin_pdec,timed_endpoints,78877
rathlin_pdec,wire_length_um,1.16623e+06
