name,figure,value
pau,bench_block_cycles,546
pau,cell_area_um2,6620.22
pau,core_area_um2,39003.2
pau,die_area_um2,40764.7
pau,excepted_endpoints,8
pau,exceptions,3
pau,frame_ms,1.9656
pau,hold_slack_ns,0.010524
pau,max_delays_ns,1
pau,period_ns,1
pau,power_mw,92.8551
pau,setup_slack_ns,0.057757
pau,synth_cells,32473
pau,timed_endpoints,39806
pau,wire_length_um,348318
pau_compact,bench_block_cycles,546
pau_compact,cell_area_um2,6676.18
pau_compact,core_area_um2,29863.9
pau_compact,die_area_um2,31408
pau_compact,excepted_endpoints,8
pau_compact,exceptions,3
pau_compact,frame_ms,1.9656
pau_compact,hold_slack_ns,0.013275
pau_compact,max_delays_ns,1
pau_compact,period_ns,1
pau_compact,power_mw,92.8143
pau_compact,setup_slack_ns,0.057548
pau_compact,synth_cells,32473
pau_compact,timed_endpoints,39806
pau_compact,wire_length_um,349508
pau_compact_eco,bench_block_cycles,546
pau_compact_eco,cell_area_um2,6678.63
pau_compact_eco,core_area_um2,29863.9
pau_compact_eco,die_area_um2,31408
pau_compact_eco,excepted_endpoints,72
pau_compact_eco,exceptions,7
pau_compact_eco,frame_ms,1.9656
pau_compact_eco,hold_slack_ns,0.013275
pau_compact_eco,max_delays_ns,8.3
pau_compact_eco,period_ns,1
pau_compact_eco,power_mw,92.815
pau_compact_eco,setup_slack_ns,0.057543
pau_compact_eco,synth_cells,31835
pau_compact_eco,timed_endpoints,39808
pau_compact_eco,wire_length_um,350203
pau_eco,bench_block_cycles,546
pau_eco,cell_area_um2,6622.78
pau_eco,core_area_um2,39003.2
pau_eco,die_area_um2,40764.7
pau_eco,excepted_endpoints,68
pau_eco,exceptions,7
pau_eco,frame_ms,1.9656
pau_eco,hold_slack_ns,0.010524
pau_eco,max_delays_ns,8.3
pau_eco,period_ns,1
pau_eco,power_mw,92.8559
pau_eco,setup_slack_ns,0.057575
pau_eco,synth_cells,31835
pau_eco,timed_endpoints,39806
pau_eco,wire_length_um,349157
pau_fast,bench_block_cycles,546
pau_fast,cell_area_um2,6621.38
pau_fast,core_area_um2,39003.2
pau_fast,die_area_um2,40764.7
pau_fast,excepted_endpoints,68
pau_fast,exceptions,7
pau_fast,frame_ms,1.78691
pau_fast,hold_slack_ns,0.012725
pau_fast,max_delays_ns,7.754
pau_fast,period_ns,0.909
pau_fast,power_mw,101.714
pau_fast,setup_slack_ns,0.012322
pau_fast,synth_cells,31817
pau_fast,timed_endpoints,39806
pau_fast,wire_length_um,341046
