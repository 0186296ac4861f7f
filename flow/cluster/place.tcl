source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/pdn.odb
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

# timing at placement
# clocks are still ideal, and only the slow corner is loaded, with the constraints' derates.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $reports/place_hold.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $build/placed.odb
write_def $build/placed.def
