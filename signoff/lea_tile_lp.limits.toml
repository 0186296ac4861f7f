# lea_tile_lp: the lower-power build of lea_tile at 1.06 GHz, with the same function, outline and pins
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the estimate of about 24,000 at RF_DEPTH 16

[limits]
ir_drop_pct = 0.6              # tile share of 3% at 1.25 times peak power, taken at the peak workload: 0.75 / 1.25

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "bench_tile_evals_per_cycle"     # FIGURE tile_evals_per_cycle from the sustained peak run
min = 128

[[goal]]
figure = "bench_port_latency_cycles"      # FIGURE port_latency_cycles: longest, west or south port to east port
max = 6

[[goal]]
figure = "bench_reuse_distance_cycles"    # FIGURE reuse_distance_cycles: issue distance at which a result is first read
min = 3
max = 3

[[goal]]
figure = "die_area_um2"    # the outline of release 1.0, 111.9 x 75.3 um, kept
max = 8450

[[goal]]
figure = "power_mw"        # at the peak workload, typical corner: 10% below release 1.0's 10.55 mW
max = 9.49

[[goal]]
figure = "setup_slack_ns"  # margin kept while power is recovered
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008
