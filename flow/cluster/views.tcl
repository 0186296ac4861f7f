source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
set corner $::env(VIEW_CORNER)

# one corner a session, because with several loaded every view gets the
# slow corner's clock to output and would hide hold at the chip level.
read_db $build/eco.odb
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}

# the timing view takes the functional constraints without set_driving_cell,
# because the timing model would count the driving cell of the clock ports
# into every arc. the chip gives the real drivers.
set ::clock_tree_built 1
set channel [open $::env(SDC_FUNC)]
set lines [split [read $channel] "\n"]
close $channel
eval [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $views/lea_cluster_$corner.spef
report_clock_latency -digits 1 > $views/latency_$corner.rpt

# timing view
write_timing_model -library_name lea_cluster_$corner -cell_name lea_cluster $views/lea_cluster_$corner.lib

# abstract and netlist
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lea_cluster.lef
    write_verilog $views/lea_cluster.v
}
