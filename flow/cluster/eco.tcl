source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# routed design at both corners and in both modes
read_db $build/final.odb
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

# tool settings
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

set clock_min_routing_layer M4
set route_layer_adjustment 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# slew and load are counted with the test controls free, because sign-off
# checks their trees although both modes hold them constant.
set test_controls [get_ports {scan_en test_mode}]
proc violations {} {
    global test_controls
    set found [list setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]] \
        removal [format %.1f [worst_removal]]]
    unset_case_analysis $test_controls
    lappend found slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
    set_case_analysis 0 $test_controls
    return $found
}

# removal
# the synchronizers' stages are cleared only in test mode, where a reset pin
# reaches the clears with no tree while the stages' clocks come through it,
# and sign-off takes the pin's input delay at a mean clock arrival of its
# own: on lea_cluster_fast's layout of c3a955e that lay 16 ps earlier than
# the router's, and removal held 13.4 ps here and -0.3 ps at sign-off. so the
# clears keep a floor of their own, and one below it gets a delay buffer
# ahead of its stages, at most removal_steps in a row. in functional mode
# the clear is a constant, so the delay costs no timing there.
set removal_floor 25
set removal_buffer BUFx2_ASAP7_75t_R
set removal_steps 3
proc clear_pins {} {
    get_pins -hierarchical -filter "name == RESETN || name == SETN" *
}
proc worst_removal {} {
    set worst ""
    foreach pin [clear_pins] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || ![string is double $slack]} {
            error "no removal slack at [get_full_name $pin]"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no asynchronous clear or set pin found"
    }
    return $worst
}

proc clean {found} {
    global hold_floor removal_floor
    expr {[dict get $found setup] >= 0 && [dict get $found hold] >= $hold_floor
        && [dict get $found removal] >= $removal_floor
        && [dict get $found slew] == 0 && [dict get $found capacitance] == 0}
}

set before [violations]
set summary [open $reports/eco_summary.txt w]
puts $summary "routed: $before"

if {[clean $before]} {
    puts "eco: no violations remain on the routed cluster ($before), so final.odb is copied through unchanged"
    puts $summary "no violations remain, the routed database is copied through unchanged"
    close $summary
    # make compares dates here, so the copies take the time of copying
    foreach suffix {odb def v} {
        file copy -force $build/final.$suffix $build/eco.$suffix
        file mtime $build/eco.$suffix [clock seconds]
    }
    exit 0
}

# nets as they stand, by their pins and the cells on them
set block [ord::get_db_block]
proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
remove_fillers
set standing [net_shapes $block]

# repair
global_route -start_incremental
set slew_margin 10
set setup_margin 10
# a grade whose hold floor lies above the usual margin repairs up to its floor
set hold_margin [expr {max(10, $hold_floor)}]
unset_case_analysis $test_controls
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# each clear below the removal floor gets a buffer ahead of all the pins
# of its net, placed at their mean, until it holds the floor
set removal_added 0
for {set step 0} {$step < $removal_steps} {incr step} {
    set nets {}
    foreach pin [clear_pins] {
        if {[get_property $pin slack_min] >= $removal_floor} continue
        set iterm [$block findITerm [get_full_name $pin]]
        dict set nets [[$iterm getNet] getName] 1
    }
    if {![dict size $nets]} break
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] ni {RESETN SETN}} continue
            set iterm
        }]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $removal_buffer] removal_delay_$removal_added]
        set delayed [odb::dbNet_create $block removal_delay_${removal_added}_net]
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            $load disconnect
            $load connect $delayed
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $delayed
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
        puts $summary "removal: removal_delay_$removal_added ahead of [llength $loads] clear pins of $name"
        incr removal_added
    }
    # the new nets have no wire yet, so their delay is read as pins alone
    # until the route; the buffers sit beside the pins they drive
    detailed_placement
}
detailed_placement

# every net whose pins were added, moved or resized loses its wires, so
# that the router lays them again from the new guides.
set touched 0
dict for {name pins} [net_shapes $block] {
    if {[dict exists $standing $name] && [dict get $standing $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts $summary "nets rerouted: $touched"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# fill and checks
set fill_cells {}
foreach flavour {R L SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $reports/eco_final_drc.rpt

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v

extract_parasitics -for_timing
set after [violations]
puts $summary "after the eco: $after"
close $summary
report_design_area > $reports/eco_area.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/eco_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/eco_skew.rpt
