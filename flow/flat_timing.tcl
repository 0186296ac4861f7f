set out $::env(FLAT_OUT)
file mkdir $out

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design lea_cluster

read_spef $::env(CLUSTER_SPEF)
set tiles {}
foreach inst [get_cells -hierarchical -filter "ref_name == lea_tile"] {
    set path [get_full_name $inst]
    read_spef -path $path $::env(TILE_SPEF)
    lappend tiles $path
}
if {[llength $tiles] != 8} {
    puts "FAIL: [llength $tiles] tile instances found, not 8"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set summary [format "setup %.1f ps, hold %.1f ps over %d tiles" $setup $hold [llength $tiles]]
set report [open $out/summary.txt w]
puts $report $summary
close $report
puts "flat timing: $summary"
# a grade may ask for margins beyond zero, in ps
set setup_floor [expr {[info exists ::env(FLAT_SETUP_MIN)] ? $::env(FLAT_SETUP_MIN) : 0}]
set hold_floor [expr {[info exists ::env(FLAT_HOLD_MIN)] ? $::env(FLAT_HOLD_MIN) : 0}]
if {$setup < $setup_floor || $hold < $hold_floor} {
    puts "FAIL: slack under setup $setup_floor ps or hold $hold_floor ps"
    exit 1
}
