# lea_cluster_fast, the 1.12 GHz speed grade

# constraints
# the functional constraints of lea_cluster with these figures, in ps
set sdc_figures {
    core_period 893
}

# placement
# the output stream's registers, read pointer and count sit behind the east
# pins, so that xout_ready and xout_data stay short. the entries stay with
# the exports that fill them.
set port_regions {
    east {u_xout_fifo.xout_data* u_xout_fifo.xout_valid* u_xout_fifo.read_ptr* u_xout_fifo.count* u_xout_fifo.level*}
}

# clock tree
# the grade was laid out and signed off with the builder's earlier skew
# limit, and its insertion has no target beyond its own record
set cts_max_skew 30
