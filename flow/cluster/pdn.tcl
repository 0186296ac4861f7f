source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)

proc stripe {grid layer values args} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
        -spacing [dict get $values spacing] -pitch [dict get $values pitch] \
        -offset [dict get $values offset] {*}$args
}

read_db $build/floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# the 50 um array is centred on the die, and a bump is VDD where its column and row indexes
# add up to an even number, which gives the checkerboard.
set columns [expr {int(($die_width - $landing_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $landing_size) / $bump_pitch) + 1}]
set first_x [expr {$die_width / 2 - ($columns - 1) * $bump_pitch / 2}]
set first_y [expr {$die_height / 2 - ($rows - 1) * $bump_pitch / 2}]
set landings {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        lappend landings [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
    }
}

# bump landings
# each bump gets a 16 um square of M9 bars on its own net, which is also the net's pin there.
# M9 may be at most 2 um wide, so the square is drawn as upright bars, the middle one on the
# bump's centre, where signoff feeds the net. the checkerboard leaves no room for M9 straps
# through a column of bumps, so the landings reach the mesh through the M8 straps beneath them.
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {[ord::microns_to_dbu $landing_size] / 2}]
set bar_half [expr {[ord::microns_to_dbu $landing_bar_width] / 2}]
set bar_pitch [ord::microns_to_dbu $landing_bar_pitch]
set bar_reach [expr {($half - $bar_half) / $bar_pitch}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire($name) [odb::dbSWire_create $net ROUTED]
    set term($name) [odb::dbBTerm_create $net $name]
    $term($name) setIoType INOUT
    $term($name) setSigType [$net getSigType]
    $term($name) setSpecial
}
foreach landing $landings {
    lassign $landing name x y
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    set pin [odb::dbBPin_create $term($name)]
    for {set bar [expr {-$bar_reach}]} {$bar <= $bar_reach} {incr bar} {
        set bx [expr {$cx + $bar * $bar_pitch}]
        set box [list [expr {$bx - $bar_half}] [expr {$cy - $half}] [expr {$bx + $bar_half}] [expr {$cy + $half}]]
        odb::dbSBox_create $wire($name) $m9 {*}$box STRIPE
        odb::dbBox_create $pin $m9 {*}$box
    }
    $pin setPlacementStatus FIRM
}

# cluster grid
# rails and M5 and M6 straps serve the spine's cells, M7 joins the tiles' and the spine's M6,
# and M8 and M9 carry the bump current across the die. the M9 straps run in the space between
# bump columns.
define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid cluster -layer M2 -width $rail_width -followpins
stripe cluster M5 $spine_m5
stripe cluster M6 $spine_m6
stripe cluster M7 $mesh_m7 -extend_to_boundary
stripe cluster M8 $mesh_m8 -extend_to_boundary
set m9_offset [expr {$first_x + $landing_size / 2 + [dict get $mesh_m9 offset] - $core_margin}]
stripe cluster M9 [dict replace $mesh_m9 offset $m9_offset] -extend_to_boundary
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch $cut_pitch_v8

# landings onto M8
define_pdn_grid -existing -name landings
add_pdn_connect -grid landings -layers {M8 M9} -cut_pitch $cut_pitch_v8

# tiles
# their pins are the M6 straps, which the cluster's M7 crosses.
define_pdn_grid -macro -cells $tile_cell -name tiles -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_v6

# srams
# their supply pins are M4 bars across the whole macro, reached by M5 straps of their own.
define_pdn_grid -macro -cells [list $program_cell $store_cell] -name srams -voltage_domains CORE \
    -starts_with POWER -halo $sram_halo
stripe srams M5 $sram_m5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen -dont_add_pins

# landing centres
# signoff reads these as the supply's feed points.
set sources [open $build/landings.toml w]
puts $sources "\[power\]"
foreach name {VDD VSS} {
    set points [lmap landing [lsearch -all -inline -index 0 $landings $name] {
        format {["M9", %.3f, %.3f]} [lindex $landing 1] [lindex $landing 2]
    }]
    puts $sources "sources.$name = \[\n    [join $points ",\n    "],\n\]"
}
close $sources

write_db $build/pdn.odb
write_def $build/pdn.def
