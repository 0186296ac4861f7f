# lea_cluster_p512: lea_cluster_lp's tiles with 512-bundle programs, one 256x256 program SRAM per tile, and release 1.0's outline and pins
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the estimate of about 17,000 for the cluster's own logic with the program muxes, hold registers and merges

[limits]
ir_drop_pct = 1.8              # cluster grid share of 3% at 1.25 times peak power, taken at the peak workload: 2.25 / 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "workload_from_ns"          # the peak workload: the window of steady issue in the sustained run
to_ns = "workload_to_ns"
macro_mw.fakeram7_256x256 = 1.0    # Liberty gives about 3.0 mW at 1.06 GHz with the clock running; 4.0 mW in all, twice a 256x128's bits per read at half its rate. The 256x32 Liberty figure (about 3.0) already exceeds 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["xin_*", "xout_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_tile_evals_per_cycle"     # FIGURE tile_evals_per_cycle from the sustained peak run at PROG_LEN 512
min = 128

[[goal]]
figure = "die_area_um2"    # the outline of release 1.0, 503.7 x 251.9 um, kept
max = 127000

[[goal]]
figure = "hold_slack_ns"  # margin that a metal-only ECO on this layout may spend
min = 0.010
