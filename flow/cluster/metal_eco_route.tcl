source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# the touched nets of the metal-only ECO, routed in a scratch session from
# the held layout (flow/cluster/metal_eco_hold.tcl), in which every other net
# is special wiring that the router can neither move nor take apart. this
# session runs in OpenROAD, whose detailed router brings the route down to a
# few markers where the flow's own router stopped with some 30 left
# (runs/p512_eco_layout.rst), so it reads and writes DEF and uses only
# OpenROAD's own commands. flow/cluster/metal_eco_mend.tcl mends the rest.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/metal_eco_held.def
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set_routing_layers -signal $min_routing_layer-$::env(ECO_TOP_LAYER)
global_route -congestion_report_file $reports/metal_eco_congestion.rpt
# the markers stood at 3 from the 7th iteration on; a run toward the
# default 64 stood at 5 after its 60th, an hour in, so the route stops
# after the 12th
detailed_route -output_drc $reports/metal_eco_drc.rpt -droute_end_iter 12
write_def $build/metal_eco_routed.def
