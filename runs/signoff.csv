name,figure,value
pre_sketch,bench_lookup_latency,15
pre_sketch,bench_mops,1000
pre_sketch,cell_area_um2,3912.73
pre_sketch,core_area_um2,12405.9
pre_sketch,die_area_um2,12920.8
pre_sketch,excepted_endpoints,0
pre_sketch,exceptions,3
pre_sketch,hold_slack_ns,0.002647
pre_sketch,period_ns,1
pre_sketch,power_mw,71.6107
pre_sketch,setup_slack_ns,0.018072
pre_sketch,synth_cells,24564
pre_sketch,timed_endpoints,23547
pre_sketch,wire_length_um,193462
pre_sketch-rev1,bench_lookup_latency,15
pre_sketch-rev1,bench_mops,1000
pre_sketch-rev1,cell_area_um2,3943.61
pre_sketch-rev1,core_area_um2,12405.9
pre_sketch-rev1,die_area_um2,12920.8
pre_sketch-rev1,excepted_endpoints,0
pre_sketch-rev1,exceptions,3
pre_sketch-rev1,hold_slack_ns,0.007136
pre_sketch-rev1,period_ns,1
pre_sketch-rev1,power_mw,72.4364
pre_sketch-rev1,setup_slack_ns,0.017797
pre_sketch-rev1,synth_cells,25234
pre_sketch-rev1,timed_endpoints,23617
pre_sketch-rev1,wire_length_um,196057
wolffish_pre,bench_lookup_latency,15
wolffish_pre,bench_mops,1000
wolffish_pre,cell_area_um2,1652.05
wolffish_pre,core_area_um2,73109.1
wolffish_pre,die_area_um2,73526.9
wolffish_pre,excepted_endpoints,88
wolffish_pre,exceptions,19
wolffish_pre,hold_slack_ns,0.008946
wolffish_pre,max_delays_ns,1
wolffish_pre,period_ns,1
wolffish_pre,power_mw,311.312
wolffish_pre,setup_slack_ns,0.027704
wolffish_pre,synth_cells,7134
wolffish_pre,timed_endpoints,11033
wolffish_pre,wire_length_um,170426
wolffish_pre-rev1,bench_lookup_latency,15
wolffish_pre-rev1,bench_mops,1000
wolffish_pre-rev1,cell_area_um2,1669.6
wolffish_pre-rev1,core_area_um2,73109.1
wolffish_pre-rev1,die_area_um2,73526.9
wolffish_pre-rev1,excepted_endpoints,88
wolffish_pre-rev1,exceptions,19
wolffish_pre-rev1,hold_slack_ns,0.008805
wolffish_pre-rev1,max_delays_ns,1
wolffish_pre-rev1,period_ns,1
wolffish_pre-rev1,power_mw,314.787
wolffish_pre-rev1,setup_slack_ns,0.024541
wolffish_pre-rev1,synth_cells,7208
wolffish_pre-rev1,timed_endpoints,11053
wolffish_pre-rev1,wire_length_um,173514
