# release 1.2 runs of the cluster bench, added to release 1.0's by eco/tb.patch
break
break_run
break_stop
break_status
break_start
break_reset
break_stream
