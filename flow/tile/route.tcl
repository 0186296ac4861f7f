source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# design at both corners
read_db $build/cts.odb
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

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
# without -allow_congestion the router fails on any real overflow, so the
# markers left in its report are edges over the adjusted capacity alone.
file delete -force $reports/route_congestion.rpt
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt} message]} {
    puts "global route overflows, see $reports/route_congestion.rpt: $message"
    write_db $build/groute_failed.odb
    exit 1
}
set markers 0
if {[file exists $reports/route_congestion.rpt]} {
    set channel [open $reports/route_congestion.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set channel [open $reports/groute_overflow.rpt w]
puts $channel "gcell edges over the adjusted capacity: $markers, real overflow: 0"
close $channel
write_db $build/groute.odb

# repair at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns_before.rpt
global_route -start_incremental

# scan_en is freed while its tree is repaired, as after the clock tree
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns.rpt
report_tns -max -digits 1 > $reports/groute_tns.rpt
report_worst_slack -min -digits 1 > $reports/groute_hold_wns.rpt
report_tns -min -digits 1 > $reports/groute_hold_tns.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/groute_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $reports/groute_hold_fast.rpt
write_db $build/groute.odb

# routed utilization
# only fill is added after this point, so the core's share is fixed here.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set summary [format "routed cells %.1f um2 in a core of %.1f um2, %.1f%%" $cell_area $core_area $utilization]
puts $summary
set channel [open $reports/utilization.rpt w]
puts $channel $summary
close $channel
if {abs($utilization - $routed_utilization) > $utilization_tolerance} {
    error [format "routed utilization %.1f%% is outside %.1f%% +- %.1f%%" \
        $utilization $routed_utilization $utilization_tolerance]
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# antennas
# the platform's technology LEF has no antenna rules, so this check finds
# nothing by construction and no diode is inserted
check_antennas -report_file $reports/route_antenna.rpt

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# final checks
check_placement -verbose -report_file_name $reports/route_placement.rpt
drt::check_drc -output_file $reports/route_final_drc.rpt
report_design_area > $reports/route_area.rpt

# the router's patches are lost at extraction, so the layout is written
# before the timing below.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max -digits 1 > $reports/route_wns.rpt
report_tns -max -digits 1 > $reports/route_tns.rpt
report_worst_slack -min -digits 1 > $reports/route_hold_wns.rpt
report_tns -min -digits 1 > $reports/route_hold_tns.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $reports/route_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/route_limits.rpt
report_clock_skew -digits 1 > $reports/route_skew.rpt
