RTL freeze
==========

The RTL is frozen at commit 6617824, the last change that a sign-off run
called for (the reset synchronizer's test-mode bypass written as an OR). At
that commit both benches pass at both levels, and coverage is 100% of lines
and branches at the tile, and 99.7% of lines and 99.2% of branches at the
cluster, as the sign-off runs' coverage checks report. Later RTL changes need a reason from
a sign-off report, a review finding or a failing test, and are recorded here.

No RTL change has been made since the freeze.
