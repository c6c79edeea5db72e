name,figure,value
fec_lane,bench_cycles_per_codeword,64
fec_lane,bench_mean_cycles_per_codeword,64.4
fec_lane,bench_workload_end_ns,4104
fec_lane,bench_workload_start_ns,1528
fec_lane,cell_area_um2,5089.02
fec_lane,core_area_um2,7662.15
fec_lane,die_area_um2,8044.97
fec_lane,excepted_endpoints,12120
fec_lane,exceptions,15
fec_lane,hold_slack_ns,0.013059
fec_lane,max_delays_ns,13
fec_lane,period_ns,1
fec_lane,power_mw,10.3289
fec_lane,setup_slack_ns,0.07445
fec_lane,synth_cells,26770
fec_lane,timed_endpoints,29750
fec_lane,wire_length_um,174072
santiam_fec,bench_cycles_per_codeword,64
santiam_fec,bench_mean_cycles_per_codeword,64.4
santiam_fec,bench_workload_end_ns,4104
santiam_fec,bench_workload_start_ns,1528
santiam_fec,cell_area_um2,7771.34
santiam_fec,core_area_um2,176982
santiam_fec,die_area_um2,178841
santiam_fec,excepted_endpoints,147856
santiam_fec,exceptions,20
santiam_fec,hold_slack_ns,0.008108
santiam_fec,max_delays_ns,15.5
santiam_fec,period_ns,1
santiam_fec,power_mw,407.004
santiam_fec,setup_slack_ns,0.081004
santiam_fec,synth_cells,33127
santiam_fec,timed_endpoints,55926
santiam_fec,wire_length_um,1.75774e+06
