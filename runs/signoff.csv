name,figure,value
rxdec_lane,bench_aes128_gbps,52.86
rxdec_lane,bench_aes256_gbps,39
rxdec_lane,bench_idle_end_ns,37330.4
rxdec_lane,bench_idle_start_ns,32885.4
rxdec_lane,bench_load_end_ns,30893.2
rxdec_lane,bench_load_start_ns,7508.05
rxdec_lane,bench_packet_cycles,31
rxdec_lane,cell_area_um2,4529.8
rxdec_lane,core_area_um2,11123.7
rxdec_lane,die_area_um2,11417.7
rxdec_lane,excepted_endpoints,0
rxdec_lane,exceptions,1
rxdec_lane,hold_slack_ns,0.008166
rxdec_lane,period_ns,0.8889
rxdec_lane,power_mw,21.9686
rxdec_lane,setup_slack_ns,0.005709
rxdec_lane,synth_cells,28223
rxdec_lane,timed_endpoints,17745
rxdec_lane,wire_length_um,263679
rxdec_top,bench_aes128_gbps,52.86
rxdec_top,bench_aes256_gbps,39
rxdec_top,bench_idle_end_ns,37330.4
rxdec_top,bench_idle_start_ns,32885.4
rxdec_top,bench_load_end_ns,30893.2
rxdec_top,bench_load_start_ns,7508.05
rxdec_top,bench_packet_cycles,31
rxdec_top,cell_area_um2,9612.17
rxdec_top,core_area_um2,110205
rxdec_top,die_area_um2,113245
rxdec_top,excepted_endpoints,0
rxdec_top,exceptions,3
rxdec_top,hold_slack_ns,0.010002
rxdec_top,period_ns,0.8889
rxdec_top,power_mw,142.022
rxdec_top,setup_slack_ns,0.003875
rxdec_top,synth_cells,53548
rxdec_top,timed_endpoints,54621
rxdec_top,wire_length_um,911313
rxdec_top_short,bench_aes128_gbps,52.86
rxdec_top_short,bench_aes256_gbps,39
rxdec_top_short,bench_idle_end_ns,37330.4
rxdec_top_short,bench_idle_start_ns,32885.4
rxdec_top_short,bench_load_end_ns,30893.2
rxdec_top_short,bench_load_start_ns,7508.05
rxdec_top_short,bench_packet_cycles,31
rxdec_top_short,cell_area_um2,9517.88
rxdec_top_short,core_area_um2,97546.5
rxdec_top_short,die_area_um2,99655.7
rxdec_top_short,excepted_endpoints,0
rxdec_top_short,exceptions,3
rxdec_top_short,hold_slack_ns,0.009936
rxdec_top_short,period_ns,0.8889
rxdec_top_short,power_mw,141.642
rxdec_top_short,setup_slack_ns,0.004332
rxdec_top_short,synth_cells,53548
rxdec_top_short,timed_endpoints,54636
rxdec_top_short,wire_length_um,838684
