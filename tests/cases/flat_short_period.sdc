# deliberate test bug: the core clock at half its period, which flat timing must fail
source constraints/lea_cluster.func.sdc
create_clock -name core_clk -period 470 [get_ports core_clk]
