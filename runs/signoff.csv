name,figure,value
banchory_mc,bench_bipred16_cycles,240
banchory_mc,bench_cycles,11042
banchory_mc,bench_list1_latency_cycles,33
banchory_mc,cell_area_um2,12141.7
banchory_mc,core_area_um2,36131
banchory_mc,die_area_um2,36960.3
banchory_mc,excepted_endpoints,31617
banchory_mc,exceptions,10
banchory_mc,hold_slack_ns,0.005991
banchory_mc,max_delays_ns,37.6664
banchory_mc,period_ns,0.8888
banchory_mc,power_mw,66.632
banchory_mc,setup_slack_ns,0.034614
banchory_mc,synth_cells,64493
banchory_mc,timed_endpoints,78192
banchory_mc,wire_length_um,440868
banchory_mc_eco,bench_bipred16_cycles,240
banchory_mc_eco,bench_cycles,11042
banchory_mc_eco,bench_list1_latency_cycles,33
banchory_mc_eco,cell_area_um2,12141.7
banchory_mc_eco,core_area_um2,36131
banchory_mc_eco,die_area_um2,36960.3
banchory_mc_eco,excepted_endpoints,31617
banchory_mc_eco,exceptions,10
banchory_mc_eco,hold_slack_ns,0.006672
banchory_mc_eco,max_delays_ns,37.6664
banchory_mc_eco,period_ns,0.8888
banchory_mc_eco,power_mw,66.4506
banchory_mc_eco,setup_slack_ns,0.014949
banchory_mc_eco,synth_cells,64493
banchory_mc_eco,timed_endpoints,78192
banchory_mc_eco,wire_length_um,440868
