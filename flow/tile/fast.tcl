# lea_tile_fast, the 1.12 GHz speed grade

# constraints
# the functional constraints of lea_tile with these figures, in ps. the port
# budgets are derived in the flow reference.
set sdc_figures {
    core_period 893
    bundle_budget 570
    reset_budget 575
    west_budget 640
    east_budget 620
}

# timing repair
# routing took about 4 ps of hold from the repaired tree, and flat timing
# reads a tile's hold a few ps worse than the tile alone, so hold is
# repaired with more margin than in release 1.0
set hold_margin 16
