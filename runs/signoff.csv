name,figure,value
pau,bench_block_cycles,546
pau,cell_area_um2,6443.54
pau,core_area_um2,39003.2
pau,die_area_um2,40764.7
pau,excepted_endpoints,12
pau,exceptions,3
pau,frame_ms,1.9656
pau,hold_slack_ns,0.012353
pau,max_delays_ns,1
pau,period_ns,1
pau,power_mw,92.2834
pau,setup_slack_ns,0.041502
pau,synth_cells,30997
pau,timed_endpoints,39042
pau,wire_length_um,337442
pau_compact,bench_block_cycles,546
pau_compact,cell_area_um2,6522.48
pau_compact,core_area_um2,29863.9
pau_compact,die_area_um2,31408
pau_compact,excepted_endpoints,12
pau_compact,exceptions,3
pau_compact,frame_ms,1.9656
pau_compact,hold_slack_ns,0.013126
pau_compact,max_delays_ns,1
pau_compact,period_ns,1
pau_compact,power_mw,92.2172
pau_compact,setup_slack_ns,0.052695
pau_compact,synth_cells,30997
pau_compact,timed_endpoints,39042
pau_compact,wire_length_um,342944
pau_compact_eco,bench_block_cycles,546
pau_compact_eco,cell_area_um2,6524.29
pau_compact_eco,core_area_um2,29863.9
pau_compact_eco,die_area_um2,31408
pau_compact_eco,excepted_endpoints,72
pau_compact_eco,exceptions,7
pau_compact_eco,frame_ms,1.9656
pau_compact_eco,hold_slack_ns,0.013123
pau_compact_eco,max_delays_ns,8.3
pau_compact_eco,period_ns,1
pau_compact_eco,power_mw,92.2183
pau_compact_eco,setup_slack_ns,0.052926
pau_compact_eco,synth_cells,30978
pau_compact_eco,timed_endpoints,39042
pau_compact_eco,wire_length_um,343527
pau_eco,bench_block_cycles,546
pau_eco,cell_area_um2,6445.48
pau_eco,core_area_um2,39003.2
pau_eco,die_area_um2,40764.7
pau_eco,excepted_endpoints,72
pau_eco,exceptions,7
pau_eco,frame_ms,1.9656
pau_eco,hold_slack_ns,0.012353
pau_eco,max_delays_ns,8.3
pau_eco,period_ns,1
pau_eco,power_mw,92.2849
pau_eco,setup_slack_ns,0.041486
pau_eco,synth_cells,30978
pau_eco,timed_endpoints,39042
pau_eco,wire_length_um,338084
pau_fast,bench_block_cycles,546
pau_fast,cell_area_um2,6526.93
pau_fast,core_area_um2,39003.2
pau_fast,die_area_um2,40764.7
pau_fast,excepted_endpoints,72
pau_fast,exceptions,7
pau_fast,frame_ms,1.78691
pau_fast,hold_slack_ns,0.013152
pau_fast,max_delays_ns,7.754
pau_fast,period_ns,0.909
pau_fast,power_mw,101.632
pau_fast,setup_slack_ns,0.033504
pau_fast,synth_cells,31127
pau_fast,timed_endpoints,39042
pau_fast,wire_length_um,338432
