.. ----------------------------------------------------------------------------
.. 001-baseline-place.rst  Placement of the committed tree and its route estimate
.. ----------------------------------------------------------------------------

Run 001: baseline placement
===========================

Cause
-----

The committed tree places 36,043 cells at 42.9% of the free area with
+0.266 ns of slow-corner setup slack (ideal clocks), but its global route
estimate overflows. The run measures where and why.

Run
---

``make place`` and ``make flow-report`` on the committed tree (channel limit
40% everywhere, south band 40 um, read channel 80 um, write channel 60 um,
stock layer adjustment of 0.2), 43 s and 18 s on 8 threads.

Figures
-------

The estimate overflows by 5,279 tracks (met1 2,213, met2 600, met3 2,330,
met4 136), and 6.0% of the die is above 100%, at most 131% at
(566, 1352) um in the north band. Binned by 50 um, the overflow lies in three
horizontal strips: the north band from x 250 to 750 um, the write channel
from x 250 to 1,000 um, and the read channel west of column B and at
column C. 2,279 of the 2,705 overflowing edges are horizontal.

Global route guides crossing a vertical line in each channel were counted
against the wires that the floorplan planned along it.

=============  ============  =============  ===============
Channel        Line x, um    Nets crossing  Planned wires
=============  ============  =============  ===============
North band     500           150            about 67
Write channel  500           185            about 138
Read channel   1,400         253            about 200
South band     500           108            about 92
=============  ============  =============  ===============

The cell density of the channels was only 10% to 17% of their area, but 98
cells of ``buffer[0].u_ingress`` sat in the north band and about 90 of
``buffer[3].u_ingress`` in the column B-C channel, and their own nets ran
along the channels beside the buses.

Decision
--------

Keep logic that does not belong at an SRAM pin out of the channels, and
review the vertical split of the 216 um between the SRAM rows.
