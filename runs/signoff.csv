name,figure,value
banchory_mc,bench_bipred16_cycles,240
banchory_mc,bench_cycles,11042
banchory_mc,bench_list1_latency_cycles,33
banchory_mc,cell_area_um2,12475
banchory_mc,core_area_um2,36131
banchory_mc,die_area_um2,36960.3
banchory_mc,excepted_endpoints,31877
banchory_mc,exceptions,11
banchory_mc,hold_slack_ns,0.005291
banchory_mc,max_delays_ns,37.6664
banchory_mc,period_ns,0.8888
banchory_mc,power_mw,66.8395
banchory_mc,setup_slack_ns,0.028126
banchory_mc,synth_cells,65200
banchory_mc,timed_endpoints,78916
banchory_mc,wire_length_um,449977
banchory_mc_1250,bench_bipred16_cycles,240
banchory_mc_1250,bench_cycles,11106
banchory_mc_1250,bench_list1_latency_cycles,33
banchory_mc_1250,cell_area_um2,12597.5
banchory_mc_1250,core_area_um2,36131
banchory_mc_1250,die_area_um2,36960.3
banchory_mc_1250,excepted_endpoints,31877
banchory_mc_1250,exceptions,11
banchory_mc_1250,hold_slack_ns,0.005366
banchory_mc_1250,max_delays_ns,37.4
banchory_mc_1250,period_ns,0.8
banchory_mc_1250,power_mw,75.2171
banchory_mc_1250,setup_slack_ns,0.020898
banchory_mc_1250,synth_cells,67532
banchory_mc_1250,timed_endpoints,78916
banchory_mc_1250,wire_length_um,453402
banchory_mc_1250_eco,bench_bipred16_cycles,240
banchory_mc_1250_eco,bench_cycles,11106
banchory_mc_1250_eco,bench_list1_latency_cycles,33
banchory_mc_1250_eco,cell_area_um2,12597.5
banchory_mc_1250_eco,core_area_um2,36131
banchory_mc_1250_eco,die_area_um2,36960.3
banchory_mc_1250_eco,excepted_endpoints,31877
banchory_mc_1250_eco,exceptions,11
banchory_mc_1250_eco,hold_slack_ns,0.00418
banchory_mc_1250_eco,max_delays_ns,37.4
banchory_mc_1250_eco,period_ns,0.8
banchory_mc_1250_eco,power_mw,74.8628
banchory_mc_1250_eco,setup_slack_ns,0.012458
banchory_mc_1250_eco,synth_cells,67532
banchory_mc_1250_eco,timed_endpoints,78916
banchory_mc_1250_eco,wire_length_um,453402
banchory_mc_1250_metal,bench_bipred16_cycles,240
banchory_mc_1250_metal,bench_cycles,11106
banchory_mc_1250_metal,bench_list1_latency_cycles,33
banchory_mc_1250_metal,cell_area_um2,12597.5
banchory_mc_1250_metal,core_area_um2,36131
banchory_mc_1250_metal,die_area_um2,36960.3
banchory_mc_1250_metal,excepted_endpoints,31895
banchory_mc_1250_metal,exceptions,11
banchory_mc_1250_metal,hold_slack_ns,0.00418
banchory_mc_1250_metal,max_delays_ns,37.4
banchory_mc_1250_metal,period_ns,0.8
banchory_mc_1250_metal,power_mw,74.8651
banchory_mc_1250_metal,setup_slack_ns,0.012458
banchory_mc_1250_metal,synth_cells,67577
banchory_mc_1250_metal,timed_endpoints,78932
banchory_mc_1250_metal,wire_length_um,454208
banchory_mc_eco,bench_bipred16_cycles,240
banchory_mc_eco,bench_cycles,11042
banchory_mc_eco,bench_list1_latency_cycles,33
banchory_mc_eco,cell_area_um2,12475
banchory_mc_eco,core_area_um2,36131
banchory_mc_eco,die_area_um2,36960.3
banchory_mc_eco,excepted_endpoints,31877
banchory_mc_eco,exceptions,11
banchory_mc_eco,hold_slack_ns,0.006523
banchory_mc_eco,max_delays_ns,37.6664
banchory_mc_eco,period_ns,0.8888
banchory_mc_eco,power_mw,66.5646
banchory_mc_eco,setup_slack_ns,0.012738
banchory_mc_eco,synth_cells,65200
banchory_mc_eco,timed_endpoints,78916
banchory_mc_eco,wire_length_um,449977
banchory_mc_metal,bench_bipred16_cycles,240
banchory_mc_metal,bench_cycles,11042
banchory_mc_metal,bench_list1_latency_cycles,33
banchory_mc_metal,cell_area_um2,12475
banchory_mc_metal,core_area_um2,36131
banchory_mc_metal,die_area_um2,36960.3
banchory_mc_metal,excepted_endpoints,31895
banchory_mc_metal,exceptions,11
banchory_mc_metal,hold_slack_ns,0.006458
banchory_mc_metal,max_delays_ns,37.6664
banchory_mc_metal,period_ns,0.8888
banchory_mc_metal,power_mw,66.5671
banchory_mc_metal,setup_slack_ns,0.012738
banchory_mc_metal,synth_cells,65245
banchory_mc_metal,timed_endpoints,78932
banchory_mc_metal,wire_length_um,450749
