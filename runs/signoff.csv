name,figure,value
context_partition,bench_lb_reads_per_cycle,3.491
context_partition,bench_read_latency_cycles,7
context_partition,bench_window_end_ns,45476.7
context_partition,bench_window_start_ns,2686.3
context_partition,cell_area_um2,1.108e+06
context_partition,core_area_um2,1.52369e+06
context_partition,die_area_um2,1.57914e+06
context_partition,excepted_endpoints,0
context_partition,exceptions,6
context_partition,hold_slack_ns,0.012155
context_partition,period_ns,7.27
context_partition,power_mw,90.1329
context_partition,setup_slack_ns,-1.02126
context_partition,synth_cells,49032
context_partition,timed_endpoints,52185
context_partition,wire_length_um,4.15391e+06
context_top,bench_lb_reads_per_cycle,0.262
context_top,bench_read_latency_cycles,7
context_top,bench_window_end_ns,120169
context_top,bench_window_start_ns,10466.3
