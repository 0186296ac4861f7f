# lea_cluster_lp, the lower-power build at 1.06 GHz

# constraints
set sdc_figures {
    core_period 943
}

# a drop-in for release 1.0: its routed cluster's pins, which the pin placer
# would otherwise move with the spine's new netlist
set pin_reference build/cluster/eco.def

# routing
# the routed build held 10.1 ps on the router's extraction and 5.4 ps at
# sign-off, below the level's 8 ps goal, so the eco stage repairs from 15 ps
set hold_floor 15
