set core_period 943
set bundle_budget 600
set reset_budget 600
set west_budget 550
set east_budget 600

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan enable
# functional mode holds scan_en at 0, so scan muxes and gate test enables pass functional paths only
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# south port
set_input_delay {*}$outside -max $bundle_budget [get_ports {bundle_valid bundle_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bundle_valid bundle_data[*]}]
set_input_delay {*}$outside -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# west port
set_input_delay {*}$outside -max $west_budget [get_ports {bnd_word[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bnd_word[*]}]

# east port
set east [get_ports {exp_valid exp_fwd exp_write exp_addr[*] exp_word[*] flag_unknown[*] flag_changed[*]}]
set_output_delay {*}$outside -max $east_budget $east
set_output_delay {*}$outside -min 0 $east

# scan ports
# they carry no functional data but stay timed, at the shift budget's share of the period
set_input_delay {*}$outside -max [expr {0.3 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.3 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
