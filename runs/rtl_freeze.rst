RTL freeze
==========

The RTL is frozen at commit 6617824, the last change that a sign-off run
called for (the reset synchronizer's test-mode bypass written as an OR).
Later RTL changes need a reason from a sign-off report, a review finding or
a failing test, and are recorded here.

No RTL change has been made since the freeze, so both sign-off runs that
passed ran on the frozen RTL. The tile's run at commit 1583c9a, whose tile
RTL is the same, passed its bench with 100% of lines and of branches
covered. The cluster's run at commit a3a1f62, with the bench as extended
after the freeze, passed its bench with 99.7% of lines and 99.6% of branches
covered. A landing run of the cluster before the freeze read 99.7% of lines
and 99.2% of branches, on RTL with two more branches.
