rtl/common/lea_sync.sv
rtl/common/lea_reset_sync.sv
rtl/common/lea_clock_gate.sv
rtl/tile/lea_tile_pkg.sv
rtl/tile/lea_tile_decode.sv
rtl/tile/lea_regfile.sv
rtl/tile/lea_lane.sv
rtl/tile/lea_resolve.sv
rtl/tile/lea_tile_export.sv
rtl/tile/lea_tile.sv
rtl/cluster/lea_imem.sv
rtl/cluster/lea_vstore.sv
rtl/cluster/lea_boundary.sv
rtl/cluster/lea_xin_fifo.sv
rtl/cluster/lea_xout_fifo.sv
rtl/cluster/lea_issue.sv
rtl/cluster/lea_step_words.sv
rtl/cluster/lea_step_status.sv
rtl/cluster/lea_vs_access.sv
rtl/cluster/lea_sequencer.sv
rtl/cluster/lea_regs.sv
rtl/cluster/lea_mbist.sv
rtl/cluster/lea_ahb_slave.sv
rtl/cluster/lea_ahb_bridge.sv
rtl/cluster/lea_cluster.sv
