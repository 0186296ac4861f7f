# lea_cluster_lp, the lower-power build at 1.06 GHz

# constraints
set sdc_figures {
    core_period 943
}
