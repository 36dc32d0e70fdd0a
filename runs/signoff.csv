name,figure,value
slice-a,bench_latency_cycles,48
slice-a,bench_latency_spread_cycles,0
slice-a,bench_mheaders_per_s,112.511
slice-a,cell_area_um2,1494.07
slice-a,core_area_um2,9563.55
slice-a,die_area_um2,9563.55
slice-a,excepted_endpoints,0
slice-a,exceptions,1
slice-a,hold_slack_ns,0.009353
slice-a,period_ns,1.111
slice-a,power_mw,55.9901
slice-a,setup_slack_ns,0.114467
slice-a,synth_cells,6592
slice-a,timed_endpoints,12311
slice-a,wire_length_um,96102.6
slice-b,bench_latency_cycles,48
slice-b,bench_latency_spread_cycles,0
slice-b,bench_mheaders_per_s,112.511
slice-b,cell_area_um2,1469.58
slice-b,core_area_um2,9080.19
slice-b,die_area_um2,9080.19
slice-b,excepted_endpoints,0
slice-b,exceptions,1
slice-b,hold_slack_ns,0.011932
slice-b,period_ns,1.111
slice-b,power_mw,55.9687
slice-b,setup_slack_ns,0.158481
slice-b,synth_cells,6592
slice-b,timed_endpoints,12311
slice-b,wire_length_um,96539.3
top-a,bench_latency_cycles,50
top-a,bench_latency_spread_cycles,0
top-a,bench_mheaders_per_s,675.07
top-a,bench_steady_end_ns,43810
top-a,bench_steady_start_ns,34914
top-a,cell_area_um2,2599.56
top-a,core_area_um2,72600.2
top-a,die_area_um2,72600.2
top-a,excepted_endpoints,340
top-a,exceptions,5
top-a,hold_slack_ns,0.012468
top-a,max_delays_ns,1
top-a,period_ns,1.111
top-a,power_mw,337.379
top-a,setup_slack_ns,0.132698
top-a,synth_cells,11025
top-a,timed_endpoints,17931
top-a,wire_length_um,249909
top-b,bench_latency_cycles,50
top-b,bench_latency_spread_cycles,0
top-b,bench_mheaders_per_s,675.07
top-b,bench_steady_end_ns,43810
top-b,bench_steady_start_ns,34914
top-b,cell_area_um2,2603.64
top-b,core_area_um2,69566.2
top-b,die_area_um2,69566.2
top-b,excepted_endpoints,340
top-b,exceptions,5
top-b,hold_slack_ns,0.012495
top-b,max_delays_ns,1
top-b,period_ns,1.111
top-b,power_mw,337.241
top-b,setup_slack_ns,0.156771
top-b,synth_cells,11025
top-b,timed_endpoints,17931
top-b,wire_length_um,250980
