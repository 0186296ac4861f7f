include = ["signoff/lea_cluster_p512_eco.limits.toml", "signoff/lea_cluster.landings.toml"]
design = "designs/lea_cluster_p512_eco.json"

[vars]
build = "build/p512_eco/cluster"
tile_build = "build/lp/tile"
tile_report = "build/signoff/lea_tile_lp/report.json"
func_sdc = "constraints/lea_cluster_p512.func.sdc"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

# release 1.5's routed lea_cluster_p512, with its spare cells: the known break
# is a metal-only change on it
[frozen]
start = "build/p512/cluster/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only ECO: the cells, their places, fill and the clock tree of the base stay, and the ports, pins and outline of the drop-in stay release 1.0's"

# the entries of signoff/lea_cluster.common.toml, as in
# signoff/lea_cluster_p512.toml, with the level's own shift constraints. the
# start DEF holds no fakeram_256x128, so that macro has no entry here.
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

[[macro]]
name = "fakeram7_256x256"
model = ["tb/common/lea_tb_pkg.sv", "build/p512_eco/src/tb/common/fakeram7_256x256.sv"]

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

# metal only: spare and tie cells are rewired, and nothing else
[[goal]]
figure = "cells_added"     # the known break takes spare cells already placed
max = 0

[[goal]]
figure = "cells_removed"   # the old logic stays; new terms join it at registered points
max = 0

[[goal]]
figure = "cells_moved"     # every cell keeps its place, spares too
max = 0

[[goal]]
figure = "cells_resized"   # no cell changes its master
max = 0

[[goal]]
figure = "nets_rerouted"   # the plan's 75 touched nets on the base laid out with the clock tree of commit c09bbb4: 30 new, 27 that gain a pin and 18 that lose one, each routed whole; every other net is held
max = 75
