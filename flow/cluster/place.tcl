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

# exchange port registers
# a region between the spine's last macro and the die edge keeps the named
# registers next to their pins, so that neither the pin wire nor the fan-out
# of the ready input crosses the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {edge patterns} $port_regions {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $program_cell} {
            lappend boxes [$inst getBBox]
        }
    }
    set x_edges [lsort -integer [lmap box $boxes {expr {$edge eq "east" ? [$box xMax] : [$box xMin]}}]]
    set halo [ord::microns_to_dbu [lindex $row_halo 0]]
    set box [lindex $boxes 0]
    if {$edge eq "east"} {
        set x_range [list [expr {[lindex $x_edges end] + $halo}] [$core xMax]]
    } else {
        set x_range [list [$core xMin] [expr {[lindex $x_edges 0] - $halo}]]
    }
    set region [odb::dbRegion_create $block port_$edge]
    odb::dbBox_create $region [lindex $x_range 0] [$box yMin] [lindex $x_range 1] [$box yMax]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "port region %s: %d cells in x %.2f to %.2f um" $edge $members \
        [ord::dbu_to_microns [lindex $x_range 0]] [ord::dbu_to_microns [lindex $x_range 1]]]
    if {$members == 0} {
        puts "no cell matches $patterns"
        exit 1
    }
}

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
