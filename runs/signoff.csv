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
crumhorn_tmu_160,bench_due_latency_cycles,6
crumhorn_tmu_160,bench_edges_per_cycle,4
crumhorn_tmu_160,bench_restart_cycles,4
crumhorn_tmu_160,cell_area_um2,840323
crumhorn_tmu_160,core_area_um2,4.2039e+06
crumhorn_tmu_160,die_area_um2,4.29511e+06
crumhorn_tmu_160,excepted_endpoints,7577
crumhorn_tmu_160,exceptions,8
crumhorn_tmu_160,hold_slack_ns,0.0761
crumhorn_tmu_160,max_delays_ns,6.25
crumhorn_tmu_160,period_ns,6.25
crumhorn_tmu_160,power_mw,139.048
crumhorn_tmu_160,setup_slack_ns,0.258403
crumhorn_tmu_160,synth_cells,32389
crumhorn_tmu_160,timed_endpoints,71786
crumhorn_tmu_160,wire_length_um,3.27224e+06
crumhorn_tmu_eco1,bench_due_latency_cycles,6
crumhorn_tmu_eco1,bench_edges_per_cycle,4
crumhorn_tmu_eco1,bench_restart_cycles,4
crumhorn_tmu_eco1,cell_area_um2,834682
crumhorn_tmu_eco1,core_area_um2,4.2039e+06
crumhorn_tmu_eco1,die_area_um2,4.29511e+06
crumhorn_tmu_eco1,excepted_endpoints,7577
crumhorn_tmu_eco1,exceptions,8
crumhorn_tmu_eco1,hold_slack_ns,0.080841
crumhorn_tmu_eco1,max_delays_ns,7.142
crumhorn_tmu_eco1,period_ns,7.142
crumhorn_tmu_eco1,power_mw,121.591
crumhorn_tmu_eco1,setup_slack_ns,0.570187
crumhorn_tmu_eco1,synth_cells,31768
crumhorn_tmu_eco1,timed_endpoints,71786
crumhorn_tmu_eco1,wire_length_um,3.29795e+06
crumhorn_tmu_eco2,bench_due_latency_cycles,6
crumhorn_tmu_eco2,bench_edges_per_cycle,4
crumhorn_tmu_eco2,bench_restart_cycles,4
crumhorn_tmu_eco2,cell_area_um2,834682
crumhorn_tmu_eco2,core_area_um2,4.2039e+06
crumhorn_tmu_eco2,die_area_um2,4.29511e+06
crumhorn_tmu_eco2,excepted_endpoints,7577
crumhorn_tmu_eco2,exceptions,8
crumhorn_tmu_eco2,hold_slack_ns,0.080841
crumhorn_tmu_eco2,max_delays_ns,7.142
crumhorn_tmu_eco2,period_ns,7.142
crumhorn_tmu_eco2,power_mw,121.591
crumhorn_tmu_eco2,setup_slack_ns,0.570187
crumhorn_tmu_eco2,synth_cells,31768
crumhorn_tmu_eco2,timed_endpoints,71786
crumhorn_tmu_eco2,wire_length_um,3.29795e+06
crumhorn_tmu_r13,bench_due_latency_cycles,6
crumhorn_tmu_r13,bench_edges_per_cycle,4
crumhorn_tmu_r13,bench_restart_cycles,4
crumhorn_tmu_r13,cell_area_um2,844543
crumhorn_tmu_r13,core_area_um2,4.2039e+06
crumhorn_tmu_r13,die_area_um2,4.29511e+06
crumhorn_tmu_r13,excepted_endpoints,7577
crumhorn_tmu_r13,exceptions,8
crumhorn_tmu_r13,hold_slack_ns,0.081059
crumhorn_tmu_r13,max_delays_ns,7.142
crumhorn_tmu_r13,period_ns,7.142
crumhorn_tmu_r13,power_mw,121.253
crumhorn_tmu_r13,setup_slack_ns,0.658304
crumhorn_tmu_r13,synth_cells,31822
crumhorn_tmu_r13,timed_endpoints,71786
crumhorn_tmu_r13,wire_length_um,3.22733e+06
crumhorn_tmu_r14,bench_due_latency_cycles,6
crumhorn_tmu_r14,bench_edges_per_cycle,4
crumhorn_tmu_r14,bench_restart_cycles,4
crumhorn_tmu_r14,cell_area_um2,844543
crumhorn_tmu_r14,core_area_um2,4.2039e+06
crumhorn_tmu_r14,die_area_um2,4.29511e+06
crumhorn_tmu_r14,excepted_endpoints,7577
crumhorn_tmu_r14,exceptions,8
crumhorn_tmu_r14,hold_slack_ns,0.081059
crumhorn_tmu_r14,max_delays_ns,7.142
crumhorn_tmu_r14,period_ns,7.142
crumhorn_tmu_r14,power_mw,121.255
crumhorn_tmu_r14,setup_slack_ns,0.658298
crumhorn_tmu_r14,synth_cells,31788
crumhorn_tmu_r14,timed_endpoints,71786
crumhorn_tmu_r14,wire_length_um,3.23008e+06
crumhorn_tmu_r15,bench_due_latency_cycles,6
crumhorn_tmu_r15,bench_edges_per_cycle,4
crumhorn_tmu_r15,bench_restart_cycles,4
crumhorn_tmu_r15,cell_area_um2,854116
crumhorn_tmu_r15,core_area_um2,3.46762e+06
crumhorn_tmu_r15,die_area_um2,3.55052e+06
crumhorn_tmu_r15,excepted_endpoints,7577
crumhorn_tmu_r15,exceptions,8
crumhorn_tmu_r15,hold_slack_ns,0.082217
crumhorn_tmu_r15,max_delays_ns,7.142
crumhorn_tmu_r15,period_ns,7.142
crumhorn_tmu_r15,power_mw,113.464
crumhorn_tmu_r15,setup_slack_ns,0.578772
crumhorn_tmu_r15,synth_cells,31381
crumhorn_tmu_r15,timed_endpoints,72113
crumhorn_tmu_r15,wire_length_um,3.08737e+06
crumhorn_tmu_r16,bench_due_latency_cycles,6
crumhorn_tmu_r16,bench_edges_per_cycle,4
crumhorn_tmu_r16,bench_restart_cycles,4
crumhorn_tmu_r16,cell_area_um2,953549
crumhorn_tmu_r16,core_area_um2,3.46762e+06
crumhorn_tmu_r16,die_area_um2,3.55052e+06
crumhorn_tmu_r16,excepted_endpoints,8547
crumhorn_tmu_r16,exceptions,11
crumhorn_tmu_r16,hold_slack_ns,0.079719
crumhorn_tmu_r16,max_delays_ns,10.142
crumhorn_tmu_r16,period_ns,7.142
crumhorn_tmu_r16,power_mw,124.492
crumhorn_tmu_r16,setup_slack_ns,0.531009
crumhorn_tmu_r16,synth_cells,33566
crumhorn_tmu_r16,timed_endpoints,81244
crumhorn_tmu_r16,wire_length_um,3.31762e+06
crumhorn_tmu_r21,bench_due_latency_cycles,6
crumhorn_tmu_r21,bench_edges_per_cycle,4
crumhorn_tmu_r21,bench_restart_cycles,4
crumhorn_tmu_r21,cell_area_um2,858130
crumhorn_tmu_r21,core_area_um2,4.2039e+06
crumhorn_tmu_r21,die_area_um2,4.29511e+06
crumhorn_tmu_r21,excepted_endpoints,7577
crumhorn_tmu_r21,exceptions,8
crumhorn_tmu_r21,hold_slack_ns,0.078373
crumhorn_tmu_r21,max_delays_ns,6.25
crumhorn_tmu_r21,period_ns,6.25
crumhorn_tmu_r21,power_mw,140.426
crumhorn_tmu_r21,setup_slack_ns,0.198694
crumhorn_tmu_r21,synth_cells,32382
crumhorn_tmu_r21,timed_endpoints,71786
crumhorn_tmu_r21,wire_length_um,3.17311e+06
crumhorn_tmu_r22,bench_due_latency_cycles,6
crumhorn_tmu_r22,bench_edges_per_cycle,4
crumhorn_tmu_r22,bench_restart_cycles,4
crumhorn_tmu_r22,cell_area_um2,869675
crumhorn_tmu_r22,core_area_um2,4.2039e+06
crumhorn_tmu_r22,die_area_um2,4.29511e+06
crumhorn_tmu_r22,excepted_endpoints,7577
crumhorn_tmu_r22,exceptions,8
crumhorn_tmu_r22,hold_slack_ns,0.081622
crumhorn_tmu_r22,max_delays_ns,6.25
crumhorn_tmu_r22,period_ns,6.25
crumhorn_tmu_r22,power_mw,130.128
crumhorn_tmu_r22,setup_slack_ns,0.179891
crumhorn_tmu_r22,synth_cells,32097
crumhorn_tmu_r22,timed_endpoints,72113
crumhorn_tmu_r22,wire_length_um,3.22268e+06
crumhorn_tmu_r23,bench_due_latency_cycles,6
crumhorn_tmu_r23,bench_edges_per_cycle,4
crumhorn_tmu_r23,bench_restart_cycles,4
crumhorn_tmu_r23,cell_area_um2,956058
crumhorn_tmu_r23,core_area_um2,4.2039e+06
crumhorn_tmu_r23,die_area_um2,4.29511e+06
crumhorn_tmu_r23,excepted_endpoints,8547
crumhorn_tmu_r23,exceptions,11
crumhorn_tmu_r23,hold_slack_ns,0.08147
crumhorn_tmu_r23,max_delays_ns,9.25
crumhorn_tmu_r23,period_ns,6.25
crumhorn_tmu_r23,power_mw,141.552
crumhorn_tmu_r23,setup_slack_ns,0.113673
crumhorn_tmu_r23,synth_cells,34027
crumhorn_tmu_r23,timed_endpoints,81244
crumhorn_tmu_r23,wire_length_um,3.43495e+06
