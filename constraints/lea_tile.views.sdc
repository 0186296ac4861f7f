# the timing views take the functional constraints without set_driving_cell,
# because the timing model would count the driving cell of the clock port
# into every arc. the cluster gives the real drivers.
set func_channel [open $::env(SDC_FUNC)]
set func_lines [split [read $func_channel] "\n"]
close $func_channel
eval [join [lsearch -all -inline -not -regexp $func_lines {^\s*set_driving_cell\M}] "\n"]
