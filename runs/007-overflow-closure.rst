.. ----------------------------------------------------------------------------
.. 007-overflow-closure.rst  Last routing cells over capacity, and the check
.. ----------------------------------------------------------------------------

Run 007: closing the last overflow
==================================

Cause
-----

With the full route of run 006 the stage still failed on 1 to 30 edges,
nearly all of them in routing cells that an obstruction edge cuts: at the
corners of SRAM C1 (y 510.6 to 517.5 um, x 1,324.8 and 1,807.8 um) and at
the south-west corner of the keep-out (x 1,580.1 um, y 1,062.6 um, capacity
2). The bottom of row 1 lay 3.5 um above a routing cell boundary, because
the grid rule placed the top edges, and in the mirrored row 1 the read data
face is the bottom edge.

Trials
------

=====  ===========================================================  =========
Trial  Change                                                       Overflow
=====  ===========================================================  =========
R11    keep-out gap six sites, adjustments 0.15, 0.15, 0.00, 0.05,   62
       east mouth of the read channel limited to 30%
R13    as R11, with the full route after the repairs                 5
R14    as R13, keep-out corners limited to 30%                       13
R15    as R13, adjustments 0.10, 0.10, 0.00, 0.00                    3
R16    R14 and R15 together                                          1
R22    as R16, full route without timing                             2
R23    as R22, adjustments 0.05, 0.05, 0.00, 0.00                    1
R24    as R23, keep-out south limit 120 x 60 um at 20%               1
R27    as R24, keep-out corner limits of 60 to 120 um at 10%         1
R28    as R27, bottom of row 1 0.8 um below a multiple of 6.9 um     1
=====  ===========================================================  =========

Changing the congestion rounds (50 to 200) or shifting the routing grid did
not move the edge at the keep-out corner. Limits of 10% over 60 to 120 um
beside the keep-out corner (R27) cleared it, and aligning the read data face
of row 1 (R28) cleared the cells at the corners of C1.

The check itself was wrong at first. The router writes the congestion report
file only when a route stores markers, and otherwise the file keeps those of
an earlier route, as the stage log warned. The hook therefore clears the
markers of the database before each route and counts them after it. The
first run of the flow on the settings of R28 had been failed on such old
markers: its routes after the repairs had no edge over capacity.

Decision
--------

Take R28 into the flow: the keep-out corner limits, the row 1 rule, the
adjustments 0.05, 0.05, 0.00 and 0.00, the full route without timing only
when the repaired routes overflow, and the check on the database markers.
The floorplan check holds the read data face of row 1 to the grid, and was
seen to fail when the three SRAMs of row 1 were moved up by 1 um::

    FAIL sram_edges: row 1 bottom 517.700 um is 1.000 um off the grid

The same settings with adjustments of 0.10 on met1 and met2 (R30) failed the
check with 2 edges over, so the margin is small.
