.. ----------------------------------------------------------------------------
.. 015-eco1.rst  ECO of release 1.1: counters that stop
.. ----------------------------------------------------------------------------

Run 015: ECO of release 1.1
===========================

Cause
-----

From release 1.1 the 32 statistics counters stop at 0xFFFFFFFF instead of
wrapping (interface sections 6.3 and 7.2). The change is made as an ECO on
the routed layout of release 1.0, whose RTL, scripts and constraints stay
as they are. The RTL and bench changes are the patches ``eco/eco1_rtl.patch``
and ``eco/eco1_bench.patch``, which make applies to a copy under
``build/eco/src``, and the ECO has its own sign-off configuration,
``signoff/clos_im_eco1.toml``.

ECO stage
---------

The patched copy synthesizes to 33,638 cells, against 31,893 for release
1.0, because synthesis maps the counters' next-state logic afresh.
``eco/find_cones.py`` compares the two synthesized netlists register by
register, by simulation of each register's fan-in with unevenly weighted
random inputs. Exactly the 1,024 D pins of the counter registers changed,
and the layout of release 1.0 agreed with its own netlist at every register
pin. The following table gives the sizes of the changed cones, counted as
the gates that drive only the changed pins.

================================  ======  ==========================================
Cone                              Gates   Use
================================  ======  ==========================================
patched netlist                   4,365   upper bound of cells added
released netlist                  4,162
released layout                   4,325   upper bound of cells removed (with repair
                                          buffers)
patched gates the layout lacks    3,404   lower bound of cells added
released gates left driving       2,515   lower bound of cells removed
nothing
================================  ======  ==========================================

Of the patched cones' nets, 1,895 were found in the layout, 1,614 of them
proved equal by exhaustive simulation of their 16 or fewer inputs and the
rest by simulation and equal inputs. The increment's carry chain is among
them, so the stop's all-ones term reuses the released chain.

``eco/eco1.tcl`` runs on the released routed database with every released
cell locked and, for the repairs, held at its size. It adds and connects
the 3,404 cells, connects the counter registers to them, and removes the
2,515 gates and 7 antenna diodes that then drive nothing, which are the
gates that the netlist comparison named. The new cells start at the
weighted centre of their neighbours and are spread by the placer to the
flow's density of 0.60, since the counters sit in the crowded west band.

The first tries showed why each step is there. With the new cells
legalized straight from the centres, 45 cells moved over 12 rows and up to
282 um, and setup was -10.7 ns on extracted wires. The select nets of the
counters, 64 nets of 32 loads each, were left unbuffered by synthesis, and
placed wires read them too short: setup was +0.389 ns on placed wires
but -0.922 ns on extracted ones. Timing is therefore read again on the
global routes (-0.508 ns) and repaired there, in a session of its own,
which took it to +0.711 ns with 231 buffers and 547 resized new cells.

The incremental global route leaves 45 gcell edges one track over along
the west edge, where the counters meet the ingress pins, and detailed
routing then ends with 0 violations. Antenna repair took two rounds (16
nets, then 1) and inserted 4 diodes and 3 repeaters. On extracted wires
the stage read setup +0.435 ns at the slow corner and hold +0.110 ns at the
fast corner with no slew or load limit broken, so the final timing repair
left the layout unchanged. The stage takes about one minute on 8 threads.

Sign-off
--------

``signoff run signoff/clos_im_eco1.toml --record`` on the tree of commit
3d4228a printed these lines (excerpt, with the items of the frozen check
from its report)::

    PASS  equiv        6 of 6 items passed, 297 s
    PASS  frozen       7 of 7 items passed, 474 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 2515 changes
    PASS  bench        16 of 16 items passed, 614 s
    PASS  coverage     3 of 3 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 668 s
    SIGNOFF PASS clos_im_eco1: 31 passed; not applicable: rebuilt, levels, record

The record check wrote the run's 17 figures to ``runs/signoff.csv``. The
faults ``counters_wrap`` and ``counter_event_wins`` failed
``test=counters`` with 85 and 95 errors. Coverage of the patched RTL is
100% of lines and branches, and mutants 30 of 30 and 19 of 20 in control
logic.

The frozen check gives these figures.

================  ======  ==============================================
Figure            Value   Bound
================  ======  ==============================================
cells_added       3,704   3,404 to 4,365
cells_removed     2,515   2,515 to 4,325
cells_resized     0
cells_moved       0       at most 0
nets_rerouted     9,577
================  ======  ==============================================

The 3,704 added cells are the 3,404 of the patched cones, the buffers of
the two repairs that remained, and the antenna diodes and repeaters. The
following table compares the ECO with release 1.0. The release 1.0 figures
come from a whole sign-off run of the released build on the same tree,
which passed with the record check, so they equal run 014. The cell counts
and the west band's density (66.5% against 65.0% in 1.0, planned at 65% or
less) come from the floorplan check on the routed layouts.

=============================  ===================  ===================
Figure                         Release 1.0          Release 1.1 (ECO)
=============================  ===================  ===================
Setup slack, func, ss          +0.655 ns            +0.655 ns
Setup slack, func, tt          +2.013 ns            +2.009 ns
Setup slack, func, ff          +2.325 ns            +2.323 ns
Setup slack, shift, ss         +21.970 ns           +21.969 ns
Hold slack, func, ff           +0.085 ns            +0.085 ns
Hold slack, func, tt           +0.152 ns            +0.151 ns
Hold slack, func, ss           +0.359 ns            +0.357 ns
Synthesized cells              31,893               33,630
Cells in the layout            38,244               39,429
Cell area                      439,906 um2          445,281 um2
Wire length                    2.650 m              2.722 m
Router violations, DRC         0, 0                 0, 0
LVS                            match                match
Power (estimate)               155.8 mW             155.9 mW
Static drop VDD, VSS           0.074%, 0.073%       0.074%, 0.073%
=============================  ===================  ===================

The worst setup path of the block is unchanged, in the match logic. The
counters' worst path runs from a counter bit through the released carry
chain into the new stop and select logic.

Checks
------

``make own-checks-eco`` passed: the floorplan check on the ECO's layout,
pin order included, the clock report, the abstract with its bad cases, the
hand-off constraints and timing models with theirs, the scan shift of all
eight chains on the ECO's netlist, the four-state reset check and both
reset runs with a full readback on the patched RTL and bench, and the proof
by the equivalence checker that the ECO's netlist equals the patched RTL
(``make eco-equivalence``, 2 minutes). The committed list of removed cells
equals the stage's report (``make eco-check-removed``), and a copy with
one name left out fails.

Unchecked and caveats
---------------------

The incremental global route ends with 45 gcell edges one track over
capacity, which the release 1.0 flow does not allow. Detailed routing
cleared them. The new cells raise the west band's density to 66.5%, over
the 65% of the floorplan plan, which the floorplan check reports as a note. The sign-off draw of mutants put one mutant into the
counters (their write decode, caught). The stop logic has no mutant of its
own in the draw, and the two fault patches of the sign-off configuration
stand in for it. Survivor 107 of the draw is that of release 1.0, outside
the counters. The caveats of run 013 stand for the rest.
