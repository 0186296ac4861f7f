# kit cells
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* DFFL* SDFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# blocks
set tile_cell lea_tile
set program_cell fakeram_256x128
set store_cell fakeram7_256x32
set store_gap 1.08

# synthesis
# the reset synchronizers need DFFASRHQNx1, so unlike the tile the cluster keeps DFFASR.
set synth_dont_use {SDF*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set slvt_max_pct 25

# floorplan
# columns repeat at the tile's width plus one channel. the spine lies between the two rows of
# tiles, and the margins hold the pins.
set core_margin 1.08
set west_margin 10.0
set east_margin 10.0
set north_margin 5.0
set south_margin 5.0
set channel_width 12.0
set spine_height 90.0
set program_gap 14.0
set row_halo {2.16 0.54}
set row_min_width 14.0
set row_min_height 10.0
set tap_distance 25.0
set min_routing_layer M2
set max_routing_layer M7

# pins
set pin_edges {
    north {core_clk fabric_clk fabric_rst_n ahb_* irq}
    west {xin_*}
    east {xout_*}
    south {core_rst_n scan_en test_mode scan_in* scan_out*}
}
set side_pin_layer M4
set north_pin_layer M5
set north_pin_span 160.0
set clock_pin_gap 2.0
set pin_min_distance 0.384

# power grid
# spine rails and M5 and M6 straps keep the kit's stock pattern. M7 lands on the tiles' and
# the spine's M6, and the M8 and M9 mesh carries the bump current across the die. the sizes
# are derived in the cluster flow reference.
set rail_width 0.018
set spine_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set spine_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
set sram_m5 {width 0.312 spacing 0.228 pitch 1.08 offset 0.3}
set sram_halo 1.08
set mesh_m7 {width 0.544 spacing 2.16 pitch 6.48 offset 2.0}
set mesh_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 2.5}
set mesh_m9 {width 1.6 spacing 16.4 pitch 50.0 offset 7.0}
set cut_pitch_v6 0.078
set cut_pitch_v7 0.078
set cut_pitch_v8 0.114
set bump_pitch 50.0
set landing_size 16.0
set landing_bar_width 1.6
set landing_bar_pitch 2.4

# pin_reference names a DEF whose signal pins the floorplan keeps as placed
# there; empty, the pin placer places them
set pin_reference ""

# placement
# port_regions pairs an edge (east or west) with the registers placed between
# the spine's outermost program SRAM and that edge
set place_density 0.60
set place_seed 1
set port_regions {}

# routing
# the eco stage leaves a routed cluster alone only from this hold slack up, in
# ps, the margin that the cluster levels keep at FF
set hold_floor 8

# speed grade
# a grade's own settings follow release 1.0's and replace those that differ
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/cluster/$::env(GRADE).tcl
}
