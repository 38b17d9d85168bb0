name,figure,value
tomato_sra,bench_mops,425.17
tomato_sra,bench_release_latency_cycles,10
tomato_sra,cell_area_um2,5121.74
tomato_sra,core_area_um2,35154.4
tomato_sra,die_area_um2,36840
tomato_sra,excepted_endpoints,1056
tomato_sra,exceptions,9
tomato_sra,hold_slack_ns,0.013882
tomato_sra,max_delays_ns,1.176
tomato_sra,period_ns,1.176
tomato_sra,power_mw,51.7047
tomato_sra,setup_slack_ns,0.054694
tomato_sra,synth_cells,24987
tomato_sra,timed_endpoints,29823
tomato_sra,wire_length_um,443511
tomato_sra_1g,bench_mops,500
tomato_sra_1g,bench_release_latency_cycles,10
tomato_sra_1g,cell_area_um2,5114.82
tomato_sra_1g,core_area_um2,35154.4
tomato_sra_1g,die_area_um2,36840
tomato_sra_1g,excepted_endpoints,1056
tomato_sra_1g,exceptions,9
tomato_sra_1g,hold_slack_ns,0.013233
tomato_sra_1g,max_delays_ns,1
tomato_sra_1g,period_ns,1
tomato_sra_1g,power_mw,60.4262
tomato_sra_1g,setup_slack_ns,0.028468
tomato_sra_1g,synth_cells,25355
tomato_sra_1g,timed_endpoints,29823
tomato_sra_1g,wire_length_um,439900
tomato_sra_1g_c,bench_mops,500
tomato_sra_1g_c,bench_release_latency_cycles,10
tomato_sra_1g_c,cell_area_um2,5114.82
tomato_sra_1g_c,core_area_um2,35154.4
tomato_sra_1g_c,die_area_um2,36840
tomato_sra_1g_c,excepted_endpoints,1056
tomato_sra_1g_c,exceptions,9
tomato_sra_1g_c,hold_slack_ns,0.01174
tomato_sra_1g_c,max_delays_ns,1
tomato_sra_1g_c,period_ns,1
tomato_sra_1g_c,power_mw,60.4282
tomato_sra_1g_c,setup_slack_ns,-0.154548
tomato_sra_1g_c,synth_cells,25273
tomato_sra_1g_c,timed_endpoints,29823
tomato_sra_1g_c,wire_length_um,440779
tomato_sra_1g_d,bench_mops,500
tomato_sra_1g_d,bench_release_latency_cycles,10
tomato_sra_1g_d,cell_area_um2,5137.25
tomato_sra_1g_d,core_area_um2,35154.4
tomato_sra_1g_d,die_area_um2,36840
tomato_sra_1g_d,excepted_endpoints,1056
tomato_sra_1g_d,exceptions,9
tomato_sra_1g_d,hold_slack_ns,0.013952
tomato_sra_1g_d,max_delays_ns,1
tomato_sra_1g_d,period_ns,1
tomato_sra_1g_d,power_mw,60.6212
tomato_sra_1g_d,setup_slack_ns,0.040741
tomato_sra_1g_d,synth_cells,25172
tomato_sra_1g_d,timed_endpoints,29947
tomato_sra_1g_d,wire_length_um,438722
tomato_sra_1g_e,bench_mops,500
tomato_sra_1g_e,bench_release_latency_cycles,10
tomato_sra_1g_e,cell_area_um2,5162.19
tomato_sra_1g_e,core_area_um2,35154.4
tomato_sra_1g_e,die_area_um2,36840
tomato_sra_1g_e,excepted_endpoints,1056
tomato_sra_1g_e,exceptions,9
tomato_sra_1g_e,hold_slack_ns,0.015664
tomato_sra_1g_e,max_delays_ns,1
tomato_sra_1g_e,period_ns,1
tomato_sra_1g_e,power_mw,60.4025
tomato_sra_1g_e,setup_slack_ns,0.044598
tomato_sra_1g_e,synth_cells,25720
tomato_sra_1g_e,timed_endpoints,29959
tomato_sra_1g_e,wire_length_um,442628
tomato_sra_b,bench_mops,425.17
tomato_sra_b,bench_release_latency_cycles,10
tomato_sra_b,cell_area_um2,5121.74
tomato_sra_b,core_area_um2,35154.4
tomato_sra_b,die_area_um2,36840
tomato_sra_b,excepted_endpoints,1056
tomato_sra_b,exceptions,9
tomato_sra_b,hold_slack_ns,0.01392
tomato_sra_b,max_delays_ns,1.176
tomato_sra_b,period_ns,1.176
tomato_sra_b,power_mw,51.7048
tomato_sra_b,setup_slack_ns,0.054694
tomato_sra_b,synth_cells,26113
tomato_sra_b,timed_endpoints,29823
tomato_sra_b,wire_length_um,443593
tomato_sra_c,bench_mops,425.17
tomato_sra_c,bench_release_latency_cycles,10
tomato_sra_c,cell_area_um2,5121.74
tomato_sra_c,core_area_um2,35154.4
tomato_sra_c,die_area_um2,36840
tomato_sra_c,excepted_endpoints,1056
tomato_sra_c,exceptions,9
tomato_sra_c,hold_slack_ns,0.013897
tomato_sra_c,max_delays_ns,1.176
tomato_sra_c,period_ns,1.176
tomato_sra_c,power_mw,51.7062
tomato_sra_c,setup_slack_ns,0.055362
tomato_sra_c,synth_cells,24821
tomato_sra_c,timed_endpoints,29823
tomato_sra_c,wire_length_um,444345
tomato_sra_e,bench_mops,425.17
tomato_sra_e,bench_release_latency_cycles,10
tomato_sra_e,cell_area_um2,5148.9
tomato_sra_e,core_area_um2,35154.4
tomato_sra_e,die_area_um2,36840
tomato_sra_e,excepted_endpoints,1056
tomato_sra_e,exceptions,9
tomato_sra_e,hold_slack_ns,0.012867
tomato_sra_e,max_delays_ns,1.176
tomato_sra_e,period_ns,1.176
tomato_sra_e,power_mw,51.6778
tomato_sra_e,setup_slack_ns,0.05006
tomato_sra_e,synth_cells,25129
tomato_sra_e,timed_endpoints,29959
tomato_sra_e,wire_length_um,443494
tomato_sra_narrow,bench_mops,425.17
tomato_sra_narrow,bench_release_latency_cycles,10
tomato_sra_narrow,cell_area_um2,5097.21
tomato_sra_narrow,core_area_um2,33363.2
tomato_sra_narrow,die_area_um2,34996.4
tomato_sra_narrow,excepted_endpoints,1056
tomato_sra_narrow,exceptions,9
tomato_sra_narrow,hold_slack_ns,0.012524
tomato_sra_narrow,max_delays_ns,1.176
tomato_sra_narrow,period_ns,1.176
tomato_sra_narrow,power_mw,51.6788
tomato_sra_narrow,setup_slack_ns,0.047837
tomato_sra_narrow,synth_cells,24987
tomato_sra_narrow,timed_endpoints,29823
tomato_sra_narrow,wire_length_um,440595
tomato_sra_narrow_1g,bench_mops,500
tomato_sra_narrow_1g,bench_release_latency_cycles,10
tomato_sra_narrow_1g,cell_area_um2,5122.1
tomato_sra_narrow_1g,core_area_um2,33363.2
tomato_sra_narrow_1g,die_area_um2,34996.4
tomato_sra_narrow_1g,excepted_endpoints,1056
tomato_sra_narrow_1g,exceptions,9
tomato_sra_narrow_1g,hold_slack_ns,0.015781
tomato_sra_narrow_1g,max_delays_ns,1
tomato_sra_narrow_1g,period_ns,1
tomato_sra_narrow_1g,power_mw,60.363
tomato_sra_narrow_1g,setup_slack_ns,0.015101
tomato_sra_narrow_1g,synth_cells,25355
tomato_sra_narrow_1g,timed_endpoints,29823
tomato_sra_narrow_1g,wire_length_um,440725
tomato_sra_narrow_1g_c,bench_mops,500
tomato_sra_narrow_1g_c,bench_release_latency_cycles,10
tomato_sra_narrow_1g_c,cell_area_um2,5122.1
tomato_sra_narrow_1g_c,core_area_um2,33363.2
tomato_sra_narrow_1g_c,die_area_um2,34996.4
tomato_sra_narrow_1g_c,excepted_endpoints,1056
tomato_sra_narrow_1g_c,exceptions,9
tomato_sra_narrow_1g_c,hold_slack_ns,0.015096
tomato_sra_narrow_1g_c,max_delays_ns,1
tomato_sra_narrow_1g_c,period_ns,1
tomato_sra_narrow_1g_c,power_mw,60.3658
tomato_sra_narrow_1g_c,setup_slack_ns,-0.120783
tomato_sra_narrow_1g_c,synth_cells,25273
tomato_sra_narrow_1g_c,timed_endpoints,29823
tomato_sra_narrow_1g_c,wire_length_um,441624
tomato_sra_narrow_1g_d,bench_mops,500
tomato_sra_narrow_1g_d,bench_release_latency_cycles,10
tomato_sra_narrow_1g_d,cell_area_um2,5136.61
tomato_sra_narrow_1g_d,core_area_um2,33363.2
tomato_sra_narrow_1g_d,die_area_um2,34996.4
tomato_sra_narrow_1g_d,excepted_endpoints,1056
tomato_sra_narrow_1g_d,exceptions,9
tomato_sra_narrow_1g_d,hold_slack_ns,0.015146
tomato_sra_narrow_1g_d,max_delays_ns,1
tomato_sra_narrow_1g_d,period_ns,1
tomato_sra_narrow_1g_d,power_mw,60.64
tomato_sra_narrow_1g_d,setup_slack_ns,0.045839
tomato_sra_narrow_1g_d,synth_cells,25172
tomato_sra_narrow_1g_d,timed_endpoints,29947
tomato_sra_narrow_1g_d,wire_length_um,447158
tomato_sra_narrow_1g_e,bench_mops,500
tomato_sra_narrow_1g_e,bench_release_latency_cycles,10
tomato_sra_narrow_1g_e,cell_area_um2,5172.07
tomato_sra_narrow_1g_e,core_area_um2,33363.2
tomato_sra_narrow_1g_e,die_area_um2,34996.4
tomato_sra_narrow_1g_e,excepted_endpoints,1056
tomato_sra_narrow_1g_e,exceptions,9
tomato_sra_narrow_1g_e,hold_slack_ns,0.0152
tomato_sra_narrow_1g_e,max_delays_ns,1
tomato_sra_narrow_1g_e,period_ns,1
tomato_sra_narrow_1g_e,power_mw,60.5107
tomato_sra_narrow_1g_e,setup_slack_ns,0.03534
tomato_sra_narrow_1g_e,synth_cells,25720
tomato_sra_narrow_1g_e,timed_endpoints,29959
tomato_sra_narrow_1g_e,wire_length_um,445710
tomato_sra_narrow_b,bench_mops,425.17
tomato_sra_narrow_b,bench_release_latency_cycles,10
tomato_sra_narrow_b,cell_area_um2,5097.21
tomato_sra_narrow_b,core_area_um2,33363.2
tomato_sra_narrow_b,die_area_um2,34996.4
tomato_sra_narrow_b,excepted_endpoints,1056
tomato_sra_narrow_b,exceptions,9
tomato_sra_narrow_b,hold_slack_ns,0.012524
tomato_sra_narrow_b,max_delays_ns,1.176
tomato_sra_narrow_b,period_ns,1.176
tomato_sra_narrow_b,power_mw,51.6789
tomato_sra_narrow_b,setup_slack_ns,0.047837
tomato_sra_narrow_b,synth_cells,26113
tomato_sra_narrow_b,timed_endpoints,29823
tomato_sra_narrow_b,wire_length_um,440664
tomato_sra_narrow_c,bench_mops,425.17
tomato_sra_narrow_c,bench_release_latency_cycles,10
tomato_sra_narrow_c,cell_area_um2,5097.21
tomato_sra_narrow_c,core_area_um2,33363.2
tomato_sra_narrow_c,die_area_um2,34996.4
tomato_sra_narrow_c,excepted_endpoints,1056
tomato_sra_narrow_c,exceptions,9
tomato_sra_narrow_c,hold_slack_ns,0.012482
tomato_sra_narrow_c,max_delays_ns,1.176
tomato_sra_narrow_c,period_ns,1.176
tomato_sra_narrow_c,power_mw,51.6816
tomato_sra_narrow_c,setup_slack_ns,0.02277
tomato_sra_narrow_c,synth_cells,24821
tomato_sra_narrow_c,timed_endpoints,29823
tomato_sra_narrow_c,wire_length_um,441422
tomato_sra_narrow_e,bench_mops,425.17
tomato_sra_narrow_e,bench_release_latency_cycles,10
tomato_sra_narrow_e,cell_area_um2,5179.05
tomato_sra_narrow_e,core_area_um2,33363.2
tomato_sra_narrow_e,die_area_um2,34996.4
tomato_sra_narrow_e,excepted_endpoints,1056
tomato_sra_narrow_e,exceptions,9
tomato_sra_narrow_e,hold_slack_ns,0.013591
tomato_sra_narrow_e,max_delays_ns,1.176
tomato_sra_narrow_e,period_ns,1.176
tomato_sra_narrow_e,power_mw,51.7128
tomato_sra_narrow_e,setup_slack_ns,0.047069
tomato_sra_narrow_e,synth_cells,25129
tomato_sra_narrow_e,timed_endpoints,29959
tomato_sra_narrow_e,wire_length_um,451921
