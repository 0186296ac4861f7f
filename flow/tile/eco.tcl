source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# routed design at both corners
read_db $build/final.odb
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# slew and load are counted with scan_en free, because sign-off checks its
# tree although both modes hold it constant.
proc violations {} {
    set found [list setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]]
    unset_case_analysis [get_ports scan_en]
    lappend found slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $found
}

proc clean {found} {
    expr {[dict get $found setup] >= $::eco_setup_floor && [dict get $found hold] >= $::eco_hold_floor
        && [dict get $found slew] == 0 && [dict get $found capacitance] == 0}
}

set before [violations]
set summary [open $reports/eco_summary.txt w]
puts $summary "routed: $before"

if {[clean $before]} {
    puts "eco: no violations remain on the routed tile ($before), so final.odb is copied through unchanged"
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

# scan_en is freed while its tree is repaired, as after the clock tree
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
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
