.. ----------------------------------------------------------------------------
.. 006-overflow-sources.rst  Where the last overflow of global route comes from
.. ----------------------------------------------------------------------------

Run 006: sources of the last overflow
=====================================

Cause
-----

After run 005 the global route stage ended with 12 to 40 tracks of overflow
from one change to the next, in a handful of routing cells at the junctions
of the channels, while detailed routing finished clean.

Trials
------

Each trial ran from the netlist to detailed route on 4 threads (about
1 min 35 s each).

=====  ================================================  ================
Trial  Change against R2                                 Global overflow
=====  ================================================  ================
R3     read channel limit 10%                            29
R4     met1 adjustment 0.10                              15
R5     read channel 85.5 um, north band 26.7 um          139
R6     as R5, met3 adjustment 0.05                       96
R7     junctions of the channels limited to 1%           17
R8     every channel limit halved                        39
R9     read channel at column C limited to 5%            113
R10    as R9, adjustment 0.10 on every layer             271
=====  ================================================  ================

On the clock tree database of R2, global route alone gave 44 tracks with the
adjustments of the flow, 11 with 0.10 on every layer, 3 with 0.15, 0.15,
0.00 and 0.05, and more congestion rounds (30 against 150) changed nothing.

In R12 (keep-out gap of six sites, adjustments 0.15, 0.15, 0.00, 0.05) the
stage's log showed where the overflow comes from. The following table gives
the overflow after each step of the stage.

================================================  ================
Step                                              Overflow, tracks
================================================  ================
First global route                                5
Slew and load repair (92 buffers in 85 nets)      152
Timing repair (770 cells sized, 9 hold buffers)   132
Power recovery                                    134
================================================  ================

The repairs of the stage raised 5 tracks to 152, which the incremental
routes after them could not bring down.

Decision
--------

After its repairs the stage routes every net again, and it fails when any
routing cell edge stays over capacity. Run 007 takes up the cells that
remain.
