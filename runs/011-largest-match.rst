.. ----------------------------------------------------------------------------
.. 011-largest-match.rst  Layout of the largest-match arbiter
.. ----------------------------------------------------------------------------

Run 011: layout of the largest-match arbiter
============================================

Cause
-----

The match arbiter was rewritten to make the largest match of interface
section 5.1 in one cycle, by comparing all 24 assignments of links to
buffers with each other. The first synthesis missed the clock by 5.69 ns by
its own estimate and gave 34,775 cells. Its latest path ran from
``u_request_grant.grant_queue[6]`` to ``u_match.grant_missed[2]`` through
about 70 cells, because the highest count of served links was found by a
running maximum over the 24 assignments, a chain that synthesis kept at its
medium effort. The count is now compared with each reachable value at once,
and the clock was met by the estimate with 32,046 cells, 1,149 more than
before the change.

The first global route then failed with ten vertical edges one track over
capacity, at x 1,890 to 1,966 um and y 800 to 821 um, in the strip east of
SRAM C1. The nets on those edges were the arbiter's own, which the placer
had spread along the narrow strip, across the wires that pass from the north
of the east region down to the crossbar, the egress ports and the link pins.

Fix
---

A placement density limit was added over the upper half of that strip,
from the middle of C1 to its top (specification section 7.4). The
congestion map of the trial at 20% showed the strip nearly empty of wires
and the arbiter moved into the corner north of C1, where the queue managers
and the request unit already sit. Three edges at SRAM corners were then one
track over: the north-east corner of C1 (horizontal, request outputs) and
both ends of the read channel's east mouth (vertical). At 30% the arbiter
keeps part of the strip, and global routing had no overflow.

Runs
----

Each trial ran ``make place route`` on 8 threads from the new synthesis.
The following table compares them.

==========================  ==============  ==============  ==============
Figure                      No limit        20%             30%
==========================  ==============  ==============  ==============
Global route overflow       10 edges        3 edges         none
Setup after placement       -0.726 ns       not read        -0.085 ns
Detailed route              not run         not run         0 violations
==========================  ==============  ==============  ==============

The 30% layout reached GDS in 3 minutes 30 seconds. ``signoff run
signoff/clos_im.toml --only slack,electrical,clocks --out
build/signoff/review4`` (5 minutes 19 seconds) printed::

    PASS  electrical   19 of 19 items passed, 153 s
    PASS  slack        45 of 45 items passed, 153 s
    PASS  clocks       16 of 16 items passed, 317 s
    figures: period_ns=13.333 setup_slack_ns=0.53331 hold_slack_ns=0.095518

Setup slack fell from +0.650 ns (run 009) to +0.533 ns and hold stayed at
+0.096 ns. The function checks and the rest of sign-off were not part of this
run, since the testbench was being changed for the new rules at the time.
