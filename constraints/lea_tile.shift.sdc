set shift_period 10000

# shift clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan enable
# shift mode holds scan_en at 1, which selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# tester ports
set inputs [get_ports {core_rst_n bundle_valid bundle_data[*] bnd_word[*] scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.3 * $shift_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.3 * $shift_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
