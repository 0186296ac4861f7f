# lea_tile_lp, the lower-power build at 1.06 GHz

# constraints
# the functional constraints of lea_tile with these figures, in ps. the port
# budgets are rederived from release 1.2's flat crossing slack in the flow
# reference.
set sdc_figures {
    core_period 943
    bundle_budget 605
    reset_budget 610
    west_budget 675
    east_budget 645
}

# timing repair
# repair gives slack beyond its margin away for power, so the margin is the
# sign-off goal of 20 ps with 10 ps for routing. hold keeps release 1.0's
# margin: more puts hold buffers on the west port's paths, which have the
# least setup slack. the routed tile is repaired again below the goals of
# 20 ps setup and 8 ps hold, with 2 ps for sign-off's extraction.
set setup_margin 30
set eco_setup_floor 22
set eco_hold_floor 10
