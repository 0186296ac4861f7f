source flow/tile/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# design at both corners
read_db $build/placed.odb
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# input buffers
# an input that reaches logic other than registers, buffers and inverters
# gets a buffer at the port
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $unbuffered_inputs} continue
    set logic 0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell \
            -buffer_name input_buffer -net_name input_net
    }
}

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew
report_cts -out_file $reports/cts_tree.rpt

# port delays are measured from the mean register arrival once the tree
# stands, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay
# the cluster clocks its spine at the tiles' pin arrival plus this delay
set insertion [open $reports/cts_insertion.rpt w]
foreach corner {slow fast} {
    set arrival [mean_clock_arrival core_clk $corner]
    puts $insertion [format "%s: mean register arrival %.1f ps" $corner $arrival]
    if {$corner eq "slow" && $arrival > $cts_insertion_target} {
        puts $insertion "over the target of $cts_insertion_target ps"
    }
}
close $insertion

# scan enable tree
# both modes hold scan_en constant, and repair leaves constant nets alone,
# so the case analysis is lifted while slew and load are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# timing repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/cts_limits.rpt
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_tns -max -digits 1 > $reports/cts_tns.rpt
report_worst_slack -min -digits 1 > $reports/cts_hold_wns.rpt
report_tns -min -digits 1 > $reports/cts_hold_tns.rpt
report_design_area > $reports/cts_area.rpt

write_db $build/cts.odb
write_def $build/cts.def
