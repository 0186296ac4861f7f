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
    "_18166_",
    "_18167_",
    "_18168_",
    "_18169_",
    "_18201_",
    "_18202_",
    "_18203_",
    "_18204_",
    "_18207_",
    "_18208_",
    "_18211_",
    "_18212_",
    "_18273_",
    "_21292_",
    "_21294_",
    "_21296_",
    "_21297_",
    "_21298_",
    "_21299_",
    "_21461_",
    "_21462_",
    "hold14714",
    "rebuffer5527",
    "rebuffer9206",
    "rebuffer9207",
    "remap10375",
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
