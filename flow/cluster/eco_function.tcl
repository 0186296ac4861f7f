source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# the routed cluster of release 1.0, both corners and both modes
read_db $::env(ECO_START)
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)]
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

set clock_min_routing_layer M4
set route_layer_adjustment 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set test_controls [get_ports {scan_en test_mode}]

# slew and load are counted with the test controls free, as in the release's
# own repair, because sign-off checks their trees
proc violations {} {
    global test_controls
    set found [list setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]]
    unset_case_analysis $test_controls
    lappend found slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
    set_case_analysis 0 $test_controls
    return $found
}

proc clean {found} {
    expr {[dict get $found setup] >= 0 && [dict get $found hold] >= 0
        && [dict get $found slew] == 0 && [dict get $found capacitance] == 0}
}

# pins of every signal net, by cell, master, place and pin
proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# the start
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
set start_shapes [net_shapes $block]

# names as the plan gives them, without the escapes of the netlist
proc plain {name} {
    return [string map {\\ {}} $name]
}
set inst_by_name {}
foreach inst [$block getInsts] {
    dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
    dict set net_by_name [plain [$net getName]] $net
}
proc find_inst {name} {
    global inst_by_name
    if {![dict exists $inst_by_name $name]} {
        error "eco: no cell $name in the database"
    }
    return [dict get $inst_by_name $name]
}
proc find_net {name} {
    global net_by_name
    if {![dict exists $net_by_name $name]} {
        error "eco: no net $name in the database"
    }
    return [dict get $net_by_name $name]
}
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

# the plan
source $::env(ECO_PLAN)
global_route -start_incremental
set added {}
set removed {}
set chain_inserts {}
foreach step $eco_plan {
    set fields [lassign $step kind]
    switch $kind {
        net {
            set net [odb::dbNet_create $block [lindex $fields 0]]
            dict set net_by_name [lindex $fields 0] $net
        }
        cell {
            lassign $fields name master
            set inst [odb::dbInst_create $block [find_master $master] $name]
            dict set inst_by_name $name $inst
            lappend added $inst
        }
        connect {
            lassign $fields name pin net
            [[find_inst $name] findITerm $pin] connect [find_net $net]
        }
        reconnect {
            lassign $fields name pin net
            set iterm [[find_inst $name] findITerm $pin]
            $iterm disconnect
            $iterm connect [find_net $net]
        }
        register {
            # a new register is a scan flop beside a register of its clock,
            # and joins that register's chain just ahead of it
            lassign $fields name master neighbour_name output
            set neighbour [find_inst $neighbour_name]
            set flop [odb::dbInst_create $block [find_master $master] [string map {[ \\[ ] \\]} $name]]
            dict set inst_by_name $name $flop
            lappend added $flop
            [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
            [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
            [$flop findITerm QN] connect [find_net $output]
            set chain_net [[$neighbour findITerm SI] getNet]
            [$neighbour findITerm SI] disconnect
            [$flop findITerm SI] connect $chain_net
            [$neighbour findITerm SI] connect [find_net $output]
            $flop setLocation {*}[$neighbour getLocation]
            lappend chain_inserts [list $name $neighbour_name]
        }
        remove {
            set inst [find_inst [lindex $fields 0]]
            lappend removed [$inst getName]
            dict unset inst_by_name [lindex $fields 0]
            odb::dbInst_destroy $inst
        }
        default {
            error "eco: unknown plan step $kind"
        }
    }
}

# nets that the removed cells leave without pins
set emptied 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
global_connect
puts "eco plan: [llength $added] cells added, [llength $removed] removed, $emptied empty nets removed"

# first places
# each new cell starts at the mean of the pins that it connects to, taken
# over a few passes so that chains of new cells spread between their ends
proc pin_place {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed_once {}
foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        dict set placed_once [$inst getName] 1
    }
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $added {
        if {[dict exists $placed_once [$inst getName]]} continue
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set status [$other_inst getPlacementStatus]
                if {$status eq "NONE" || $status eq "UNPLACED"} continue
                lassign [pin_place $other] x y
                incr xs $x
                incr ys $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    $inst setPlacementStatus PLACED
}

# every cell of the start stays where it is: locked around each
# legalization, and never resized or removed by repair
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend start_insts $inst
    }
}
proc legalize {} {
    global start_insts
    set statuses {}
    foreach inst $start_insts {
        lappend statuses [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $start_insts status $statuses {
        $inst setPlacementStatus $status
    }
}
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
legalize

# rounds
# a round repairs and legalizes first, then routes what changed and fills.
# buffers added after detailed routing would have no wires, so nothing is
# repaired once a round has routed.
# the margins are those of the release's repair, except for hold: paths of
# the start that hold by a few picoseconds are left as they are, and only
# what the change breaks is repaired
set slew_margin 10
set setup_margin 10
set hold_margin 3
set summary [open $reports/eco_summary.txt w]
set fill_cells {}
foreach flavour {R L SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$flavour
    }
}
set max_rounds 3
for {set round 1} {$round <= $max_rounds} {incr round} {
    if {$round > 1} {
        remove_fillers
        global_route -start_incremental
    }
    set round_shapes [net_shapes $block]

    # routed nets carry their extracted parasitics, and new nets have none
    # until they are routed, so the round's check after routing decides
    extract_parasitics -for_timing
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $reports/eco_hold_before_$round.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $reports/eco_setup_before_$round.rpt
    unset_case_analysis $test_controls
    repair_design -case_ports -slew_margin $slew_margin
    set_case_analysis 0 $test_controls
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    legalize

    # every net whose pins changed loses its wires and is routed again
    set touched 0
    dict for {name pins} [net_shapes $block] {
        if {[dict exists $round_shapes $name] && [dict get $round_shapes $name] eq $pins
            && ($round > 1 || ([dict exists $start_shapes $name] && [dict get $start_shapes $name] eq $pins))} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
    detailed_route -output_drc $reports/eco_drc_$round.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    filler_placement $fill_cells
    global_connect

    extract_parasitics -for_timing
    set found [violations]
    puts $summary "round $round: $touched nets routed again, $found"
    puts "eco round $round: $touched nets routed again, $found"
    if {[clean $found]} break
}
foreach inst $start_insts {
    $inst setDoNotTouch 0
}

# what changed against the start
set now_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set now_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set cells_added 0
set cells_moved {}
set cells_resized 0
dict for {name place} $now_cells {
    if {![dict exists $start_cells $name]} {
        incr cells_added
        continue
    }
    lassign [dict get $start_cells $name] location master
    if {[lindex $place 0] ne $location} {
        lappend cells_moved $name
    }
    if {[lindex $place 1] ne $master} {
        incr cells_resized
    }
}
set cells_removed 0
dict for {name place} $start_cells {
    if {![dict exists $now_cells $name]} {
        incr cells_removed
    }
}
set nets_rerouted 0
dict for {name pins} [net_shapes $block] {
    if {![dict exists $start_shapes $name] || [dict get $start_shapes $name] ne $pins} {
        incr nets_rerouted
    }
}
puts $summary "cells added $cells_added, removed $cells_removed, resized $cells_resized, moved [llength $cells_moved], nets with changed pins $nets_rerouted"
foreach name $cells_moved {
    puts $summary "moved: $name"
}
close $summary

check_placement -verbose -report_file_name $reports/eco_placement.rpt
drt::check_drc -output_file $reports/eco_final_drc.rpt

# the scan chains with the new registers ahead of their neighbours
set listing [open $::env(ECO_START_CHAINS)]
gets $listing header
set rows {}
while {[gets $listing line] >= 0} {
    lappend rows [split $line "\t"]
}
close $listing
# registers placed ahead of one neighbour stand in the order of their
# insertion, each after the one before
set ahead {}
foreach insert $chain_inserts {
    dict lappend ahead [plain [lindex $insert 1]] [lindex $insert 0]
}
set chains [open $reports/scan_chains.tsv w]
puts $chains $header
set position 0
set chain ""
foreach row $rows {
    lassign $row row_chain row_position name
    if {$row_chain ne $chain} {
        set chain $row_chain
        set position 0
    }
    if {[dict exists $ahead [plain $name]]} {
        foreach new_flop [dict get $ahead [plain $name]] {
            set flop [find_inst $new_flop]
            lassign [$flop getLocation] x y
            puts $chains [format "%s\t%d\t%s\t%.3f\t%.3f" $chain $position [$flop getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr position
        }
        dict unset ahead [plain $name]
    }
    puts $chains [format "%s\t%d\t%s\t%s\t%s" $chain $position $name [lindex $row 3] [lindex $row 4]]
    incr position
}
close $chains
if {[dict size $ahead]} {
    error "eco: neighbours not found in the scan listing: [dict keys $ahead]"
}

foreach stage {eco final placed} {
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
write_verilog $build/eco.v
write_verilog $build/final.v

report_design_area > $reports/eco_area.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/eco_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/eco_skew.rpt
