include = ["signoff/lea_cluster.limits.toml", "signoff/lea_cluster.landings.toml", "signoff/lea_cluster.common.toml"]
design = "design.json"

[vars]
build = "build/cluster"
tile_build = "build/tile"
tile_report = "build/signoff/lea_tile/report.json"
func_sdc = "constraints/lea_cluster.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"
