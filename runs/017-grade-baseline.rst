.. ----------------------------------------------------------------------------
.. 017-grade-baseline.rst  First placement of the 90 MHz grade
.. ----------------------------------------------------------------------------

Run 017: baseline of the 90 MHz grade
=====================================

Cause
-----

Release 2.0 is a 90 MHz grade of the block (specification, section 11).
Before any closure work, the function of release 1.1 (``rtl/`` with the
counter patch) was synthesized for the grade's constraints (core clock
11.111 ns, the port budgets times 75/90) and placed on the released
floorplan with the released flow settings, as layout variant ``90mhz``.
The class table below takes its figures from this run, not from the
75 MHz layouts.

Run
---

``make grade-place`` and ``make flow-classes`` with the grade's variables,
on commit 7c3df58 with 8 threads. Synthesis took 10 s and the flow to
placement 1 minute.

Synthesis estimates the grade's netlist at 32,152 cells (7,679 registers,
area 1,874,849), against 33,638 cells for release 1.1's copy synthesized
for 13.333 ns, and reports the clock met by 0.09 ns on its own estimate of
wires, tree and port buffers::

    FLOW-040] 32152 cells, 7679 of them registers, area 1874849.0; the clock
    of 11.11 ns is met with 0.09 ns to spare, by an estimate of the layout
    FLOW-046] the latest path runs from u_request_grant.grant_queue[1]$_DFFE_PP0P_/Q
    to u_match.grant_missed[1]$_DFF_PP0_/D

Results
-------

The following table gives the worst slack of each endpoint class at the
slow corner (setup) and the fast corner (hold), on the placement estimate
of the wires. At placement the clocks are ideal and no timing repair has
run. After the tree the flow repairs timing on the built tree
(``flow/post_cts.tcl``), which rebuilds the logic of failing cones.
Figures on paths through an SRAM rest on its typical-only view and are
estimates.

==================================  ===========  ===========  ===========
Class                               Placed       After tree   Hold, tree
==================================  ===========  ===========  ===========
Single-cycle match                  -1.404 ns    +0.525 ns    +0.265 ns
Match to the queue heads            +1.324 ns    +0.976 ns    +0.184 ns
Counter stop logic                  +1.004 ns    +0.641 ns    +0.206 ns
SRAM read data, half-cycle capture  +1.372 ns    +2.695 ns    +5.867 ns
Address and write buses             +3.873 ns    +3.490 ns    +0.256 ns
Crossbar gather                     +3.489 ns    +4.315 ns    +0.173 ns
CRC paths                           -3.883 ns    +0.408 ns    +0.149 ns
Input ports                         +1.022 ns    +0.641 ns    +0.100 ns
Output ports                        +0.402 ns    +0.404 ns    +0.208 ns
Other                               -0.077 ns    +0.449 ns    +0.133 ns
==================================  ===========  ===========  ===========

The single-cycle match misses by 1.40 ns at placement, close to the plan's
estimate of 1.57 ns. Its worst path starts at a queue's non-empty flag
(``buffer[3].u_queues.nonempty[0]``), which the match selects by the
grant's queue, and ends at ``u_match.match_buffer[3]``. The CRC-32 update
of the ingress port (``payload_crc``) misses by 3.88 ns at placement,
since synthesis maps its XOR tree for area where the clock estimate lets
it. Both close after the tree, where the flow's timing repair rebuilds
their cones: the match by +0.525 ns and the CRC paths by +0.408 ns. The
worst path after the tree is the scan-out port (+0.404 ns at its 8.34 ns
budget). The grant-to-heads path keeps +0.98 ns, well above the plan's
0.14 ns, so the match registers could take a later clock if needed.

The flow then stopped at global route: nine gcell edges overflowed by one
track each, all horizontal, along the keep-out's south edge (x 1,580 to
1,663 um, y 1,035 to 1,070 um), where the grade's grant and match logic
sends its wires west. Run 018 takes it on from there.

Not done here: detailed routing and extracted timing, the sign-off checks,
and the clock arrivals, which the first tree set 0.19 ns late at ss
(run 018).
