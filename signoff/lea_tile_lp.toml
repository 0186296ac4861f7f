include = ["signoff/lea_tile_lp.limits.toml", "signoff/lea_tile.landings.toml", "signoff/lea_tile.common.toml"]
design = "designs/lea_tile_lp.json"

[vars]
build = "build/lp/tile"
func_sdc = "constraints/lea_tile_lp.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

# release 1.0's routed tile, whose views chip integration exchanges for these
[frozen]
start = "build/tile/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the lower-power tile is a drop-in for release 1.0's: the same outline, pins and pin order"

# port budgets, rederived in the flow reference
[[timing.port]]
name = ["bundle_*"]
modes = ["func"]
input_ns = [0.0, 0.605]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = ["bnd_word*"]
modes = ["func"]
input_ns = [0.0, 0.675]

[[timing.port]]
name = ["exp_*", "flag_*"]
modes = ["func"]
output_ns = [0.0, 0.645]
