name,figure,value
mlsd_tile,bench_cycles,4855
mlsd_tile,bench_latency_cycles,13
mlsd_tile,bench_symbols_per_cycle,48
mlsd_tile,bench_warmup_depth,5
mlsd_tile,cell_area_um2,3739.86
mlsd_tile,core_area_um2,5543.53
mlsd_tile,die_area_um2,5709.16
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,2
mlsd_tile,hold_slack_ns,0.009788
mlsd_tile,period_ns,0.9035
mlsd_tile,power_mw,13.975
mlsd_tile,setup_slack_ns,0.062129
mlsd_tile,synth_cells,24065
mlsd_tile,timed_endpoints,9674
mlsd_tile,wire_length_um,135100
mlsd_tile_58gbd,bench_cycles,4963
mlsd_tile_58gbd,bench_latency_cycles,13
mlsd_tile_58gbd,bench_symbols_per_cycle,48
mlsd_tile_58gbd,bench_warmup_depth,5
mlsd_tile_58gbd,cell_area_um2,3739.86
mlsd_tile_58gbd,core_area_um2,5543.53
mlsd_tile_58gbd,die_area_um2,5709.16
mlsd_tile_58gbd,excepted_endpoints,0
mlsd_tile_58gbd,exceptions,2
mlsd_tile_58gbd,hold_slack_ns,0.009788
mlsd_tile_58gbd,period_ns,0.8275
mlsd_tile_58gbd,power_mw,14.9353
mlsd_tile_58gbd,setup_slack_ns,0.020211
mlsd_tile_58gbd,synth_cells,24065
mlsd_tile_58gbd,timed_endpoints,9674
mlsd_tile_58gbd,wire_length_um,135100
mlsd_top,bench_cycles,4855
mlsd_top,bench_latency_cycles,13
mlsd_top,bench_symbols_per_cycle,48
mlsd_top,bench_warmup_depth,5
mlsd_top,cell_area_um2,2661.43
mlsd_top,core_area_um2,111229
mlsd_top,die_area_um2,112678
mlsd_top,excepted_endpoints,3294
mlsd_top,exceptions,27
mlsd_top,hold_slack_ns,0.013968
mlsd_top,latency_depth_adjusted_cycles,12
mlsd_top,max_delays_ns,15.9035
mlsd_top,period_ns,0.9035
mlsd_top,power_mw,179.908
mlsd_top,setup_slack_ns,0.096477
mlsd_top,synth_cells,8529
mlsd_top,timed_endpoints,22643
mlsd_top,wire_length_um,435839
mlsd_top_58gbd,bench_cycles,4963
mlsd_top_58gbd,bench_latency_cycles,13
mlsd_top_58gbd,bench_symbols_per_cycle,48
mlsd_top_58gbd,bench_warmup_depth,5
mlsd_top_58gbd,cell_area_um2,2662.07
mlsd_top_58gbd,core_area_um2,111229
mlsd_top_58gbd,die_area_um2,112678
mlsd_top_58gbd,excepted_endpoints,3294
mlsd_top_58gbd,exceptions,27
mlsd_top_58gbd,hold_slack_ns,0.014009
mlsd_top_58gbd,latency_depth_adjusted_cycles,12
mlsd_top_58gbd,max_delays_ns,15.8275
mlsd_top_58gbd,period_ns,0.8275
mlsd_top_58gbd,power_mw,192.429
mlsd_top_58gbd,setup_slack_ns,0.035721
mlsd_top_58gbd,synth_cells,8538
mlsd_top_58gbd,timed_endpoints,22643
mlsd_top_58gbd,wire_length_um,436290
mlsd_top_58gbd_eco2,bench_cycles,4963
mlsd_top_58gbd_eco2,bench_latency_cycles,13
mlsd_top_58gbd_eco2,bench_symbols_per_cycle,48
mlsd_top_58gbd_eco2,bench_warmup_depth,5
mlsd_top_58gbd_eco2,cell_area_um2,2662.07
mlsd_top_58gbd_eco2,core_area_um2,111229
mlsd_top_58gbd_eco2,die_area_um2,112678
mlsd_top_58gbd_eco2,excepted_endpoints,3294
mlsd_top_58gbd_eco2,exceptions,27
mlsd_top_58gbd_eco2,hold_slack_ns,0.014009
mlsd_top_58gbd_eco2,latency_depth_adjusted_cycles,12
mlsd_top_58gbd_eco2,max_delays_ns,15.8275
mlsd_top_58gbd_eco2,period_ns,0.8275
mlsd_top_58gbd_eco2,power_mw,192.429
mlsd_top_58gbd_eco2,setup_slack_ns,0.035721
mlsd_top_58gbd_eco2,synth_cells,8538
mlsd_top_58gbd_eco2,timed_endpoints,22643
mlsd_top_58gbd_eco2,wire_length_um,436290
mlsd_top_58gbd_eco3,bench_cycles,4963
mlsd_top_58gbd_eco3,bench_latency_cycles,13
mlsd_top_58gbd_eco3,bench_symbols_per_cycle,48
mlsd_top_58gbd_eco3,bench_warmup_depth,5
mlsd_top_58gbd_eco3,cell_area_um2,2665.17
mlsd_top_58gbd_eco3,core_area_um2,111229
mlsd_top_58gbd_eco3,die_area_um2,112678
mlsd_top_58gbd_eco3,excepted_endpoints,3362
mlsd_top_58gbd_eco3,exceptions,27
mlsd_top_58gbd_eco3,hold_slack_ns,0.014009
mlsd_top_58gbd_eco3,latency_depth_adjusted_cycles,12
mlsd_top_58gbd_eco3,max_delays_ns,15.8275
mlsd_top_58gbd_eco3,period_ns,0.8275
mlsd_top_58gbd_eco3,power_mw,192.428
mlsd_top_58gbd_eco3,setup_slack_ns,0.035723
mlsd_top_58gbd_eco3,synth_cells,8851
mlsd_top_58gbd_eco3,timed_endpoints,22643
mlsd_top_58gbd_eco3,wire_length_um,436520
mlsd_top_eco1,bench_cycles,4855
mlsd_top_eco1,bench_latency_cycles,13
mlsd_top_eco1,bench_symbols_per_cycle,48
mlsd_top_eco1,bench_warmup_depth,5
mlsd_top_eco1,cell_area_um2,2662.07
mlsd_top_eco1,core_area_um2,111229
mlsd_top_eco1,die_area_um2,112678
mlsd_top_eco1,excepted_endpoints,3294
mlsd_top_eco1,exceptions,27
mlsd_top_eco1,hold_slack_ns,0.014009
mlsd_top_eco1,latency_depth_adjusted_cycles,12
mlsd_top_eco1,max_delays_ns,15.9035
mlsd_top_eco1,period_ns,0.9035
mlsd_top_eco1,power_mw,179.909
mlsd_top_eco1,setup_slack_ns,0.096447
mlsd_top_eco1,synth_cells,8538
mlsd_top_eco1,timed_endpoints,22643
mlsd_top_eco1,wire_length_um,436290
mlsd_top_eco3,bench_cycles,4855
mlsd_top_eco3,bench_latency_cycles,13
mlsd_top_eco3,bench_symbols_per_cycle,48
mlsd_top_eco3,bench_warmup_depth,5
mlsd_top_eco3,cell_area_um2,2665.17
mlsd_top_eco3,core_area_um2,111229
mlsd_top_eco3,die_area_um2,112678
mlsd_top_eco3,excepted_endpoints,3362
mlsd_top_eco3,exceptions,27
mlsd_top_eco3,hold_slack_ns,0.014009
mlsd_top_eco3,latency_depth_adjusted_cycles,12
mlsd_top_eco3,max_delays_ns,15.9035
mlsd_top_eco3,period_ns,0.9035
mlsd_top_eco3,power_mw,179.909
mlsd_top_eco3,setup_slack_ns,0.096449
mlsd_top_eco3,synth_cells,8851
mlsd_top_eco3,timed_endpoints,22643
mlsd_top_eco3,wire_length_um,436520
