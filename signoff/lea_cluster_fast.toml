include = ["signoff/lea_cluster_fast.limits.toml", "signoff/lea_cluster.landings.toml", "signoff/lea_cluster.common.toml"]
design = "designs/lea_cluster_fast.json"

[vars]
build = "build/fast/cluster"
tile_build = "build/fast/tile"
tile_report = "build/signoff/lea_tile_fast/report.json"
func_sdc = "constraints/lea_cluster_fast.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"
