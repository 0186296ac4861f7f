# laypnr buffers nets over hardened blocks, into blocks and ahead of resets
# against crosstalk, which no limit asks for: at the cluster's global route
# that took 11,500 buffers and cost 80 ps of setup
set_signoff_parts -noise_cures 0
