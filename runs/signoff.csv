name,figure,value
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
