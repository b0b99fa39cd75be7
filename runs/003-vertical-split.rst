.. ----------------------------------------------------------------------------
.. 003-vertical-split.rst  Share of the 216 um between the SRAM rows
.. ----------------------------------------------------------------------------

Run 003: vertical split
=======================

Cause
-----

The three SRAM rows leave 216.46 um of the core height to the south band,
read channel, write channel and north band. The south band showed almost no
overflow in run 002, so part of it can go to a busier channel. Each row top
moves in steps of 6.9 um.

Fix
---

Four trials on the limits of run 002, each with the south band cut from
39.46 to 32.56 um:

=====  ===========  ==========  ===========  ==========
Trial  South band   Read        Write        North band
=====  ===========  ==========  ===========  ==========
Q1     32.56        78.6        57.9         47.4
Q3     32.56        78.6        64.8         40.5
Q4     32.56        85.5        57.9         40.5
=====  ===========  ==========  ===========  ==========

Figures
-------

=====  ================  ======================================
Trial  Overflow at 0.2   Overflow at 0.15, 0.15, 0.1, 0.1
=====  ================  ======================================
Q1     1,335             39
Q3     1,011             24
Q4     2,386             766
=====  ================  ======================================

Q3 left the write channel at x 750 to 950 um and the mouth of the column
B-C channel into the read channel as the last crowded places.

Decision
--------

Take the 6.9 um from the south band for the write channel. Run 005 takes a
further 6.9 um from the north band for the write channel.
