# kit cells
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set inverter_cell INVx1_ASAP7_75t_R
set dont_use_cells {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* DFFASR* DFFL* SDFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# synthesis
# scan flops enter only by the swap after the floorplan
set synth_dont_use {SDF*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set slvt_max_pct 25

# floorplan
# the core is fixed in sites and rows, as derived in the specification. the
# scan netlist must fill 45% of it, so that taps, the clock tree and repair
# bring the routed cells near 52%.
set core_aspect 1.5
set core_sites 2033
set core_rows 271
set placed_utilization 45.0
set routed_utilization 52.0
set utilization_tolerance 3.0
set core_margin 1.08
set tap_distance 25.0
set min_routing_layer M2
set max_routing_layer M6

# pins
set pin_edges {
    south {core_clk core_rst_n scan_en scan_in* scan_out* bundle_*}
    west {bnd_word*}
    east {exp_* flag_*}
}
set side_pin_layer M4
set south_pin_layer M5
set south_pin_pitch 0.192
set side_pin_first 2.0
set clock_pin_gap 1.92
set south_control_gap 4.8

# power grid
# sized for the register file's current at 1.25 times peak power, with the
# cluster's M7 landing on every M6 strap at most 20 um apart
set rail_width 0.018
set strap5_width 0.12
set strap5_pitch 5.472
set strap5_offset 1.35
set strap6_width 0.544
set strap6_pitch 5.504
set strap6_offset 1.35

# scan
set scan_chain_count 4
set scan_keep_plain {*sync_stage*}
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4 SDFHx4
}

# placement
set place_density 0.60

# clock tree
# clock wires are estimated on M5, where the trunk is routed, and the tree
# is built of RVT buffers, as synthesis gives the flops
set cts_wire_layer M5
set cts_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew 30
set cts_max_slew 60
set cts_insertion_target 240

# timing repair
# the clock enters the tree and scan_en has a buffer tree of its own, so
# neither gets a port buffer
set setup_margin 10
set hold_margin 10
set slew_margin 10
# slack below which the routed tile is repaired by the eco stage
set eco_setup_floor 0
set eco_hold_floor 0
set unbuffered_inputs {core_clk scan_en}

# routing
set clock_min_routing_layer M4
set route_layer_adjustment 0.25

# every threshold flavour has fillers of its own, since the implants differ
set fill_cells {}
foreach flavour {R L SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$flavour
    }
}

# speed grade
# a grade's own settings follow release 1.0's and replace those that differ
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/tile/$::env(GRADE).tcl
}
