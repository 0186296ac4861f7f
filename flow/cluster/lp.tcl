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

# clock tree
# the clock insertion stays within 10 ps of release 1.0's (459, 327 and 252
# ps at SS, TT and FF). lea_tile_lp's own tree is about 35 ps deeper at SS
# than lea_tile's, and the spine's registers are balanced to the tiles'. at
# a skew limit of 30 ps the tree builder kept back 55 ps for legalizing and
# routing and built the spine's tree 497 to 519 ps deep, with 22 ps of
# skew; at 60 ps it built it 375 to 404 ps deep, with 29 ps, and the branch
# balance then sets the spine against the tiles. the tile branch's root is
# fed from the port's net, 7 ps ahead of the port buffer.
set cts_max_skew 60
set tile_branch_from_port 1
