name,figure,value
smem_bank_group,bench_load_latency_cycles,11
smem_bank_group,bench_peak_load_bytes_per_cycle,128
smem_bank_group,cell_area_um2,3693.62
smem_bank_group,core_area_um2,11738.2
smem_bank_group,die_area_um2,12216.6
smem_bank_group,excepted_endpoints,0
smem_bank_group,exceptions,1
smem_bank_group,hold_slack_ns,-0.004398
smem_bank_group,period_ns,1
smem_bank_group,power_mw,41.3951
smem_bank_group,setup_slack_ns,-0.135514
smem_bank_group,synth_cells,22953
smem_bank_group,timed_endpoints,15721
smem_bank_group,wire_length_um,668696
smem_collector,bench_load_latency_cycles,11
smem_collector,bench_peak_load_bytes_per_cycle,128
smem_collector,cell_area_um2,5722.72
smem_collector,core_area_um2,14386.2
smem_collector,die_area_um2,14935.5
smem_collector,excepted_endpoints,0
smem_collector,exceptions,1
smem_collector,hold_slack_ns,-0.00277
smem_collector,period_ns,1
smem_collector,power_mw,116.895
smem_collector,setup_slack_ns,-0.127899
smem_collector,synth_cells,23567
smem_collector,timed_endpoints,47449
smem_collector,wire_length_um,851463
smem_top,bench_load_latency_cycles,11
smem_top,bench_peak_load_bytes_per_cycle,128
smem_top,cell_area_um2,4233.87
smem_top,core_area_um2,81755.3
smem_top,die_area_um2,83767.7
smem_top,excepted_endpoints,4014
smem_top,exceptions,8
smem_top,hold_slack_ns,7.1e-05
smem_top,max_delays_ns,1
smem_top,period_ns,1
smem_top,power_mw,290.417
smem_top,setup_slack_ns,-0.030772
smem_top,synth_cells,19576
smem_top,timed_endpoints,40312
smem_top,wire_length_um,535488
smem_top_eco,bench_load_latency_cycles,11
smem_top_eco,bench_peak_load_bytes_per_cycle,128
smem_top_eco,cell_area_um2,4237.31
smem_top_eco,core_area_um2,81755.3
smem_top_eco,die_area_um2,83767.7
smem_top_eco,excepted_endpoints,4014
smem_top_eco,exceptions,8
smem_top_eco,hold_slack_ns,0.000112
smem_top_eco,max_delays_ns,1
smem_top_eco,period_ns,1
smem_top_eco,power_mw,290.357
smem_top_eco,setup_slack_ns,-0.029838
smem_top_eco,synth_cells,19515
smem_top_eco,timed_endpoints,40314
smem_top_eco,wire_length_um,539273
smem_top_status,bench_load_latency_cycles,11
smem_top_status,bench_peak_load_bytes_per_cycle,128
smem_top_status,cell_area_um2,4254.27
smem_top_status,core_area_um2,81755.3
smem_top_status,die_area_um2,83767.7
smem_top_status,excepted_endpoints,4039
smem_top_status,exceptions,8
smem_top_status,hold_slack_ns,0.003065
smem_top_status,max_delays_ns,1
smem_top_status,period_ns,1
smem_top_status,power_mw,290.391
smem_top_status,setup_slack_ns,0.015818
smem_top_status,synth_cells,19772
smem_top_status,timed_endpoints,40397
smem_top_status,wire_length_um,547220
