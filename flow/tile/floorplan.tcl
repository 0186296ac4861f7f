source flow/tile/settings.tcl
set build $::env(BUILD_DIR)

# design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design lea_tile
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# core size from the scan netlist
# flops are swapped for their scan twins after this step, so their
# larger area is counted here
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]
            && [dict exists $scan_twins $base]} {
        set twin [[ord::get_db] findMaster "[dict get $scan_twins $base]_$suffix"]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "scan netlist %.1f um2, core %d sites x %d rows (%.3f x %.3f um), %.1f%%" \
    $cell_area $core_sites $core_rows $core_width $core_height $utilization]

# the routed cells come near 52% only from a scan netlist near 45%.
if {abs($utilization - $placed_utilization) > $utilization_tolerance} {
    error [format "the scan netlist fills %.1f%% of the core, outside %.1f%% +- %.1f%%" \
        $utilization $placed_utilization $utilization_tolerance]
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks and layers
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pin sites
set tech [ord::get_db_tech]
set south_tracks [lmap x [[$block findTrackGrid [$tech findLayer $south_pin_layer]] getGridX] {
    expr {double($x) / $dbu}
}]
set side_tracks [lmap y [[$block findTrackGrid [$tech findLayer $side_pin_layer]] getGridY] {
    expr {double($y) / $dbu}
}]

proc nearest_track {tracks position} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $position) < abs($best - $position)} {
            set best $track
        }
    }
    return $best
}

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}

proc place_row {names layer tracks start step edge_y} {
    set x $start
    foreach name $names {
        place_pin -pin_name $name -layer $layer \
            -location [list [nearest_track $tracks $x] $edge_y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc place_column {names layer tracks edge_x bottom top} {
    set step [expr {($top - $bottom) / max(1, [llength $names] - 1)}]
    set y $bottom
    foreach name $names {
        place_pin -pin_name $name -layer $layer \
            -location [list $edge_x [nearest_track $tracks $y]] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# south edge
# the clock sits at the middle of the edge and splits the bundle pins,
# which are centred under the program SRAMs' read pins
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $south_pin_layer \
    -location [list [nearest_track $south_tracks $middle] 0] -force_to_die_boundary

set bundle_west [port_names {bundle_data[*]}]
set bundle_east [concat [lrange $bundle_west 64 end] [port_names bundle_valid]]
set bundle_west [lrange $bundle_west 0 63]
set west_end [expr {$middle - $clock_pin_gap / 2 - [llength $bundle_west] * $south_pin_pitch}]
set east_start [expr {$middle + $clock_pin_gap / 2}]
place_row $bundle_west $south_pin_layer $south_tracks $west_end $south_pin_pitch 0
place_row $bundle_east $south_pin_layer $south_tracks $east_start $south_pin_pitch 0

set control [concat [port_names {scan_in[*]}] [port_names scan_en] [port_names core_rst_n]]
set control_start [expr {$west_end - $south_control_gap - [llength $control] * $south_pin_pitch}]
place_row $control $south_pin_layer $south_tracks $control_start $south_pin_pitch 0
set scan_start [expr {$east_start + [llength $bundle_east] * $south_pin_pitch + $south_control_gap}]
place_row [port_names {scan_out[*]}] $south_pin_layer $south_tracks $scan_start $south_pin_pitch 0

# west and east edges, southern halves
set half [expr {$die_height / 2 - $side_pin_first}]
place_column [port_names {bnd_word[*]}] $side_pin_layer $side_tracks 0 $side_pin_first $half
set export [concat [port_names {exp_valid exp_fwd exp_write}] [port_names {exp_addr[*]}] \
    [port_names {exp_word[*]}] [port_names {flag_unknown[*]}] [port_names {flag_changed[*]}]]
place_column $export $side_pin_layer $side_tracks $die_width $side_pin_first $half

write_db $build/floorplan.odb
write_def $build/floorplan.def
