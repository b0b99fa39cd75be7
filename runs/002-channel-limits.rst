.. ----------------------------------------------------------------------------
.. 002-channel-limits.rst  Lower density limits in the channels
.. ----------------------------------------------------------------------------

Run 002: channel density limits
===============================

Cause
-----

Run 001 found local logic in the channels, whose nets crowd the buses that
pass through.

Fix
---

Two trials (``build/flow-P1``, ``build/flow-P2``, 4 threads each):

- P1: every channel limited to 15% instead of 40%.
- P2: limits by the load of each channel, north band 5%, write channel 10%,
  read channel 15%, the others 20%, and ``PLACE_DENSITY`` 0.60, since the
  placer raised 0.55 to 0.56 and then 0.60 itself (the least density that
  fits the cells in the open regions is about 0.59).

Figures
-------

The estimate of each placement was routed with the stock adjustment of
0.2 and with 0.1 on every layer.

=====  ================  ================  =========================
Trial  Overflow at 0.2   Overflow at 0.1   Where, at 0.2
=====  ================  ================  =========================
001    5,279             810               north band, write, read
P1     2,553             13                read channel at column C
P2     2,081             1                 write channel at x 650 to
                                           1,000 um, crossbar region
=====  ================  ================  =========================

In P2 the north band and write channel hold 2.8% and 3.7% of their area in
cells, and the west band 59.5%.

Decision
--------

Keep the graded limits of P2. The remaining overflow sits where the column
channels meet the horizontal ones and at the east end of the read channel.
