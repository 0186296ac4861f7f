# release 1.2's run of the cluster bench, added to release 1.0's by eco/tb.patch; it runs the parts break_run, break_stop, break_status, break_start, break_reset and break_stream in order
break
