# lea_cluster_p512_eco, the known break as a metal-only ECO on lea_cluster_p512
# the settings are the derivative's: the ECO adds no cell and moves none
source flow/cluster/p512.tcl
