name,figure,value
rathlin_pdec,bench_decode_cycles,1636
rathlin_pdec,bench_predecode_cycles,957
rathlin_pdec,cell_area_um2,15829.7
rathlin_pdec,core_area_um2,64049.4
rathlin_pdec,die_area_um2,66298.2
rathlin_pdec,excepted_endpoints,4380
rathlin_pdec,exceptions,9
rathlin_pdec,hold_slack_ns,0.017776
rathlin_pdec,max_delays_ns,1.25
rathlin_pdec,period_ns,1.25
rathlin_pdec,power_mw,32.6674
rathlin_pdec,setup_slack_ns,0.029979
rathlin_pdec,synth_cells,91530
rathlin_pdec,timed_endpoints,80622
rathlin_pdec,wire_length_um,1.25339e+06
rathlin_pdec_b1,bench_decode_cycles,1636
rathlin_pdec_b1,bench_predecode_cycles,957
rathlin_pdec_b1,cell_area_um2,15829.7
rathlin_pdec_b1,core_area_um2,64049.4
rathlin_pdec_b1,die_area_um2,66298.2
rathlin_pdec_b1,excepted_endpoints,4386
rathlin_pdec_b1,exceptions,9
rathlin_pdec_b1,hold_slack_ns,0.017776
rathlin_pdec_b1,max_delays_ns,1.25
rathlin_pdec_b1,period_ns,1.25
rathlin_pdec_b1,power_mw,32.6681
rathlin_pdec_b1,setup_slack_ns,0.029959
rathlin_pdec_b1,synth_cells,92065
rathlin_pdec_b1,timed_endpoints,80626
rathlin_pdec_b1,wire_length_um,1.25443e+06
