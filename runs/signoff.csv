name,figure,value
ddn_tile,bench_frame_cycles,49152
ddn_tile,cell_area_um2,283576
ddn_tile,core_area_um2,467707
ddn_tile,die_area_um2,484893
ddn_tile,excepted_endpoints,0
ddn_tile,exceptions,2
ddn_tile,hold_slack_ns,0.091528
ddn_tile,period_ns,7.5
ddn_tile,power_mw,19.944
ddn_tile,setup_slack_ns,0.303158
ddn_tile,synth_cells,12342
ddn_tile,timed_endpoints,10378
ddn_tile,wire_length_um,723936
ddn_tile_150,bench_frame_cycles,49152
ddn_tile_150,bench_mbist_cycles,1670
ddn_tile_150,bench_mbist_test_from_ns,310382
ddn_tile_150,bench_mbist_test_to_ns,321514
ddn_tile_150,cell_area_um2,294880
ddn_tile_150,core_area_um2,467707
ddn_tile_150,die_area_um2,484893
ddn_tile_150,excepted_endpoints,0
ddn_tile_150,exceptions,2
ddn_tile_150,hold_slack_ns,0.08001
ddn_tile_150,period_ns,6.666
ddn_tile_150,power_mw,21.5852
ddn_tile_150,setup_slack_ns,0.292239
ddn_tile_150,synth_cells,12370
ddn_tile_150,timed_endpoints,10378
ddn_tile_150,wire_length_um,724126
ddn_tile_spare,bench_frame_cycles,49152
ddn_tile_spare,cell_area_um2,292993
ddn_tile_spare,core_area_um2,467707
ddn_tile_spare,die_area_um2,484893
ddn_tile_spare,excepted_endpoints,0
ddn_tile_spare,exceptions,2
ddn_tile_spare,hold_slack_ns,0.091533
ddn_tile_spare,period_ns,7.5
ddn_tile_spare,power_mw,19.9488
ddn_tile_spare,setup_slack_ns,0.303548
ddn_tile_spare,synth_cells,12342
ddn_tile_spare,timed_endpoints,10378
ddn_tile_spare,wire_length_um,732350
ddn_top,bench_frame_cycles,49152
ddn_top,cell_area_um2,602775
ddn_top,core_area_um2,8.03328e+06
ddn_top,die_area_um2,8.1562e+06
ddn_top,excepted_endpoints,1900
ddn_top,exceptions,6
ddn_top,hold_slack_ns,0.055852
ddn_top,max_delays_ns,47.5
ddn_top,period_ns,7.5
ddn_top,power_mw,178.041
ddn_top,setup_slack_ns,0.976907
ddn_top,synth_cells,15539
ddn_top,timed_endpoints,31711
ddn_top,wire_length_um,5.5487e+06
ddn_top_150,bench_frame_cycles,49152
ddn_top_150,bench_mbist_cycles,1670
ddn_top_150,bench_mbist_test_from_ns,310382
ddn_top_150,bench_mbist_test_to_ns,321514
ddn_top_150,cell_area_um2,777342
ddn_top_150,core_area_um2,8.03328e+06
ddn_top_150,die_area_um2,8.1562e+06
ddn_top_150,excepted_endpoints,2712
ddn_top_150,exceptions,7
ddn_top_150,hold_slack_ns,0.066241
ddn_top_150,max_delays_ns,46.666
ddn_top_150,period_ns,6.666
ddn_top_150,power_mw,203.583
ddn_top_150,setup_slack_ns,0.622577
ddn_top_150,synth_cells,20257
ddn_top_150,timed_endpoints,44647
ddn_top_150,wire_length_um,6.81288e+06
ddn_top_eco,bench_frame_cycles,49152
ddn_top_eco,cell_area_um2,607497
ddn_top_eco,core_area_um2,8.03328e+06
ddn_top_eco,die_area_um2,8.1562e+06
ddn_top_eco,excepted_endpoints,1988
ddn_top_eco,exceptions,6
ddn_top_eco,hold_slack_ns,0.055852
ddn_top_eco,max_delays_ns,47.5
ddn_top_eco,period_ns,7.5
ddn_top_eco,power_mw,178.391
ddn_top_eco,setup_slack_ns,0.761839
ddn_top_eco,synth_cells,15743
ddn_top_eco,timed_endpoints,31953
ddn_top_eco,wire_length_um,5.59385e+06
ddn_top_mbist,bench_frame_cycles,49152
ddn_top_mbist,bench_mbist_cycles,1670
ddn_top_mbist,bench_mbist_test_from_ns,349424
ddn_top_mbist,bench_mbist_test_to_ns,361949
ddn_top_mbist,cell_area_um2,760709
ddn_top_mbist,core_area_um2,8.03328e+06
ddn_top_mbist,die_area_um2,8.1562e+06
ddn_top_mbist,excepted_endpoints,2664
ddn_top_mbist,exceptions,7
ddn_top_mbist,hold_slack_ns,0.043105
ddn_top_mbist,max_delays_ns,47.5
ddn_top_mbist,period_ns,7.5
ddn_top_mbist,power_mw,183.236
ddn_top_mbist,setup_slack_ns,0.880505
ddn_top_mbist,synth_cells,20252
ddn_top_mbist,timed_endpoints,44503
ddn_top_mbist,wire_length_um,6.82669e+06
ddn_top_metal,bench_frame_cycles,49152
ddn_top_metal,cell_area_um2,647989
ddn_top_metal,core_area_um2,8.03328e+06
ddn_top_metal,die_area_um2,8.1562e+06
ddn_top_metal,excepted_endpoints,1996
ddn_top_metal,exceptions,6
ddn_top_metal,hold_slack_ns,0.055807
ddn_top_metal,max_delays_ns,47.5
ddn_top_metal,period_ns,7.5
ddn_top_metal,power_mw,178.471
ddn_top_metal,setup_slack_ns,0.488418
ddn_top_metal,synth_cells,15745
ddn_top_metal,timed_endpoints,31983
ddn_top_metal,wire_length_um,5.63557e+06
ddn_top_spare,bench_frame_cycles,49152
ddn_top_spare,cell_area_um2,647989
ddn_top_spare,core_area_um2,8.03328e+06
ddn_top_spare,die_area_um2,8.1562e+06
ddn_top_spare,excepted_endpoints,1988
ddn_top_spare,exceptions,6
ddn_top_spare,hold_slack_ns,0.055807
ddn_top_spare,max_delays_ns,47.5
ddn_top_spare,period_ns,7.5
ddn_top_spare,power_mw,178.434
ddn_top_spare,setup_slack_ns,0.761839
ddn_top_spare,synth_cells,15743
ddn_top_spare,timed_endpoints,31953
ddn_top_spare,wire_length_um,5.63036e+06
