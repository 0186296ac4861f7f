# lea_cluster_p512, the deep-program derivative at 1.06 GHz
# release 1.3's cluster with one fakeram7_256x256 program SRAM per tile, in
# release 1.0's outline, pins and tile places. flow/cluster/p512_floorplan.tcl
# places the macros, flow/cluster/p512_spares.tcl adds the spare islands after
# placement and flow/cluster/p512_repair.tcl takes the ECO stage; the other
# stages are the shared ones.

# constraints
set sdc_figures {
    core_period 943
}

# a drop-in for releases 1.0 to 1.3: release 1.0's routed cluster's pins
set pin_reference build/cluster/eco.def

# blocks
set program_cell fakeram7_256x256

# program pairs (flow/cluster/p512_floorplan.tcl)
# program_gap is release 1.3's gap between a pair, centred under the tiles'
# bundle pins, and each 256x256 grows 16.5 um away from it. in columns 1 to 3
# the gap then widens west over the strip behind the value stores, which can
# hold no row, until program_strip_min is left between the value store pair
# and the program pair. column 0's pair moves east until the strip between
# its value store pair and its program pair holds rows of column0_strip_rows,
# for the input stream's read side and column 0's boundary selects, and east
# of it column0_east_rows stay at column 1's value stores' pin front, for
# column 1's boundary selects and forward registers.
set program_strip_min 2.16
set column0_strip_rows 14.0
set column0_east_rows 10.0

# rows
# column 0's east strip keeps rows of 10 um, so row pieces down to that width
# stay; the channels and side margins beside the tiles (7.7 and 6.8 um of
# rows) are still dropped
set row_min_width 10.0

# spare cells (flow/cluster/p512_spares.tcl)
# an island holds spare_mix and one of spare_extras in turn, in RVT. its
# flops are the spine's plain flop, which the scan stage swaps and stitches
# like every other. spare_cover is the reach less room for legalization,
# and spare_unit_target the same for the control units' islands.
set spare_mix {
    nand2 NAND2x1 1
    nor2 NOR2x1 1
    and2 AND2x2 1
    or2 OR2x2 1
    nand3 NAND3x1 1
    nor3 NOR3x1 1
    ao21 AO21x1 1
    oa21 OA21x2 1
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    inv INVx1 2
    xor2 XOR2x2 1
    buf12 BUFx12f 1
    hold2 BUFx2 1
    hold4 BUFx4 1
    tielo TIELOx1 1
    tiehi TIEHIx1 1
    dff DFFHQNx1 2
}
set spare_extras {{ao32 AO32x1 1} {and4 AND4x1 1} {or4 OR4x1 1}}
set spare_vt_suffix ASAP7_75t_R
set spare_tie_high {nor2 nor3 or2 oa21 oai22 or4}
set spare_islands 24
set spare_min_cells 480
set spare_reach 40.0
set spare_cover 37.0
set spare_fabric_islands 2
set spare_units {u_regs u_sequencer u_ahb_bridge}
set spare_unit_islands 4
set spare_unit_reach 30.0
set spare_unit_target 27.0
set spare_island_spacing 8.0
set spare_island_radius 10.0
set spare_gap_sites 2
set spare_halo_x 1.5
set spare_halo_rows 2
set spare_halo_slack 0.5

# eco stage (flow/cluster/p512_repair.tcl)
# the routed cluster is repaired whenever hold at FF on the flow's own
# extraction is under eco_hold_margin, and the repair aims at it
set eco_hold_margin 15.0

# clock tree
# as lea_cluster_lp (flow/cluster/lp.tcl), on whose lea_tile_lp it is built:
# the clock insertion stays within 10 ps of release 1.0's, and the spine's
# registers are balanced to the tiles'
set cts_max_skew 60
set tile_branch_from_port 1
