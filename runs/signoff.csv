name,figure,value
hosho_ipp,bench_cycles,3110
hosho_ipp,bench_header_interval_cycles,2
hosho_ipp,bench_header_latency_cycles,29
hosho_ipp,cell_area_um2,10952.3
hosho_ipp,core_area_um2,33827.5
hosho_ipp,die_area_um2,35285
hosho_ipp,excepted_endpoints,1564
hosho_ipp,exceptions,16
hosho_ipp,hold_slack_ns,0.003991
hosho_ipp,max_delays_ns,1
hosho_ipp,period_ns,1
hosho_ipp,power_mw,58.7863
hosho_ipp,setup_slack_ns,0.006943
hosho_ipp,synth_cells,60559
hosho_ipp,timed_endpoints,67534
hosho_ipp,wire_length_um,660395
hosho_ipp_b,bench_cycles,3110
hosho_ipp_b,bench_header_interval_cycles,2
hosho_ipp_b,bench_header_latency_cycles,29
hosho_ipp_b,cell_area_um2,11108.4
hosho_ipp_b,core_area_um2,28854.4
hosho_ipp_b,die_area_um2,29949.4
hosho_ipp_b,excepted_endpoints,1564
hosho_ipp_b,exceptions,16
hosho_ipp_b,hold_slack_ns,0.004302
hosho_ipp_b,max_delays_ns,1
hosho_ipp_b,period_ns,1
hosho_ipp_b,power_mw,57.803
hosho_ipp_b,setup_slack_ns,0.015927
hosho_ipp_b,synth_cells,60874
hosho_ipp_b,timed_endpoints,67894
hosho_ipp_b,wire_length_um,639105
hosho_ipp_eco1,bench_cycles,3110
hosho_ipp_eco1,bench_header_interval_cycles,2
hosho_ipp_eco1,bench_header_latency_cycles,29
hosho_ipp_eco1,cell_area_um2,10952.8
hosho_ipp_eco1,core_area_um2,33827.5
hosho_ipp_eco1,die_area_um2,35285
hosho_ipp_eco1,excepted_endpoints,1564
hosho_ipp_eco1,exceptions,16
hosho_ipp_eco1,hold_slack_ns,0.004006
hosho_ipp_eco1,max_delays_ns,1
hosho_ipp_eco1,period_ns,1
hosho_ipp_eco1,power_mw,57.8506
hosho_ipp_eco1,setup_slack_ns,0.002384
hosho_ipp_eco1,synth_cells,60459
hosho_ipp_eco1,timed_endpoints,67534
hosho_ipp_eco1,wire_length_um,661208
hosho_ipp_eco2,bench_cycles,3110
hosho_ipp_eco2,bench_header_interval_cycles,2
hosho_ipp_eco2,bench_header_latency_cycles,29
hosho_ipp_eco2,cell_area_um2,10982.7
hosho_ipp_eco2,core_area_um2,33827.5
hosho_ipp_eco2,die_area_um2,35285
hosho_ipp_eco2,excepted_endpoints,1564
hosho_ipp_eco2,exceptions,16
hosho_ipp_eco2,hold_slack_ns,0.002031
hosho_ipp_eco2,max_delays_ns,1
hosho_ipp_eco2,period_ns,1
hosho_ipp_eco2,power_mw,57.9543
hosho_ipp_eco2,setup_slack_ns,0.005901
hosho_ipp_eco2,synth_cells,60874
hosho_ipp_eco2,timed_endpoints,67726
hosho_ipp_eco2,wire_length_um,664819
