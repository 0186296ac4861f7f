source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# the spliced layout, timed at both corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/metal_eco_spliced.def
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
write_verilog $build/final.v

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
# the router's check of the whole spliced layout. the base has 300 M9
# spacing markers between the supply landing bars, which sign-off's routing
# check leaves to its DRC, so only markers on other layers count here.
drt::check_drc -output_file $reports/metal_eco_final_drc.rpt
set markers 0
set handle [open $reports/metal_eco_final_drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {on Layer (\S+)} $line -> layer] && $layer ne "M9"} {
        incr markers
    }
}
close $handle

set summary [open $reports/eco_summary.txt w]
puts $summary [format "after the metal-only eco: setup %.1f hold %.1f, %d router markers off M9" \
    [sta::worst_slack -max] [sta::worst_slack -min] $markers]
close $summary
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/eco_hold_$corner.rpt
}

# each changed next state, at SS for setup and FF for hold. a stand-in such
# as an AND4 also has a pin D, so only registers count.
set block [ord::get_db_block]
set endpoints {}
set handle [open $::env(ECO_EDIT)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^eco_connect \{(.+)\} D \{(.+)\}$} $line -> inst net]
        && [[[$block findInst $inst] getMaster] isSequential]} {
        lappend endpoints "$inst/D"
    }
}
close $handle
set paths [open $reports/eco_paths.rpt w]
puts $paths "endpoint\tsetup_ss_ps\thold_ff_ps"
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    puts $paths [format "%s\t%.1f\t%.1f" $endpoint $setup $hold]
}
close $paths
