name,figure,value
slice-a,bench_latency_cycles,48
slice-a,bench_latency_spread_cycles,0
slice-a,bench_mheaders_per_s,112.511
slice-a,cell_area_um2,1437.17
slice-a,core_area_um2,9563.55
slice-a,die_area_um2,9563.55
slice-a,excepted_endpoints,0
slice-a,exceptions,1
slice-a,hold_slack_ns,0.011492
slice-a,period_ns,1.111
slice-a,power_mw,55.9064
slice-a,setup_slack_ns,0.155376
slice-a,synth_cells,6592
slice-a,timed_endpoints,12311
slice-a,wire_length_um,97995.4
slice-b,bench_latency_cycles,48
slice-b,bench_latency_spread_cycles,0
slice-b,bench_mheaders_per_s,112.511
slice-b,cell_area_um2,1427.69
slice-b,core_area_um2,9080.19
slice-b,die_area_um2,9080.19
slice-b,excepted_endpoints,0
slice-b,exceptions,1
slice-b,hold_slack_ns,0.011213
slice-b,period_ns,1.111
slice-b,power_mw,55.9131
slice-b,setup_slack_ns,0.131498
slice-b,synth_cells,6592
slice-b,timed_endpoints,12311
slice-b,wire_length_um,96887
slice1000-a,bench_latency_cycles,48
slice1000-a,bench_latency_spread_cycles,0
slice1000-a,bench_mheaders_per_s,125
slice1000-a,cell_area_um2,1437.17
slice1000-a,core_area_um2,9563.55
slice1000-a,die_area_um2,9563.55
slice1000-a,excepted_endpoints,0
slice1000-a,exceptions,1
slice1000-a,hold_slack_ns,0.011492
slice1000-a,period_ns,1
slice1000-a,power_mw,62.0187
slice1000-a,setup_slack_ns,0.096877
slice1000-a,synth_cells,6592
slice1000-a,timed_endpoints,12311
slice1000-a,wire_length_um,97995.4
slice1000-b,bench_latency_cycles,48
slice1000-b,bench_latency_spread_cycles,0
slice1000-b,bench_mheaders_per_s,125
slice1000-b,cell_area_um2,1427.69
slice1000-b,core_area_um2,9080.19
slice1000-b,die_area_um2,9080.19
slice1000-b,excepted_endpoints,0
slice1000-b,exceptions,1
slice1000-b,hold_slack_ns,0.011213
slice1000-b,period_ns,1
slice1000-b,power_mw,62.0262
slice1000-b,setup_slack_ns,0.090317
slice1000-b,synth_cells,6592
slice1000-b,timed_endpoints,12311
slice1000-b,wire_length_um,96887
top-a,bench_latency_cycles,50
top-a,bench_latency_spread_cycles,0
top-a,bench_mheaders_per_s,675.07
top-a,bench_steady_end_ns,43810
top-a,bench_steady_start_ns,34914
top-a,cell_area_um2,2486.78
top-a,core_area_um2,72600.2
top-a,die_area_um2,72600.2
top-a,excepted_endpoints,340
top-a,exceptions,5
top-a,hold_slack_ns,0.013139
top-a,max_delays_ns,1
top-a,period_ns,1.111
top-a,power_mw,336.93
top-a,setup_slack_ns,0.180029
top-a,synth_cells,11025
top-a,timed_endpoints,17931
top-a,wire_length_um,254305
top-b,bench_latency_cycles,50
top-b,bench_latency_spread_cycles,0
top-b,bench_mheaders_per_s,675.07
top-b,bench_steady_end_ns,43810
top-b,bench_steady_start_ns,34914
top-b,cell_area_um2,2528
top-b,core_area_um2,69566.2
top-b,die_area_um2,69566.2
top-b,excepted_endpoints,340
top-b,exceptions,5
top-b,hold_slack_ns,0.012928
top-b,max_delays_ns,1
top-b,period_ns,1.111
top-b,power_mw,337.026
top-b,setup_slack_ns,0.174005
top-b,synth_cells,11025
top-b,timed_endpoints,17931
top-b,wire_length_um,256570
top1000-a,bench_latency_cycles,50
top1000-a,bench_latency_spread_cycles,0
top1000-a,bench_mheaders_per_s,750
top1000-a,bench_steady_end_ns,42821.5
top1000-a,bench_steady_start_ns,34821.5
top1000-a,cell_area_um2,2486.78
top1000-a,core_area_um2,72600.2
top1000-a,die_area_um2,72600.2
top1000-a,excepted_endpoints,340
top1000-a,exceptions,5
top1000-a,hold_slack_ns,0.013139
top1000-a,max_delays_ns,1
top1000-a,period_ns,1
top1000-a,power_mw,373.759
top1000-a,setup_slack_ns,0.069029
top1000-a,synth_cells,11025
top1000-a,timed_endpoints,17931
top1000-a,wire_length_um,254305
top1000-b,bench_latency_cycles,50
top1000-b,bench_latency_spread_cycles,0
top1000-b,bench_mheaders_per_s,750
top1000-b,bench_steady_end_ns,42821.5
top1000-b,bench_steady_start_ns,34821.5
top1000-b,cell_area_um2,2528
top1000-b,core_area_um2,69566.2
top1000-b,die_area_um2,69566.2
top1000-b,excepted_endpoints,340
top1000-b,exceptions,5
top1000-b,hold_slack_ns,0.012928
top1000-b,max_delays_ns,1
top1000-b,period_ns,1
top1000-b,power_mw,373.866
top1000-b,setup_slack_ns,0.063005
top1000-b,synth_cells,11025
top1000-b,timed_endpoints,17931
top1000-b,wire_length_um,256570
