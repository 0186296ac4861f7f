source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# design at both corners and in both modes
read_db $build/cts.odb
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

# global route
# signals and clocks stay on M7 and below, and M8 and M9 carry supply alone.
set clock_min_routing_layer M4
set route_layer_adjustment 0.25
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

# repair at global route
# scan_en and test_mode are freed while their trees are repaired, as after
# the clock tree. repaired nets are estimated until they are routed again,
# and a second round mends what their new routes lose.
set slew_margin 10
set setup_margin 10
set hold_margin 10
set test_controls [get_ports {scan_en test_mode}]
proc repair_round {round} {
    global slew_margin setup_margin hold_margin test_controls reports
    estimate_parasitics -global_routing
    global_route -start_incremental
    unset_case_analysis $test_controls
    repair_design -case_ports -slew_margin $slew_margin
    set_case_analysis 0 $test_controls
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_$round.rpt
    estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns_before.rpt
repair_round 1
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    repair_round 2
}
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

# detailed routing takes most of the stage and rarely gains over 30 ps, so
# a global route that misses setup by more stops here.
set groute_setup_floor -30
if {[sta::worst_slack -max] < $groute_setup_floor} {
    puts [format "setup at global route is %.1f ps, under %s ps: no detailed route" \
        [sta::worst_slack -max] $groute_setup_floor]
    exit 1
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# antennas
# the platform's technology LEF has no antenna rules, so this check finds
# nothing by construction and no diode is inserted
check_antennas -report_file $reports/route_antenna.rpt

# fill
# every threshold flavour has fillers of its own, since the implants differ
set fill_cells {}
foreach flavour {R L SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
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
report_clock_latency -digits 1 > $reports/route_latency.rpt
report_clock_skew -digits 1 > $reports/route_skew.rpt
