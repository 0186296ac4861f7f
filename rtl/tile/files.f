rtl/common/lea_clock_gate.sv
rtl/tile/lea_tile_pkg.sv
rtl/tile/lea_tile_decode.sv
rtl/tile/lea_regfile.sv
rtl/tile/lea_lane.sv
rtl/tile/lea_resolve.sv
rtl/tile/lea_tile_export.sv
rtl/tile/lea_tile.sv
