name,figure,value
prf_tile,bench_cycles,1400
prf_tile,bench_operands_per_cycle,8
prf_tile,bench_window_end_ns,1293.01
prf_tile,bench_window_start_ns,115.836
prf_tile,bench_writes_per_cycle,4
prf_tile,cell_area_um2,2705.74
prf_tile,core_area_um2,4763.94
prf_tile,die_area_um2,5101.03
prf_tile,excepted_endpoints,0
prf_tile,exceptions,2
prf_tile,hold_slack_ns,0.010342
prf_tile,period_ns,1.176
prf_tile,power_mw,3.59754
prf_tile,setup_slack_ns,0.022286
prf_tile,synth_cells,16048
prf_tile,timed_endpoints,8426
prf_tile,wire_length_um,185739
prf_tile_950,bench_cycles,1400
prf_tile_950,bench_operands_per_cycle,8
prf_tile_950,bench_window_end_ns,1156.67
prf_tile_950,bench_window_start_ns,103.622
prf_tile_950,bench_writes_per_cycle,4
prf_tile_950,cell_area_um2,2769.47
prf_tile_950,core_area_um2,4798.57
prf_tile_950,die_area_um2,5136.48
prf_tile_950,excepted_endpoints,0
prf_tile_950,exceptions,2
prf_tile_950,hold_slack_ns,0.01207
prf_tile_950,period_ns,1.052
prf_tile_950,power_mw,4.28923
prf_tile_950,setup_slack_ns,0.01713
prf_tile_950,synth_cells,16334
prf_tile_950,timed_endpoints,8426
prf_tile_950,wire_length_um,211340
prf_tile_lp,bench_cycles,1400
prf_tile_lp,bench_operands_per_cycle,8
prf_tile_lp,bench_window_end_ns,1293.01
prf_tile_lp,bench_window_start_ns,115.836
prf_tile_lp,bench_writes_per_cycle,4
prf_tile_lp,cell_area_um2,2701.98
prf_tile_lp,core_area_um2,4763.94
prf_tile_lp,die_area_um2,5101.03
prf_tile_lp,excepted_endpoints,0
prf_tile_lp,exceptions,2
prf_tile_lp,hold_slack_ns,0.011426
prf_tile_lp,period_ns,1.176
prf_tile_lp,power_mw,3.56811
prf_tile_lp,setup_slack_ns,0.03201
prf_tile_lp,synth_cells,16049
prf_tile_lp,timed_endpoints,8426
prf_tile_lp,wire_length_um,191306
prf_tile_r96,bench_cycles,1400
prf_tile_r96,bench_operands_per_cycle,8
prf_tile_r96,bench_window_end_ns,1293.01
prf_tile_r96,bench_window_start_ns,115.836
prf_tile_r96,bench_writes_per_cycle,4
prf_tile_r96,cell_area_um2,2397.77
prf_tile_r96,core_area_um2,4188.43
prf_tile_r96,die_area_um2,4504.87
prf_tile_r96,excepted_endpoints,0
prf_tile_r96,exceptions,2
prf_tile_r96,hold_slack_ns,0.009643
prf_tile_r96,period_ns,1.176
prf_tile_r96,power_mw,3.22762
prf_tile_r96,setup_slack_ns,0.034555
prf_tile_r96,synth_cells,14496
prf_tile_r96,timed_endpoints,7370
prf_tile_r96,wire_length_um,175655
prf_tile_spare,bench_cycles,1400
prf_tile_spare,bench_operands_per_cycle,8
prf_tile_spare,bench_window_end_ns,1293.01
prf_tile_spare,bench_window_start_ns,115.836
prf_tile_spare,bench_writes_per_cycle,4
prf_tile_spare,cell_area_um2,2421.23
prf_tile_spare,core_area_um2,4188.43
prf_tile_spare,die_area_um2,4504.87
prf_tile_spare,excepted_endpoints,0
prf_tile_spare,exceptions,2
prf_tile_spare,hold_slack_ns,0.010318
prf_tile_spare,period_ns,1.176
prf_tile_spare,power_mw,3.2207
prf_tile_spare,setup_slack_ns,0.036179
prf_tile_spare,synth_cells,14496
prf_tile_spare,timed_endpoints,7382
prf_tile_spare,wire_length_um,173064
prf_top,bench_cycles,1400
prf_top,bench_operands_per_cycle,8
prf_top,bench_window_end_ns,1293.01
prf_top,bench_window_start_ns,115.836
prf_top,bench_writes_per_cycle,4
prf_top,cell_area_um2,1953.68
prf_top,core_area_um2,52914.2
prf_top,die_area_um2,54102.1
prf_top,excepted_endpoints,1740
prf_top,exceptions,26
prf_top,hold_slack_ns,0.010563
prf_top,max_delays_ns,1.176
prf_top,period_ns,1.176
prf_top,power_mw,33.5233
prf_top,setup_slack_ns,0.07267
prf_top,synth_cells,7969
prf_top,timed_endpoints,14360
prf_top,wire_length_um,168581
prf_top_950,bench_cycles,1400
prf_top_950,bench_operands_per_cycle,8
prf_top_950,bench_window_end_ns,1156.67
prf_top_950,bench_window_start_ns,103.622
prf_top_950,bench_writes_per_cycle,4
prf_top_950,cell_area_um2,1898.05
prf_top_950,core_area_um2,53264.4
prf_top_950,die_area_um2,54457.8
prf_top_950,excepted_endpoints,1740
prf_top_950,exceptions,26
prf_top_950,hold_slack_ns,0.002563
prf_top_950,max_delays_ns,1.052
prf_top_950,period_ns,1.052
prf_top_950,power_mw,39.2048
prf_top_950,setup_slack_ns,0.024802
prf_top_950,synth_cells,7885
prf_top_950,timed_endpoints,14360
prf_top_950,wire_length_um,163363
prf_top_eco,bench_cycles,1400
prf_top_eco,bench_operands_per_cycle,8
prf_top_eco,bench_window_end_ns,1293.01
prf_top_eco,bench_window_start_ns,115.836
prf_top_eco,bench_writes_per_cycle,4
prf_top_eco,cell_area_um2,1956.5
prf_top_eco,core_area_um2,52914.2
prf_top_eco,die_area_um2,54102.1
prf_top_eco,excepted_endpoints,1740
prf_top_eco,exceptions,26
prf_top_eco,hold_slack_ns,0.010764
prf_top_eco,max_delays_ns,1.176
prf_top_eco,period_ns,1.176
prf_top_eco,power_mw,33.5243
prf_top_eco,setup_slack_ns,0.071296
prf_top_eco,synth_cells,7993
prf_top_eco,timed_endpoints,14360
prf_top_eco,wire_length_um,169095
prf_top_eco2,bench_cycles,1400
prf_top_eco2,bench_operands_per_cycle,8
prf_top_eco2,bench_window_end_ns,1293.01
prf_top_eco2,bench_window_start_ns,115.836
prf_top_eco2,bench_writes_per_cycle,4
prf_top_eco2,cell_area_um2,1975.95
prf_top_eco2,core_area_um2,47555.5
prf_top_eco2,die_area_um2,48683.7
prf_top_eco2,excepted_endpoints,1740
prf_top_eco2,exceptions,26
prf_top_eco2,hold_slack_ns,0.005191
prf_top_eco2,max_delays_ns,1.176
prf_top_eco2,period_ns,1.176
prf_top_eco2,power_mw,30.6595
prf_top_eco2,setup_slack_ns,0.046348
prf_top_eco2,synth_cells,7570
prf_top_eco2,timed_endpoints,14382
prf_top_eco2,wire_length_um,170178
prf_top_lp,bench_cycles,1400
prf_top_lp,bench_operands_per_cycle,8
prf_top_lp,bench_window_end_ns,1293.01
prf_top_lp,bench_window_start_ns,115.836
prf_top_lp,bench_writes_per_cycle,4
prf_top_lp,cell_area_um2,1907.75
prf_top_lp,core_area_um2,52914.2
prf_top_lp,die_area_um2,54102.1
prf_top_lp,excepted_endpoints,1740
prf_top_lp,exceptions,26
prf_top_lp,hold_slack_ns,0.010209
prf_top_lp,max_delays_ns,1.176
prf_top_lp,period_ns,1.176
prf_top_lp,power_mw,33.0476
prf_top_lp,setup_slack_ns,0.05536
prf_top_lp,synth_cells,7899
prf_top_lp,timed_endpoints,14438
prf_top_lp,wire_length_um,168165
prf_top_r96,bench_cycles,1400
prf_top_r96,bench_operands_per_cycle,8
prf_top_r96,bench_window_end_ns,1293.01
prf_top_r96,bench_window_start_ns,115.836
prf_top_r96,bench_writes_per_cycle,4
prf_top_r96,cell_area_um2,1824.47
prf_top_r96,core_area_um2,47555.5
prf_top_r96,die_area_um2,48683.7
prf_top_r96,excepted_endpoints,1740
prf_top_r96,exceptions,26
prf_top_r96,hold_slack_ns,0.005832
prf_top_r96,max_delays_ns,1.176
prf_top_r96,period_ns,1.176
prf_top_r96,power_mw,30.0869
prf_top_r96,setup_slack_ns,0.041063
prf_top_r96,synth_cells,7544
prf_top_r96,timed_endpoints,14370
prf_top_r96,wire_length_um,167469
prf_top_spare,bench_cycles,1400
prf_top_spare,bench_operands_per_cycle,8
prf_top_spare,bench_window_end_ns,1293.01
prf_top_spare,bench_window_start_ns,115.836
prf_top_spare,bench_writes_per_cycle,4
prf_top_spare,cell_area_um2,1975.95
prf_top_spare,core_area_um2,47555.5
prf_top_spare,die_area_um2,48683.7
prf_top_spare,excepted_endpoints,1740
prf_top_spare,exceptions,26
prf_top_spare,hold_slack_ns,0.006026
prf_top_spare,max_delays_ns,1.176
prf_top_spare,period_ns,1.176
prf_top_spare,power_mw,30.6587
prf_top_spare,setup_slack_ns,0.045146
prf_top_spare,synth_cells,7544
prf_top_spare,timed_endpoints,14376
prf_top_spare,wire_length_um,169816
