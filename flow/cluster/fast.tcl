# lea_cluster_fast, the 1.12 GHz speed grade

# constraints
# the functional constraints of lea_cluster with these figures, in ps
set sdc_figures {
    core_period 893
}

