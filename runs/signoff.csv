name,figure,value
crumhorn_tmu,bench_due_latency_cycles,6
crumhorn_tmu,bench_edges_per_cycle,4
crumhorn_tmu,bench_restart_cycles,4
crumhorn_tmu,cell_area_um2,833973
crumhorn_tmu,core_area_um2,4.2039e+06
crumhorn_tmu,die_area_um2,4.29511e+06
crumhorn_tmu,excepted_endpoints,7577
crumhorn_tmu,exceptions,8
crumhorn_tmu,hold_slack_ns,0.023616
crumhorn_tmu,max_delays_ns,7.142
crumhorn_tmu,period_ns,7.142
crumhorn_tmu,power_mw,121.585
crumhorn_tmu,setup_slack_ns,0.570188
crumhorn_tmu,synth_cells,31769
crumhorn_tmu,timed_endpoints,71786
crumhorn_tmu,wire_length_um,3.29668e+06
