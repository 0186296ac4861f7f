# power of a saved step at the workload: the workload's port activity is
# played through the netlist by the router's own simulator, at the typical
# corner, with wires estimated from placement or global routes
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(POWER_WIRES)] && $::env(POWER_WIRES) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

report_power_profile -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE) > $::env(POWER_OUT).profile
report_power -digits 4 > $::env(POWER_OUT)
puts "power at the workload written to $::env(POWER_OUT)"
