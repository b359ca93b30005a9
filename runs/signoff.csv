name,figure,value
kbr_part,bench_updates_per_cycle,16
kbr_part,cell_area_um2,7293.82
kbr_part,core_area_um2,19481.7
kbr_part,die_area_um2,20093.8
kbr_part,excepted_endpoints,0
kbr_part,exceptions,1
kbr_part,hold_slack_ns,0.013642
kbr_part,period_ns,0.938
kbr_part,power_mw,80.5974
kbr_part,setup_slack_ns,0.029904
kbr_part,synth_cells,38491
kbr_part,timed_endpoints,46374
kbr_part,wire_length_um,340993
kbr_part_eco,bench_updates_per_cycle,16
kbr_part_eco,cell_area_um2,7293.82
kbr_part_eco,core_area_um2,19481.7
kbr_part_eco,die_area_um2,20093.8
kbr_part_eco,excepted_endpoints,0
kbr_part_eco,exceptions,1
kbr_part_eco,hold_slack_ns,0.013642
kbr_part_eco,period_ns,0.909
kbr_part_eco,power_mw,81.4623
kbr_part_eco,setup_slack_ns,0.012757
kbr_part_eco,synth_cells,38491
kbr_part_eco,timed_endpoints,46374
kbr_part_eco,touched_pct,0.30963
kbr_part_eco,wire_length_um,340993
kbr_part_fast,bench_updates_per_cycle,16
kbr_part_fast,cell_area_um2,7849.13
kbr_part_fast,core_area_um2,19481.7
kbr_part_fast,die_area_um2,20093.8
kbr_part_fast,excepted_endpoints,0
kbr_part_fast,exceptions,1
kbr_part_fast,hold_slack_ns,0.015553
kbr_part_fast,period_ns,0.833
kbr_part_fast,power_mw,92.2585
kbr_part_fast,setup_slack_ns,0.029411
kbr_part_fast,synth_cells,42358
kbr_part_fast,timed_endpoints,48854
kbr_part_fast,wire_length_um,363207
kbr_part_metal,bench_updates_per_cycle,16
kbr_part_metal,cell_area_um2,7293.82
kbr_part_metal,core_area_um2,19481.7
kbr_part_metal,die_area_um2,20093.8
kbr_part_metal,excepted_endpoints,0
kbr_part_metal,exceptions,1
kbr_part_metal,hold_slack_ns,0.013646
kbr_part_metal,period_ns,0.909
kbr_part_metal,power_mw,81.4811
kbr_part_metal,setup_slack_ns,0.012648
kbr_part_metal,synth_cells,38620
kbr_part_metal,timed_endpoints,46374
kbr_part_metal,wire_length_um,341476
kbr_top,bench_updates_per_cycle,16
kbr_top,cell_area_um2,4918.64
kbr_top,core_area_um2,18309.9
kbr_top,die_area_um2,108539
kbr_top,excepted_endpoints,8
kbr_top,exceptions,10
kbr_top,hold_slack_ns,0.012693
kbr_top,max_delays_ns,12.814
kbr_top,period_ns,0.938
kbr_top,power_mw,358.32
kbr_top,setup_slack_ns,0.055422
kbr_top,synth_cells,23797
kbr_top,timed_endpoints,37675
kbr_top,wire_length_um,348865
kbr_top_eco,bench_updates_per_cycle,16
kbr_top_eco,cell_area_um2,4918.64
kbr_top_eco,core_area_um2,18309.9
kbr_top_eco,die_area_um2,108539
kbr_top_eco,excepted_endpoints,8
kbr_top_eco,exceptions,10
kbr_top_eco,hold_slack_ns,0.012693
kbr_top_eco,max_delays_ns,12.727
kbr_top_eco,period_ns,0.909
kbr_top_eco,power_mw,362.253
kbr_top_eco,setup_slack_ns,0.040954
kbr_top_eco,synth_cells,23797
kbr_top_eco,timed_endpoints,37675
kbr_top_eco,wire_length_um,348865
kbr_top_fast,bench_updates_per_cycle,16
kbr_top_fast,cell_area_um2,4937.72
kbr_top_fast,core_area_um2,18309.9
kbr_top_fast,die_area_um2,108539
kbr_top_fast,excepted_endpoints,8
kbr_top_fast,exceptions,10
kbr_top_fast,hold_slack_ns,0.010626
kbr_top_fast,max_delays_ns,12.499
kbr_top_fast,period_ns,0.833
kbr_top_fast,power_mw,409.428
kbr_top_fast,setup_slack_ns,0.017902
kbr_top_fast,synth_cells,23890
kbr_top_fast,timed_endpoints,37675
kbr_top_fast,wire_length_um,341554
kbr_top_metal,bench_updates_per_cycle,16
kbr_top_metal,cell_area_um2,4918.64
kbr_top_metal,core_area_um2,18309.9
kbr_top_metal,die_area_um2,108539
kbr_top_metal,excepted_endpoints,8
kbr_top_metal,exceptions,10
kbr_top_metal,hold_slack_ns,0.012693
kbr_top_metal,max_delays_ns,12.727
kbr_top_metal,period_ns,0.909
kbr_top_metal,power_mw,362.328
kbr_top_metal,setup_slack_ns,0.040954
kbr_top_metal,synth_cells,23795
kbr_top_metal,timed_endpoints,37675
kbr_top_metal,wire_length_um,348902
