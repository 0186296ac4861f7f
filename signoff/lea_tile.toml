include = ["signoff/lea_tile.limits.toml", "signoff/lea_tile.landings.toml", "signoff/lea_tile.common.toml"]
design = "designs/lea_tile.json"

[vars]
build = "build/tile"
func_sdc = "constraints/lea_tile.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

# port budgets, derived in the flow reference
[[timing.port]]
name = ["bundle_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["bnd_word*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["exp_*", "flag_*"]
modes = ["func"]
output_ns = [0.0, 0.6]
