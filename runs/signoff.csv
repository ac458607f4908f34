name,figure,value
cgra_tile,bench_cycles,31422
cgra_tile,bench_in_beats_per_cycle,1
cgra_tile,bench_ops_per_cycle,32
cgra_tile,bench_out_beats_per_cycle,1
cgra_tile,bench_workload_end_ns,31442.5
cgra_tile,bench_workload_start_ns,29813.7
cgra_tile,cell_area_um2,3706.7
cgra_tile,core_area_um2,5674.54
cgra_tile,die_area_um2,5715.36
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,3
cgra_tile,hold_slack_ns,0.001878
cgra_tile,period_ns,1.01725
cgra_tile,power_mw,2.27841
cgra_tile,setup_slack_ns,0.004382
cgra_tile,synth_cells,20050
cgra_tile,timed_endpoints,18850
cgra_tile,wire_length_um,144129
cgra_tile_1044,bench_cycles,32294
cgra_tile_1044,bench_in_beats_per_cycle,1
cgra_tile_1044,bench_ops_per_cycle,32
cgra_tile_1044,bench_out_beats_per_cycle,1
cgra_tile_1044,bench_workload_end_ns,30436.1
cgra_tile_1044,bench_workload_start_ns,28903.3
cgra_tile_1044,cell_area_um2,3706.7
cgra_tile_1044,core_area_um2,5674.54
cgra_tile_1044,die_area_um2,5715.36
cgra_tile_1044,excepted_endpoints,0
cgra_tile_1044,exceptions,3
cgra_tile_1044,hold_slack_ns,0.001878
cgra_tile_1044,period_ns,0.957414
cgra_tile_1044,power_mw,2.40613
cgra_tile_1044,setup_slack_ns,0.006272
cgra_tile_1044,synth_cells,20050
cgra_tile_1044,timed_endpoints,18850
cgra_tile_1044,wire_length_um,144129
cgra_tile_recovery,bench_cycles,32294
cgra_tile_recovery,bench_in_beats_per_cycle,1
cgra_tile_recovery,bench_ops_per_cycle,32
cgra_tile_recovery,bench_out_beats_per_cycle,1
cgra_tile_recovery,bench_workload_end_ns,30436.1
cgra_tile_recovery,bench_workload_start_ns,28903.3
cgra_tile_recovery,cell_area_um2,3706.7
cgra_tile_recovery,core_area_um2,5674.54
cgra_tile_recovery,die_area_um2,5715.36
cgra_tile_recovery,excepted_endpoints,0
cgra_tile_recovery,exceptions,3
cgra_tile_recovery,hold_slack_ns,0.00735
cgra_tile_recovery,period_ns,0.957414
cgra_tile_recovery,power_mw,2.33708
cgra_tile_recovery,setup_slack_ns,0.006437
cgra_tile_recovery,synth_cells,20050
cgra_tile_recovery,timed_endpoints,18850
cgra_tile_recovery,wire_length_um,144129
cgra_top,bench_cycles,31419
cgra_top,bench_in_beats_per_cycle,1
cgra_top,bench_ops_per_cycle,32
cgra_top,bench_out_beats_per_cycle,1
cgra_top,bench_workload_end_ns,31442.5
cgra_top,bench_workload_start_ns,29813.7
cgra_top,cell_area_um2,4408.76
cgra_top,core_area_um2,70416
cgra_top,die_area_um2,71049.9
cgra_top,excepted_endpoints,328
cgra_top,exceptions,12
cgra_top,hold_slack_ns,0.005952
cgra_top,max_delays_ns,11.0173
cgra_top,period_ns,1.01725
cgra_top,power_mw,143.38
cgra_top,setup_slack_ns,0.048213
cgra_top,synth_cells,26486
cgra_top,timed_endpoints,30806
cgra_top,wire_length_um,297981
cgra_top_1044,bench_cycles,32280
cgra_top_1044,bench_in_beats_per_cycle,1
cgra_top_1044,bench_ops_per_cycle,32
cgra_top_1044,bench_out_beats_per_cycle,1
cgra_top_1044,bench_workload_end_ns,30426.6
cgra_top_1044,bench_workload_start_ns,28893.8
cgra_top_1044,cell_area_um2,4408.76
cgra_top_1044,core_area_um2,70416
cgra_top_1044,die_area_um2,71049.9
cgra_top_1044,excepted_endpoints,328
cgra_top_1044,exceptions,12
cgra_top_1044,hold_slack_ns,0.005952
cgra_top_1044,max_delays_ns,10.9574
cgra_top_1044,period_ns,0.957414
cgra_top_1044,power_mw,149.933
cgra_top_1044,setup_slack_ns,0.00638
cgra_top_1044,synth_cells,26486
cgra_top_1044,timed_endpoints,30806
cgra_top_1044,wire_length_um,297981
cgra_top_eco,bench_cycles,31422
cgra_top_eco,bench_in_beats_per_cycle,1
cgra_top_eco,bench_ops_per_cycle,32
cgra_top_eco,bench_out_beats_per_cycle,1
cgra_top_eco,bench_workload_end_ns,31442.5
cgra_top_eco,bench_workload_start_ns,29813.7
cgra_top_eco,cell_area_um2,4394.81
cgra_top_eco,core_area_um2,70416
cgra_top_eco,die_area_um2,71049.9
cgra_top_eco,excepted_endpoints,328
cgra_top_eco,exceptions,12
cgra_top_eco,hold_slack_ns,0.005081
cgra_top_eco,max_delays_ns,11.0173
cgra_top_eco,period_ns,1.01725
cgra_top_eco,power_mw,143.214
cgra_top_eco,setup_slack_ns,0.068859
cgra_top_eco,synth_cells,26508
cgra_top_eco,timed_endpoints,30806
cgra_top_eco,wire_length_um,292990
cgra_top_recovery,bench_cycles,32294
cgra_top_recovery,bench_in_beats_per_cycle,1
cgra_top_recovery,bench_ops_per_cycle,32
cgra_top_recovery,bench_out_beats_per_cycle,1
cgra_top_recovery,bench_workload_end_ns,30436.1
cgra_top_recovery,bench_workload_start_ns,28903.3
cgra_top_recovery,cell_area_um2,4394.81
cgra_top_recovery,core_area_um2,70416
cgra_top_recovery,die_area_um2,71049.9
cgra_top_recovery,excepted_endpoints,328
cgra_top_recovery,exceptions,12
cgra_top_recovery,hold_slack_ns,0.012062
cgra_top_recovery,max_delays_ns,10.9574
cgra_top_recovery,own_power_mw,19.3736
cgra_top_recovery,period_ns,0.957414
cgra_top_recovery,power_mw,148.424
cgra_top_recovery,setup_slack_ns,0.010064
cgra_top_recovery,synth_cells,26508
cgra_top_recovery,timed_endpoints,30806
cgra_top_recovery,wire_length_um,292990
