source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/pdn.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# global placement
global_placement -timing_driven -density $place_density

# scan chains
source flow/tile/scan_stitch.tcl

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# timing at placement, ideal clock
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $reports/place_hold.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_design_area > $reports/place_area.rpt

set summary [open $reports/place_worst_paths.txt w]
puts $summary [format "%-8s %-5s %-40s %s" slack depth startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {$cell ni $cells} {
                lappend cells $cell
            }
        }
    }
    puts $summary [format "%-8.1f %-5d %-40s %s" [get_property $path slack] \
        [expr {max(0, [llength $cells] - 2)}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
