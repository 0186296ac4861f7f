source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# the routed base, rewired by the plan (scripts/spare_patch.py)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is already in the base"
    }
    odb::dbNet_create $block $name
}

# a spare keeps dont_touch against repair, which also refuses a new
# connection, so it is lifted for the rewiring and set again
proc eco_connect {inst_name pin_name net_name} {
    global block
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco_connect: $inst_name or $net_name is missing"
    }
    set iterm [$inst findITerm $pin_name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
}
source $::env(ECO_EDIT)

# every touched net loses its wiring and is routed whole in the scratch
# session. the router can't keep a net's old wiring and add a branch: as
# regular wires they are torn up and rerouted, and as special wires of the
# same net they hide its own pins (DRT-0073).
set touched 0
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name how
    set net [$block findNet $name]
    if {$net eq "NULL" || $how ni {rip extend}} {
        error "touched net: $line"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
close $handle
if {[llength [$block getInsts]] != $start_cells} {
    error "the edit changed the cell count"
}
puts "rewired: $touched nets lose their wiring"
write_def $build/metal_eco_edited.def
