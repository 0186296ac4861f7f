# lea_cluster_p512, the deep-program derivative at 1.06 GHz
# release 1.3's cluster with one fakeram7_256x256 program SRAM per tile, in
# release 1.0's outline, pins and tile places. flow/cluster/p512_floorplan.tcl
# places the macros; every later stage is the shared one.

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
