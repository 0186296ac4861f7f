set shift_period 10000

# shift clocks
# the tester drives both clock pins at the shift rate, still with no phase relation between them.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# sram views
# the SRAMs' Liberty has a typical corner only, so their delays take 10% either way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# test controls
# shift mode holds scan_en at 1, which selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# shift mode holds test_mode at 1, so the reset pins drive the logic past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set tester_delay [expr {0.3 * $shift_period}]

# fabric side ports
set fabric_inputs [get_ports {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_haddr[*] ahb_hwdata[*] scan_in[16]}]
set_input_delay {*}$fabric_outside -max $tester_delay $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[16]}]
set_output_delay {*}$fabric_outside -max $tester_delay $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# core side ports
set core_inputs {xin_valid xin_data[*] xout_ready}
set core_outputs {xin_ready xout_valid xout_data[*]}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# reset pins
# in test mode each reset pin reaches registers of both clocks through the synchronizer bypass, so it is timed against both.
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$core_outside -max $tester_delay $reset_pins
set_input_delay {*}$core_outside -min 0 $reset_pins
set_input_delay {*}$fabric_outside -max $tester_delay -add_delay $reset_pins
set_input_delay {*}$fabric_outside -min 0 -add_delay $reset_pins

# clock domain crossings
# fabric to core is only the bridge's request toggle and the words it qualifies, safe within one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# two synchronizer stages follow every fabric to core toggle, so no hold relation exists
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# core to fabric is only the response toggle, the words it qualifies and the interrupt level, safe within one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# two synchronizer stages follow every core to fabric toggle, so no hold relation exists
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
