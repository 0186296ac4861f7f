# lea_cluster_lp, the lower-power build at 1.06 GHz

# constraints
set sdc_figures {
    core_period 943
}

# a drop-in for release 1.0: its routed cluster's pins, which the pin placer
# would otherwise move with the spine's new netlist
set pin_reference build/cluster/eco.def
