name,figure,value
rathlin_pdec,bench_decode_cycles,1636
rathlin_pdec,bench_predecode_cycles,957
rathlin_pdec,cell_area_um2,16575.1
rathlin_pdec,core_area_um2,64049.4
rathlin_pdec,die_area_um2,66298.2
rathlin_pdec,excepted_endpoints,4646
rathlin_pdec,exceptions,9
rathlin_pdec,hold_slack_ns,0.01761
rathlin_pdec,max_delays_ns,1.25
rathlin_pdec,period_ns,1.25
rathlin_pdec,power_mw,32.8267
rathlin_pdec,setup_slack_ns,0.016898
rathlin_pdec,synth_cells,93467
rathlin_pdec,timed_endpoints,86114
rathlin_pdec,wire_length_um,1.25828e+06
rathlin_pdec_b1,bench_decode_cycles,1636
rathlin_pdec_b1,bench_predecode_cycles,957
rathlin_pdec_b1,cell_area_um2,16575.1
rathlin_pdec_b1,core_area_um2,64049.4
rathlin_pdec_b1,die_area_um2,66298.2
rathlin_pdec_b1,excepted_endpoints,4652
rathlin_pdec_b1,exceptions,9
rathlin_pdec_b1,hold_slack_ns,0.01761
rathlin_pdec_b1,max_delays_ns,1.25
rathlin_pdec_b1,period_ns,1.25
rathlin_pdec_b1,power_mw,32.8271
rathlin_pdec_b1,setup_slack_ns,0.019614
rathlin_pdec_b1,synth_cells,94168
rathlin_pdec_b1,timed_endpoints,86118
rathlin_pdec_b1,wire_length_um,1.25945e+06
