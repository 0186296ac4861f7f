[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lea_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the cluster's boundary select applies bnd_src before the west port
[[allow]]
what = "unread_input"
names = ["bundle_data[112]", "bundle_data[113]"]
reason = "bnd_src is decoded in the spine's boundary select, which delivers the chosen word on bnd_word; the tile has no use for it"

# supply landings of the cluster's M7 straps on a corner tile, as the grid script finds them
[[rebuilt]]
committed = "signoff/lea_tile.landings.toml"
built = "$build/landings.toml"
