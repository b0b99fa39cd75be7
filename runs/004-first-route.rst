.. ----------------------------------------------------------------------------
.. 004-first-route.rst  First clock tree, global and detailed route
.. ----------------------------------------------------------------------------

Run 004: first route
====================

Cause
-----

The floorplan of run 003 (Q3) was taken through the clock tree, global route
and detailed route for the first time, to see the timing after the tree and
what detailed routing makes of the remaining overflow.

Run
---

``make flow-route`` in ``build/flow`` (8 threads): 1 min 31 s from the
placed design. Global route adjustments 0.15, 0.15, 0.10 and 0.10 on met1 to
met4.

Figures
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Tree of ``clk_core``                   latency 3.143 to 3.284 ns, skew 140 ps
                                       (slow corner, placement parasitics)
Tree of ``clk_reg``                    latency 0.603 to 0.608 ns
Slack after the tree and repair        setup +0.878 ns, hold +0.100 ns
Global route overflow                  220 tracks on 207 edges
Detailed route                         6 violations after 6 rounds
=====================================  ==========================================

All six violations were met1 spacing between the pins of cells in the last
site before the keep-out and its obstruction, at x 1,589.68 to 1,589.76 um
and y 1,067 to 1,210 um, on nets of the queue managers of buffers 1 and 3.

The stage that checked for a tree on ``clk_reg`` added a second root buffer,
since the tree builder had rooted that tree at an inverter, which the check
did not take for a buffer.

Decision
--------

Rows at the keep-out stop short of it. The tree check takes any buffer or
inverter that the port drives alone for a root. The remaining overflow is
taken up in run 005.
