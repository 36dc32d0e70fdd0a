name,figure,value
slice-a,bench_latency_cycles,48
slice-a,bench_latency_spread_cycles,0
slice-a,bench_mheaders_per_s,112.511
slice-a,cell_area_um2,1515.45
slice-a,core_area_um2,9563.55
slice-a,die_area_um2,9563.55
slice-a,excepted_endpoints,0
slice-a,exceptions,1
slice-a,hold_slack_ns,0.012557
slice-a,period_ns,1.111
slice-a,power_mw,55.9445
slice-a,setup_slack_ns,0.087963
slice-a,synth_cells,6592
slice-a,timed_endpoints,12311
slice-a,wire_length_um,92900.4
top-a,bench_latency_cycles,50
top-a,bench_latency_spread_cycles,0
top-a,bench_mheaders_per_s,675.07
top-a,bench_steady_end_ns,43810
top-a,bench_steady_start_ns,34914
top-a,cell_area_um2,2816.91
top-a,core_area_um2,72600.2
top-a,die_area_um2,72600.2
top-a,excepted_endpoints,340
top-a,exceptions,5
top-a,hold_slack_ns,0.013419
top-a,max_delays_ns,1
top-a,period_ns,1.111
top-a,power_mw,337.039
top-a,setup_slack_ns,0.1034
top-a,synth_cells,13126
top-a,timed_endpoints,17891
top-a,wire_length_um,264714
