name,figure,value
tomato_sra,bench_mops,425.17
tomato_sra,bench_release_latency_cycles,10
tomato_sra,cell_area_um2,5006.87
tomato_sra,core_area_um2,35154.4
tomato_sra,die_area_um2,36840
tomato_sra,excepted_endpoints,1056
tomato_sra,exceptions,9
tomato_sra,hold_slack_ns,0.013982
tomato_sra,max_delays_ns,1.176
tomato_sra,period_ns,1.176
tomato_sra,power_mw,51.4016
tomato_sra,setup_slack_ns,0.055782
tomato_sra,synth_cells,24987
tomato_sra,timed_endpoints,29823
tomato_sra,wire_length_um,441453
tomato_sra_narrow,bench_mops,425.17
tomato_sra_narrow,bench_release_latency_cycles,10
tomato_sra_narrow,cell_area_um2,4998.29
tomato_sra_narrow,core_area_um2,33363.2
tomato_sra_narrow,die_area_um2,34996.4
tomato_sra_narrow,excepted_endpoints,1056
tomato_sra_narrow,exceptions,9
tomato_sra_narrow,hold_slack_ns,0.013214
tomato_sra_narrow,max_delays_ns,1.176
tomato_sra_narrow,period_ns,1.176
tomato_sra_narrow,power_mw,51.4892
tomato_sra_narrow,setup_slack_ns,0.05921
tomato_sra_narrow,synth_cells,24987
tomato_sra_narrow,timed_endpoints,29823
tomato_sra_narrow,wire_length_um,439706
