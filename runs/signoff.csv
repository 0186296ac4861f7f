name,figure,value
lea_cluster,bench_cycles,768
lea_cluster,bench_tile_evals_per_cycle,128
lea_cluster,bench_workload_from_ns,11794
lea_cluster,bench_workload_to_ns,12518
lea_cluster,cell_area_um2,3052.29
lea_cluster,core_area_um2,42691.1
lea_cluster,die_area_um2,126890
lea_cluster,excepted_endpoints,1224
lea_cluster,exceptions,15
lea_cluster,hold_slack_ns,0.012106
lea_cluster,max_delays_ns,13.443
lea_cluster,period_ns,0.943
lea_cluster,power_mw,151.693
lea_cluster,setup_slack_ns,0.040707
lea_cluster,synth_cells,11542
lea_cluster,timed_endpoints,20212
lea_cluster,wire_length_um,665352
lea_cluster_eco,bench_cycles,768
lea_cluster_eco,bench_tile_evals_per_cycle,128
lea_cluster_eco,bench_workload_from_ns,11794
lea_cluster_eco,bench_workload_to_ns,12518
lea_cluster_eco,cell_area_um2,3057.99
lea_cluster_eco,core_area_um2,42691.1
lea_cluster_eco,die_area_um2,126890
lea_cluster_eco,excepted_endpoints,1232
lea_cluster_eco,exceptions,15
lea_cluster_eco,hold_slack_ns,0.012114
lea_cluster_eco,max_delays_ns,13.443
lea_cluster_eco,period_ns,0.943
lea_cluster_eco,power_mw,151.705
lea_cluster_eco,setup_slack_ns,0.040241
lea_cluster_eco,synth_cells,11558
lea_cluster_eco,timed_endpoints,20228
lea_cluster_eco,wire_length_um,665802
lea_cluster_fast,bench_cycles,768
lea_cluster_fast,bench_tile_evals_per_cycle,128
lea_cluster_fast,bench_workload_from_ns,11731
lea_cluster_fast,bench_workload_to_ns,12417
lea_cluster_fast,cell_area_um2,3162.64
lea_cluster_fast,core_area_um2,42691.1
lea_cluster_fast,die_area_um2,126890
lea_cluster_fast,excepted_endpoints,1224
lea_cluster_fast,exceptions,15
lea_cluster_fast,hold_slack_ns,0.009552
lea_cluster_fast,max_delays_ns,13.393
lea_cluster_fast,period_ns,0.893
lea_cluster_fast,power_mw,158.38
lea_cluster_fast,setup_slack_ns,0.037706
lea_cluster_fast,synth_cells,11477
lea_cluster_fast,timed_endpoints,20212
lea_cluster_fast,wire_length_um,626599
lea_cluster_lp,bench_cycles,768
lea_cluster_lp,bench_tile_evals_per_cycle,128
lea_cluster_lp,bench_workload_from_ns,11794
lea_cluster_lp,bench_workload_to_ns,12518
lea_cluster_lp,cell_area_um2,2932.48
lea_cluster_lp,core_area_um2,42691.1
lea_cluster_lp,die_area_um2,126890
lea_cluster_lp,excepted_endpoints,1232
lea_cluster_lp,exceptions,15
lea_cluster_lp,hold_slack_ns,0.017588
lea_cluster_lp,max_delays_ns,13.443
lea_cluster_lp,period_ns,0.943
lea_cluster_lp,power_mw,142.067
lea_cluster_lp,setup_slack_ns,0.038059
lea_cluster_lp,synth_cells,11517
lea_cluster_lp,timed_endpoints,20228
lea_cluster_lp,wire_length_um,659571
lea_cluster_p512,bench_cycles,2048
lea_cluster_p512,bench_tile_evals_per_cycle,128
lea_cluster_p512,bench_workload_from_ns,683199
lea_cluster_p512,bench_workload_to_ns,685130
lea_cluster_p512,cell_area_um2,3961.75
lea_cluster_p512,core_area_um2,42691.1
lea_cluster_p512,die_area_um2,126890
lea_cluster_p512,excepted_endpoints,1368
lea_cluster_p512,exceptions,15
lea_cluster_p512,hold_slack_ns,0.016994
lea_cluster_p512,max_delays_ns,13.443
lea_cluster_p512,period_ns,0.943
lea_cluster_p512,power_mw,148.631
lea_cluster_p512,setup_slack_ns,0.060015
lea_cluster_p512,synth_cells,17204
lea_cluster_p512,timed_endpoints,27032
lea_cluster_p512,wire_length_um,515562
lea_cluster_p512_eco,bench_cycles,2048
lea_cluster_p512_eco,bench_tile_evals_per_cycle,128
lea_cluster_p512_eco,bench_workload_from_ns,683199
lea_cluster_p512_eco,bench_workload_to_ns,685130
lea_cluster_p512_eco,cell_area_um2,3961.75
lea_cluster_p512_eco,core_area_um2,42691.1
lea_cluster_p512_eco,die_area_um2,126890
lea_cluster_p512_eco,excepted_endpoints,1374
lea_cluster_p512_eco,exceptions,15
lea_cluster_p512_eco,hold_slack_ns,0.016994
lea_cluster_p512_eco,max_delays_ns,13.443
lea_cluster_p512_eco,period_ns,0.943
lea_cluster_p512_eco,power_mw,148.633
lea_cluster_p512_eco,setup_slack_ns,0.059882
lea_cluster_p512_eco,synth_cells,17211
lea_cluster_p512_eco,timed_endpoints,27038
lea_cluster_p512_eco,wire_length_um,516323
lea_tile,bench_cycles,3026
lea_tile,bench_port_latency_cycles,6
lea_tile,bench_reuse_distance_cycles,3
lea_tile,bench_tile_evals_per_cycle,128
lea_tile,cell_area_um2,4079.95
lea_tile,core_area_um2,8032.75
lea_tile,die_area_um2,8432.59
lea_tile,excepted_endpoints,0
lea_tile,exceptions,2
lea_tile,hold_slack_ns,0.008385
lea_tile,period_ns,0.943
lea_tile,power_mw,10.5466
lea_tile,setup_slack_ns,0.053224
lea_tile,synth_cells,22609
lea_tile,timed_endpoints,13478
lea_tile,wire_length_um,262033
lea_tile_fast,bench_cycles,3026
lea_tile_fast,bench_port_latency_cycles,6
lea_tile_fast,bench_reuse_distance_cycles,3
lea_tile_fast,bench_tile_evals_per_cycle,128
lea_tile_fast,cell_area_um2,4084.09
lea_tile_fast,core_area_um2,8032.75
lea_tile_fast,die_area_um2,8432.59
lea_tile_fast,excepted_endpoints,0
lea_tile_fast,exceptions,2
lea_tile_fast,hold_slack_ns,0.008151
lea_tile_fast,period_ns,0.893
lea_tile_fast,power_mw,11.0072
lea_tile_fast,setup_slack_ns,0.029161
lea_tile_fast,synth_cells,22690
lea_tile_fast,timed_endpoints,13478
lea_tile_fast,wire_length_um,264620
lea_tile_lp,bench_cycles,3026
lea_tile_lp,bench_port_latency_cycles,6
lea_tile_lp,bench_reuse_distance_cycles,3
lea_tile_lp,bench_tile_evals_per_cycle,128
lea_tile_lp,cell_area_um2,4242.53
lea_tile_lp,core_area_um2,8032.75
lea_tile_lp,die_area_um2,8432.59
lea_tile_lp,excepted_endpoints,0
lea_tile_lp,exceptions,2
lea_tile_lp,hold_slack_ns,0.013508
lea_tile_lp,period_ns,0.943
lea_tile_lp,power_mw,9.4295
lea_tile_lp,setup_slack_ns,0.024018
lea_tile_lp,synth_cells,23675
lea_tile_lp,timed_endpoints,13702
lea_tile_lp,wire_length_um,274124
