include = ["signoff/lea_cluster_lp.limits.toml", "signoff/lea_cluster.landings.toml", "signoff/lea_cluster.common.toml"]
design = "designs/lea_cluster_lp.json"

[vars]
build = "build/lp/cluster"
tile_build = "build/lp/tile"
tile_report = "build/signoff/lea_tile_lp/report.json"
func_sdc = "constraints/lea_cluster_lp.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

# release 1.0's routed cluster, whose views chip integration exchanges for these
[frozen]
start = "build/cluster/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the lower-power cluster is a drop-in for releases 1.0 and 1.2: the same outline, pins and pin order"
