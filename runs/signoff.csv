name,figure,value
narooma_rpl,bench_copy_latency_cycles,10
narooma_rpl,bench_copy_rate_permille,508
narooma_rpl,bench_line_rate_permille,1000
narooma_rpl,cell_area_um2,7974.94
narooma_rpl,core_area_um2,268981
narooma_rpl,die_area_um2,268981
narooma_rpl,excepted_endpoints,352
narooma_rpl,exceptions,15
narooma_rpl,hold_slack_ns,0.000417
narooma_rpl,max_delays_ns,0.901
narooma_rpl,period_ns,0.901
narooma_rpl,power_mw,397.335
narooma_rpl,setup_slack_ns,-0.03468
narooma_rpl,synth_cells,30623
narooma_rpl,timed_endpoints,45653
narooma_rpl,wire_length_um,936215
rpl_slice,bench_copy_latency_cycles,10
rpl_slice,bench_copy_rate_permille,500
rpl_slice,bench_line_rate_permille,1000
rpl_slice,cell_area_um2,7387.18
rpl_slice,core_area_um2,27408.4
rpl_slice,die_area_um2,28204.4
rpl_slice,excepted_endpoints,0
rpl_slice,exceptions,2
rpl_slice,hold_slack_ns,0.004158
rpl_slice,period_ns,0.901
rpl_slice,power_mw,47.6355
rpl_slice,setup_slack_ns,0.018879
rpl_slice,synth_cells,37916
rpl_slice,timed_endpoints,38020
rpl_slice,wire_length_um,724371
