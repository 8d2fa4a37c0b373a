name,figure,value
narooma_rpl,bench_copy_latency_cycles,10
narooma_rpl,bench_copy_rate_permille,500
narooma_rpl,bench_line_rate_permille,1000
narooma_rpl,cell_area_um2,7392.88
narooma_rpl,core_area_um2,268832
narooma_rpl,die_area_um2,268981
narooma_rpl,excepted_endpoints,352
narooma_rpl,exceptions,15
narooma_rpl,hold_slack_ns,0.009045
narooma_rpl,max_delays_ns,0.901
narooma_rpl,period_ns,0.901
narooma_rpl,power_mw,400.273
narooma_rpl,setup_slack_ns,0.005784
narooma_rpl,synth_cells,30531
narooma_rpl,timed_endpoints,46069
narooma_rpl,wire_length_um,975499
rpl_slice,bench_copy_latency_cycles,10
rpl_slice,bench_copy_rate_permille,500
rpl_slice,bench_line_rate_permille,1000
rpl_slice,cell_area_um2,7491.13
rpl_slice,core_area_um2,27408.4
rpl_slice,die_area_um2,28204.4
rpl_slice,excepted_endpoints,0
rpl_slice,exceptions,2
rpl_slice,hold_slack_ns,0.008726
rpl_slice,period_ns,0.901
rpl_slice,power_mw,47.4994
rpl_slice,setup_slack_ns,0.012353
rpl_slice,synth_cells,37874
rpl_slice,timed_endpoints,38016
rpl_slice,wire_length_um,707123
