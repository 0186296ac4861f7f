source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
set corner $::env(VIEW_CORNER)

# one corner a session, because with several loaded every view gets the
# slow corner's clock to output and would hide hold at the cluster.
read_db $build/eco.odb
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/lea_tile.views.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_clock_latency -digits 1 > $views/latency_$corner.rpt

# timing view
write_timing_model -library_name lea_tile_$corner -cell_name lea_tile $views/lea_tile_$corner.lib

# abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lea_tile.lef
}
