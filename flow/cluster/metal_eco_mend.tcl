source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# the route of the touched nets goes on from the scratch session's wires
# (flow/cluster/metal_eco_route.tcl), whose router reads fewer rules than
# this one: the held nets stay special wiring, so only the touched nets'
# wires move, and the markers left are mended.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/metal_eco_routed.def
source $::env(PLATFORM_DIR)/setRC.tcl
drt::check_drc -output_file $reports/metal_eco_routed_drc.rpt

set_routing_layers -signal $min_routing_layer-$::env(ECO_TOP_LAYER)
global_route
detailed_route -output_drc $reports/metal_eco_mend_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $::env(ECO_TOP_LAYER) -no_timing
puts "finish_route: [finish_route] markers left"
drt::check_drc -output_file $reports/metal_eco_mended_drc.rpt
write_def $build/metal_eco_mended.def
