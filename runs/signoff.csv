name,figure,value
gfd_bank,bench_latency_bank0_cycles,12
gfd_bank,bench_latency_bank1_cycles,12
gfd_bank,bench_latency_bank2_cycles,12
gfd_bank,bench_latency_bank3_cycles,12
gfd_bank,bench_latency_bank4_cycles,12
gfd_bank,bench_latency_bank5_cycles,12
gfd_bank,bench_latency_bank6_cycles,12
gfd_bank,bench_latency_bank7_cycles,12
gfd_bank,bench_latency_cycles,12
gfd_bank,bench_random_requests_per_kcycle,2638
gfd_bank,bench_requests_per_kcycle,3871
gfd_bank,cell_area_um2,4332.55
gfd_bank,core_area_um2,16485.8
gfd_bank,die_area_um2,17052
gfd_bank,excepted_endpoints,0
gfd_bank,exceptions,2
gfd_bank,hold_slack_ns,0.005004
gfd_bank,period_ns,1
gfd_bank,power_mw,25.0886
gfd_bank,setup_slack_ns,0.010505
gfd_bank,synth_cells,23134
gfd_bank,timed_endpoints,24142
gfd_bank,wire_length_um,183306
gfd_top,bench_latency_bank0_cycles,12
gfd_top,bench_latency_bank1_cycles,12
gfd_top,bench_latency_bank2_cycles,12
gfd_top,bench_latency_bank3_cycles,12
gfd_top,bench_latency_bank4_cycles,12
gfd_top,bench_latency_bank5_cycles,12
gfd_top,bench_latency_bank6_cycles,12
gfd_top,bench_latency_bank7_cycles,12
gfd_top,bench_latency_cycles,12
gfd_top,bench_random_requests_per_kcycle,2638
gfd_top,bench_requests_per_kcycle,3871
gfd_top,cell_area_um2,9651.6
gfd_top,core_area_um2,178367
gfd_top,die_area_um2,180527
gfd_top,excepted_endpoints,364
gfd_top,exceptions,8
gfd_top,hold_slack_ns,0.008006
gfd_top,max_delays_ns,1
gfd_top,period_ns,1
gfd_top,power_mw,220.046
gfd_top,setup_slack_ns,0.019976
gfd_top,synth_cells,48101
gfd_top,timed_endpoints,59320
gfd_top,wire_length_um,867382
