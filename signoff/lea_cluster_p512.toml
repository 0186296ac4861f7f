include = ["signoff/lea_cluster_p512.limits.toml", "signoff/lea_cluster.landings.toml"]
design = "designs/lea_cluster_p512.json"

[vars]
build = "build/p512/cluster"
tile_build = "build/lp/tile"
tile_report = "build/signoff/lea_tile_lp/report.json"
func_sdc = "constraints/lea_cluster_p512.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

# release 1.0's routed cluster, whose views chip integration exchanges for these
[frozen]
start = "build/cluster/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the deep-program cluster is a drop-in for the same floorplan slot as releases 1.0 to 1.3: the same outline, pins and pin order"

# the entries of signoff/lea_cluster.common.toml, which this file cannot
# include: its shift mode reads constraints/lea_cluster.shift.sdc, whose
# typical-only derate names fakeram_256x128 and not the program SRAM
# fakeram7_256x256 (sdc fails derate/shift at 5%), an including file cannot
# name the shift mode again (each [[mode]] needs a name of its own), and the
# shared file is an input of releases 1.0 to 1.3. here the shift mode reads
# the level's own constraints/lea_cluster_p512.shift.sdc, and the program
# SRAM fakeram7_256x256 has an entry beside fakeram_256x128's; the rest is
# common's as it stands.
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lea_cluster_p512.shift.sdc"]

# scan ports in functional mode, at the shift budget's share of each period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# bump landings, as the power grid script writes them
[[rebuilt]]
committed = "signoff/lea_cluster.landings.toml"
built = "$build/landings.toml"

# hardened tile, views from the tile flow
[[macro]]
name = "lea_tile"
lef = "$tile_build/views/lea_tile.lef"
gds = "$tile_build/final.gds"
report = "$tile_report"
lib = { slow = "$tile_build/views/lea_tile_slow.lib", typical = "$tile_build/views/lea_tile_typical.lib", fast = "$tile_build/views/lea_tile_fast.lib" }

# release 1.0's program SRAM stands in the frozen start's DEF
[[macro]]
name = "fakeram_256x128"
model = ["tb/common/lea_tb_pkg.sv", "tb/common/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/common/lea_tb_pkg.sv", "build/p512/src/tb/common/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/common/lea_tb_pkg.sv", "tb/common/fakeram7_256x32.sv"]

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_toggle"]
reason = "request toggle, fabric to core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.response_toggle"]
reason = "response toggle, core to fabric through u_response_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.irq_core"]
reason = "interrupt level from the step status, core to fabric through u_irq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.request_write", "u_ahb_bridge.request_addr", "u_ahb_bridge.request_wdata"]
reason = "request words held from the toggle until the response, loaded on the core side when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.response_error", "u_ahb_bridge.response_rdata"]
reason = "response words held from the toggle until the next request, loaded on the fabric side when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, each taken by a lea_reset_sync in its own domain and one in the other"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both pins steady while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops are swapped for scan twins before the clock tree and stitched by place: each core segment follows its column's tile chains to scan_out[0] to scan_out[15], and the fabric chain runs from scan_in[16] to scan_out[16]"

# htrans[0] tells NONSEQ from SEQ and IDLE from BUSY, which this slave answers alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "word accesses only: NONSEQ and SEQ are taken alike and IDLE and BUSY both get a zero-wait OKAY, so the slave reads htrans[1] alone"
