include = ["signoff/lea_tile_fast.limits.toml", "signoff/lea_tile.landings.toml", "signoff/lea_tile.common.toml"]
design = "designs/lea_tile_fast.json"

[vars]
build = "build/fast/tile"
func_sdc = "constraints/lea_tile_fast.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

# port budgets, derived in the flow reference
[[timing.port]]
name = ["bundle_*"]
modes = ["func"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.575]

[[timing.port]]
name = ["bnd_word*"]
modes = ["func"]
input_ns = [0.0, 0.64]

[[timing.port]]
name = ["exp_*", "flag_*"]
modes = ["func"]
output_ns = [0.0, 0.62]
