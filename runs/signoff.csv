name,figure,value
polc_partition,bench_frame_cycles,2151
polc_partition,bench_latency_cycles,115
polc_partition,bench_workload_from_ns,15384
polc_partition,bench_workload_to_ns,32973
polc_partition,cell_area_um2,4382.57
polc_partition,core_area_um2,47244.1
polc_partition,die_area_um2,47716
polc_partition,excepted_endpoints,0
polc_partition,exceptions,2
polc_partition,hold_slack_ns,0.009162
polc_partition,period_ns,0.909
polc_partition,power_mw,91.8144
polc_partition,setup_slack_ns,0.030839
polc_partition,synth_cells,23827
polc_partition,timed_endpoints,24592
polc_partition,wire_length_um,444996
polc_partition_spares,bench_frame_cycles,2151
polc_partition_spares,bench_latency_cycles,115
polc_partition_spares,bench_workload_from_ns,15384
polc_partition_spares,bench_workload_to_ns,32973
polc_partition_spares,cell_area_um2,4445.38
polc_partition_spares,core_area_um2,47244.1
polc_partition_spares,die_area_um2,47716
polc_partition_spares,excepted_endpoints,0
polc_partition_spares,exceptions,2
polc_partition_spares,hold_slack_ns,0.00915
polc_partition_spares,period_ns,0.909
polc_partition_spares,power_mw,91.8179
polc_partition_spares,setup_slack_ns,0.030827
polc_partition_spares,synth_cells,23827
polc_partition_spares,timed_endpoints,24592
polc_partition_spares,wire_length_um,445340
polc_partition_strip,bench_frame_cycles,2151
polc_partition_strip,bench_latency_cycles,115
polc_partition_strip,bench_workload_from_ns,15384
polc_partition_strip,bench_workload_to_ns,32973
polc_partition_strip,cell_area_um2,4390.1
polc_partition_strip,core_area_um2,45223
polc_partition_strip,die_area_um2,45685.6
polc_partition_strip,excepted_endpoints,0
polc_partition_strip,exceptions,2
polc_partition_strip,hold_slack_ns,0.009468
polc_partition_strip,period_ns,0.909
polc_partition_strip,power_mw,91.8969
polc_partition_strip,setup_slack_ns,0.033788
polc_partition_strip,synth_cells,23827
polc_partition_strip,timed_endpoints,24592
polc_partition_strip,wire_length_um,477563
polc_partition_strip_spares,bench_frame_cycles,2151
polc_partition_strip_spares,bench_latency_cycles,115
polc_partition_strip_spares,bench_workload_from_ns,15384
polc_partition_strip_spares,bench_workload_to_ns,32973
polc_partition_strip_spares,cell_area_um2,4452.91
polc_partition_strip_spares,core_area_um2,45223
polc_partition_strip_spares,die_area_um2,45685.6
polc_partition_strip_spares,excepted_endpoints,0
polc_partition_strip_spares,exceptions,2
polc_partition_strip_spares,hold_slack_ns,0.009468
polc_partition_strip_spares,period_ns,0.909
polc_partition_strip_spares,power_mw,91.9007
polc_partition_strip_spares,setup_slack_ns,0.03371
polc_partition_strip_spares,synth_cells,23827
polc_partition_strip_spares,timed_endpoints,24592
polc_partition_strip_spares,wire_length_um,477909
polc_top,bench_frame_cycles,2151
polc_top,bench_latency_cycles,115
polc_top,bench_workload_from_ns,15384
polc_top,bench_workload_to_ns,32973
polc_top,cell_area_um2,4590.34
polc_top,core_area_um2,249831
polc_top,die_area_um2,250927
polc_top,excepted_endpoints,72
polc_top,exceptions,14
polc_top,hold_slack_ns,0.010025
polc_top,max_delays_ns,0.909
polc_top,period_ns,0.909
polc_top,power_mw,430.414
polc_top,setup_slack_ns,0.02638
polc_top,synth_cells,22278
polc_top,timed_endpoints,27222
polc_top,wire_length_um,612432
polc_top_eco1,bench_frame_cycles,2151
polc_top_eco1,bench_latency_cycles,115
polc_top_eco1,bench_workload_from_ns,15384
polc_top_eco1,bench_workload_to_ns,32973
polc_top_eco1,cell_area_um2,4657.38
polc_top_eco1,core_area_um2,249831
polc_top_eco1,die_area_um2,250927
polc_top_eco1,excepted_endpoints,72
polc_top_eco1,exceptions,14
polc_top_eco1,hold_slack_ns,0.009973
polc_top_eco1,max_delays_ns,0.909
polc_top_eco1,period_ns,0.909
polc_top_eco1,power_mw,429.427
polc_top_eco1,setup_slack_ns,0.026737
polc_top_eco1,synth_cells,22807
polc_top_eco1,timed_endpoints,27430
polc_top_eco1,wire_length_um,619850
polc_top_eco2,bench_frame_cycles,2151
polc_top_eco2,bench_latency_cycles,115
polc_top_eco2,bench_workload_from_ns,15384
polc_top_eco2,bench_workload_to_ns,32973
polc_top_eco2,cell_area_um2,4723.05
polc_top_eco2,core_area_um2,249831
polc_top_eco2,die_area_um2,250927
polc_top_eco2,excepted_endpoints,72
polc_top_eco2,exceptions,14
polc_top_eco2,hold_slack_ns,0.009998
polc_top_eco2,max_delays_ns,0.909
polc_top_eco2,period_ns,0.909
polc_top_eco2,power_mw,429.448
polc_top_eco2,setup_slack_ns,0.023162
polc_top_eco2,synth_cells,22828
polc_top_eco2,timed_endpoints,27430
polc_top_eco2,wire_length_um,621419
polc_top_spares,bench_frame_cycles,2151
polc_top_spares,bench_latency_cycles,115
polc_top_spares,bench_workload_from_ns,15384
polc_top_spares,bench_workload_to_ns,32973
polc_top_spares,cell_area_um2,4723.05
polc_top_spares,core_area_um2,249831
polc_top_spares,die_area_um2,250927
polc_top_spares,excepted_endpoints,72
polc_top_spares,exceptions,14
polc_top_spares,hold_slack_ns,0.009966
polc_top_spares,max_delays_ns,0.909
polc_top_spares,period_ns,0.909
polc_top_spares,power_mw,429.444
polc_top_spares,setup_slack_ns,0.026572
polc_top_spares,synth_cells,22807
polc_top_spares,timed_endpoints,27430
polc_top_spares,wire_length_um,620208
polc_top_strip,bench_frame_cycles,2151
polc_top_strip,bench_latency_cycles,115
polc_top_strip,bench_workload_from_ns,15384
polc_top_strip,bench_workload_to_ns,32973
polc_top_strip,cell_area_um2,4634.49
polc_top_strip,core_area_um2,239608
polc_top_strip,die_area_um2,240685
polc_top_strip,excepted_endpoints,72
polc_top_strip,exceptions,14
polc_top_strip,hold_slack_ns,0.009055
polc_top_strip,max_delays_ns,0.909
polc_top_strip,period_ns,0.909
polc_top_strip,power_mw,430.673
polc_top_strip,setup_slack_ns,0.054525
polc_top_strip,synth_cells,22278
polc_top_strip,timed_endpoints,27222
polc_top_strip,wire_length_um,594242
polc_top_strip_eco1,bench_frame_cycles,2151
polc_top_strip_eco1,bench_latency_cycles,115
polc_top_strip_eco1,bench_workload_from_ns,15384
polc_top_strip_eco1,bench_workload_to_ns,32973
polc_top_strip_eco1,cell_area_um2,4701.63
polc_top_strip_eco1,core_area_um2,239608
polc_top_strip_eco1,die_area_um2,240685
polc_top_strip_eco1,excepted_endpoints,72
polc_top_strip_eco1,exceptions,14
polc_top_strip_eco1,hold_slack_ns,0.009054
polc_top_strip_eco1,max_delays_ns,0.909
polc_top_strip_eco1,period_ns,0.909
polc_top_strip_eco1,power_mw,429.986
polc_top_strip_eco1,setup_slack_ns,0.04766
polc_top_strip_eco1,synth_cells,22807
polc_top_strip_eco1,timed_endpoints,27430
polc_top_strip_eco1,wire_length_um,602076
polc_top_strip_eco2,bench_frame_cycles,2151
polc_top_strip_eco2,bench_latency_cycles,115
polc_top_strip_eco2,bench_workload_from_ns,15384
polc_top_strip_eco2,bench_workload_to_ns,32973
polc_top_strip_eco2,cell_area_um2,4767.3
polc_top_strip_eco2,core_area_um2,239608
polc_top_strip_eco2,die_area_um2,240685
polc_top_strip_eco2,excepted_endpoints,72
polc_top_strip_eco2,exceptions,14
polc_top_strip_eco2,hold_slack_ns,0.009054
polc_top_strip_eco2,max_delays_ns,0.909
polc_top_strip_eco2,period_ns,0.909
polc_top_strip_eco2,power_mw,430.006
polc_top_strip_eco2,setup_slack_ns,0.043352
polc_top_strip_eco2,synth_cells,22828
polc_top_strip_eco2,timed_endpoints,27430
polc_top_strip_eco2,wire_length_um,603118
polc_top_strip_spares,bench_frame_cycles,2151
polc_top_strip_spares,bench_latency_cycles,115
polc_top_strip_spares,bench_workload_from_ns,15384
polc_top_strip_spares,bench_workload_to_ns,32973
polc_top_strip_spares,cell_area_um2,4767.3
polc_top_strip_spares,core_area_um2,239608
polc_top_strip_spares,die_area_um2,240685
polc_top_strip_spares,excepted_endpoints,72
polc_top_strip_spares,exceptions,14
polc_top_strip_spares,hold_slack_ns,0.009054
polc_top_strip_spares,max_delays_ns,0.909
polc_top_strip_spares,period_ns,0.909
polc_top_strip_spares,power_mw,430.004
polc_top_strip_spares,setup_slack_ns,0.04767
polc_top_strip_spares,synth_cells,22807
polc_top_strip_spares,timed_endpoints,27430
polc_top_strip_spares,wire_length_um,602433
