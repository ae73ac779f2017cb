name,figure,value
bandolier_scc,bench_cycles,17688
bandolier_scc,bench_ibc_direct16_cycles,79
bandolier_scc,bench_ibc_direct32_cycles,287
bandolier_scc,bench_ibc_prefetch16_cycles,66
bandolier_scc,bench_palette32_cycles,256
bandolier_scc,cell_area_um2,16965.6
bandolier_scc,core_area_um2,60192.9
bandolier_scc,die_area_um2,62349.6
bandolier_scc,synth_cells,95396
bandolier_scc,wire_length_um,0
