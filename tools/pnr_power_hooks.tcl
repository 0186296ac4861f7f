# lower-power build: placement and repairs price the power of the tile's
# workload, played from its port activity, and give slack beyond the target
# for area and power
set_opt_config -spend_slack 1
set_power_test -input_vcd $::env(POWER_VCD) -scope lea_tile_tb/dut
