source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# the held layout for the metal-only route: every routed net but the touched
# ones becomes special, its shapes special wires, so that the router can move
# neither its wires nor the clock trunks. only the touched nets' routing is
# taken from the route (scripts/splice_routes.py).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_UNROUTED_DEF)
set block [ord::get_db_block]

set touched {}
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
        lassign [split $line "\t"] name how
        dict set touched $name $how
    }
}
close $handle

# held nets
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set box [$shape getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held, with $shapes shapes"

write_def $build/metal_eco_held.def
