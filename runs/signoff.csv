name,figure,value
bandolier_scc,bench_cycles,17610
bandolier_scc,bench_ibc_direct16_cycles,79
bandolier_scc,bench_ibc_direct32_cycles,287
bandolier_scc,bench_ibc_prefetch16_cycles,66
bandolier_scc,bench_palette32_cycles,256
bandolier_scc,cell_area_um2,18166.5
bandolier_scc,core_area_um2,60169.7
bandolier_scc,die_area_um2,62325.9
bandolier_scc,excepted_endpoints,60
bandolier_scc,exceptions,3
bandolier_scc,hold_slack_ns,0.005604
bandolier_scc,max_delays_ns,0.5
bandolier_scc,period_ns,0.98
bandolier_scc,power_mw,145.183
bandolier_scc,setup_slack_ns,0.016272
bandolier_scc,synth_cells,95616
bandolier_scc,timed_endpoints,115467
bandolier_scc,wire_length_um,1.39287e+06
bandolier_scc_fast,bench_cycles,17610
bandolier_scc_fast,bench_ibc_direct16_cycles,79
bandolier_scc_fast,bench_ibc_direct32_cycles,287
bandolier_scc_fast,bench_ibc_prefetch16_cycles,66
bandolier_scc_fast,bench_palette32_cycles,256
bandolier_scc_fast,cell_area_um2,18188.6
bandolier_scc_fast,core_area_um2,60169.7
bandolier_scc_fast,die_area_um2,62325.9
bandolier_scc_fast,excepted_endpoints,60
bandolier_scc_fast,exceptions,3
bandolier_scc_fast,hold_slack_ns,0.006003
bandolier_scc_fast,max_delays_ns,0.5
bandolier_scc_fast,period_ns,0.943
bandolier_scc_fast,power_mw,148.551
bandolier_scc_fast,setup_slack_ns,0.001175
bandolier_scc_fast,synth_cells,95616
bandolier_scc_fast,timed_endpoints,115467
bandolier_scc_fast,wire_length_um,1.39402e+06
