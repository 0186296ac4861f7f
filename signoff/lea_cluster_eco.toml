include = ["signoff/lea_cluster_eco.limits.toml", "signoff/lea_cluster.landings.toml", "signoff/lea_cluster.common.toml"]
design = "designs/lea_cluster_eco.json"

[vars]
build = "build/eco/cluster"
tile_build = "build/tile"
tile_report = "build/signoff/lea_tile/report.json"
func_sdc = "constraints/lea_cluster.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

# release 1.0's routed cluster, which chip integration holds
# the exceptions are the plan's removed cells and new registers
# (build/eco/cluster/plan/summary.json), named as the check prints them
[frozen]
start = "build/cluster/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_18084_",
    "_18085_",
    "_18086_",
    "_18087_",
    "_18088_",
    "_18118_",
    "_18119_",
    "_18120_",
    "_18121_",
    "_18122_",
    "_18123_",
    "_18126_",
    "_18127_",
    "_18130_",
    "_18131_",
    "_18193_",
    "_21193_",
    "_21194_",
    "_21195_",
    "_21196_",
    "_21197_",
    "_21198_",
    "_21270_",
    "_21271_",
    "_21273_",
    "_21274_",
    "_21275_",
    "_21372_",
    "_21373_",
    "load_slew14181",
    "rebuffer5269",
    "rebuffer5325",
    "rebuffer5326",
    "rebuffer98",
    "u_regs.break_bit$_DFF_P_",
    "u_regs.break_mode$_DFFE_PP_",
    "u_regs.irq_en[3]$_DFFE_PP_",
    "u_sequencer.u_step_status.step_done$_DFF_P_",
]
reason = "the cells of the old cones of the changed registers are removed, and the new registers join the clock tree as sinks of their neighbours' leaf nets"

# the ECO's targets, derived from the synthesized patch before its first
# layout (Matale-LEA specification, Release 1.2 ECO)
[[goal]]
figure = "cells_added"     # 75 cone cells and 4 registers, 48 hold buffers for the chain, 19 for setup and slew
max = 146

[[goal]]
figure = "cells_removed"   # the old cones' 34 cells
max = 34

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"   # 79 new and 178 changed nets of the plan, two for each allowed repair buffer, and one neighbour for each
max = 782
