set core_period 943
set fabric_period 2500

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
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
# functional mode holds scan_en at 0, so scan muxes and clock gate test enables pass functional paths only
set_case_analysis 0 [get_ports scan_en]
# functional mode holds test_mode at 0, so every reset passes through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ahb-lite port
set ahb_inputs [get_ports {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_haddr[*] ahb_hwdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# exchange streams
set exchange_inputs [get_ports {xin_valid xin_data[*] xout_ready}]
set_input_delay {*}$core_outside -max 470 $exchange_inputs
set_input_delay {*}$core_outside -min 0 $exchange_inputs
set exchange_outputs [get_ports {xin_ready xout_valid xout_data[*]}]
set_output_delay {*}$core_outside -max 510 $exchange_outputs
set_output_delay {*}$core_outside -min 0 $exchange_outputs

# scan ports
# they carry no functional data but stay timed, at the shift budget's share of each period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max [expr {0.3 * $fabric_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max [expr {0.3 * $fabric_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# clock domain crossings
# fabric to core is only the bridge's request toggle and the words it qualifies, safe within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# two synchronizer stages follow every fabric to core toggle, so no hold relation exists
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# core to fabric is only the response toggle, the words it qualifies and the interrupt level, safe within one fabric period
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# two synchronizer stages follow every core to fabric toggle, so no hold relation exists
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# asynchronous resets
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
# the pins arrive at each clock's ideal edge, which gives the bounds below a start
set_input_delay 0 -clock core_clk $reset_pins
set_input_delay 0 -clock fabric_clk -add_delay $reset_pins
# the pins reach only the first stages of reset synchronizers, and one core period bounds their arrival
set_max_delay $core_period -ignore_clock_latency -from $reset_pins -to [get_clocks core_clk]
# the pins reach only the first stages of reset synchronizers, and one fabric period bounds their arrival
set_max_delay $fabric_period -ignore_clock_latency -from $reset_pins -to [get_clocks fabric_clk]
# both edges of a pin are asynchronous to the clocks and resolved in the first stage, so no hold relation exists
set_false_path -hold -from $reset_pins
