# deliberate test bug: a budget on a port that the tile does not have
set_input_delay -clock core_clk -max 600 [get_ports bundle_parity]
