.. ----------------------------------------------------------------------------
.. 022-eco2-layout.rst  Metal-only layout of release 2.1 on release 2.0
.. ----------------------------------------------------------------------------

Run 022: metal-only layout of release 2.1
=========================================

Cause
-----

Release 2.1 counts a port's framing errors only once a cell has started
since the core reset. The RTL keeps a flag, ``framing_armed``, that rises
with ``first_q`` and gates the framing error register's input. The change
is made on the routed layout of release 2.0 (run 021) in metal and via
layers alone, from the grade's spare cells, into the layout variant
``90mhz_eco2``.

Each port takes five cells of one spare cluster. The flop (``dfrtp_1``)
holds the flag, a ``nor2_1`` and an ``inv_2`` form ``first_q | flag`` at its
input behind a scan mux (``mux2_1``), and an ``and2_1`` gates the net that
reached the framing error register. The flag net carries the RTL's name
(``buffer[p].u_ingress.framing_armed``).

With each port's cluster chosen by its new wires alone, the layout (48
changed nets) passed sign-off's DRC deck, LVS, routing and grid checks in
a scratch run, but the electrical check failed at ss in both modes. The
drivers of ``first_q`` in ports 0, 2 and 3 and ``and0`` of ports 0 and 3
went over their Liberty slew and load limits::

    fail slew/func/ss_100C_1v60: 16 pins over; worst _47227_/Y 2.54 ns (at most 1.486), spare_x0y4_nor0/A 2.54 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 5 pins over; worst remap6625/X 163.2 fF (at most 107.1), _47227_/Y 84.88 fF (at most 48.53)

The lookup and framing error registers of ports 0 and 3 lie 880 um and
1,190 um apart, more than a ``nor2b_1`` or ``and2b_1`` branch and an
``and2_1`` wire can cover, wherever the cluster stands. Port 2's
``first_q`` driver (``nor2b_1`` ``_46860_``) already carried 21 fF of its
48.53 fF, and the nearest spare input of any cluster is 155 um from its
net.

Fix
---

``first_q`` now reaches the set term through spare buffers (relays), and
port 2's driver sheds its other loads onto the relayed copy. The stage
takes the clusters, relays and load moves from ``ECO2_CLUSTERS``,
``ECO2_RELAYS`` and ``ECO2_LOAD_MOVES`` in ``eco/eco2_layout.mk``, whose
defaults are the settings of this run, so ``make eco2-final`` makes the
release layout. Ports 0 and 3 take clusters near their framing error
registers, which cuts ``and0``'s wire from 511 um and 633 um to 224 um and
232 um, and ``first_q`` crosses two relays on its way there. Port 1 keeps its cluster without a relay. The
following table gives the clusters and relays, each relay a ``buf_2``
listed in ``spares_used.txt`` with the use ``relay``.

====  ============  =======================================  ======================
Port  Cluster       Relays of ``first_q``, in order          Moved to relay 1
====  ============  =======================================  ======================
0     spare_x0y1    spare_x0y5_buf0, spare_x0y3_buf0         none
1     spare_x0y2    none                                     none
2     spare_x1y2    spare_x1y2_buf0                          ``_46861_/A``
3     spare_x3y0    spare_x5y2_buf0, spare_x4y1_buf0         none
====  ============  =======================================  ======================

Port 2's relay is the ``buf0`` of its own cluster, which the flag's five
cells leave unused. The clusters x0y2 and x0y1 are the next nearest, 238 um
and 262 um from the driver, against 173 um. The driver now carries
``lookup_done``'s ``D`` and the wire to the relay alone. The relay drives the
set term and the ``A`` input of ``or2_1`` ``_46861_``, which it feeds one
``buf_2`` later with the same value. Moving ``lookup_done``'s ``D`` as well
(``2:all``) would leave the driver a single wire, but it was not needed.

The change touches 57 nets: 25 new ones, 17 that lost a pin and were
routed again (eight tie nets, four nets that fed the framing error
registers, four scan nets cut at a chain neighbour, and port 2's
``first_q``), and 15 that gained a branch. Global route left no gcell edge
over capacity, detailed routing ended with 0 violations (3, 1, 1, 0), and
the router changed layers on four nets against antenna violations, which
adds no cell. The rule check around the changed nets found nothing.

The following table gives the flag flops' chain places and leaves, with
the clock slew at typical from the stage's own extraction.

====  =====  ========  =========================  ======  ========  =========
Port  Chain  Position  Leaf                       Branch  Slew 2.0  Slew 2.1
====  =====  ========  =========================  ======  ========  =========
0     2      190       clknet_leaf_103_clk_core   13 um   116.0 ps  124.3 ps
1     2      364       clknet_leaf_43_clk_core    18 um   109.9 ps  118.8 ps
2     4      1015      clknet_leaf_28_clk_core    24 um   97.5 ps   107.7 ps
3     4      11        clknet_leaf_127_clk_core   10 um   100.7 ps  103.5 ps
====  =====  ========  =========================  ======  ========  =========

Chains 2 and 4 grow from 1,085 to 1,087 cells.

Sign-off
--------

``make eco2-frozen-list`` wrote the frozen table from the stage's lists
(the four flag flops under ``except``, at most 57 nets routed again), and
``signoff run signoff/clos_im_90mhz_eco2.toml --only
frozen,routing,antenna,slack,clocks,electrical,goals,drc,lvs -j 4`` ran in
21 minutes::

    PASS  antenna      1 of 1 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        45 of 45 items passed, 218 s
    PASS  frozen       9 of 9 items passed, 292 s
    PASS  routing      6 of 6 items passed, 433 s
    PASS  clocks       16 of 16 items passed, 467 s
    PASS  lvs          10 of 10 items passed, 825 s
    PASS  drc          3 of 3 items passed, 1259 s
    ERROR goals        15 of 22 items passed, 0 s

The frozen figures were ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=57``, with no change to the base layers, pins,
outline, clock tree (the four flag flops excepted), met5 or via4. The
tightest electrical items are port 2's driver::

    pass slew/func/ss_100C_1v60 0 pins over; worst _46860_/Y 1.416 ns (at most 1.486)
    pass capacitance/func/ss_100C_1v60 0 pins over; worst _46860_/Y 46.6 fF (at most 48.53)

Every goal whose figure the run measured passed: setup and hold slack,
the four clock arrivals, ``nets_rerouted`` and the four cell counts. The
seven that errored are the six bench figures and ``die_area_um2``, which the
bench and placement checks measure, and neither was in the run. The worst
clock slew at typical stays 146.8 ps, at ``queue_count[77]``, a leaf that
the change leaves alone. The following table compares sign-off's slack
with that of release 2.0 (run 021).

=====================  ===========  ===========
Figure                 Release 2.0  Release 2.1
=====================  ===========  ===========
Setup, func, ss        +0.0695 ns   +0.0637 ns
Setup, func, tt        +1.212 ns    +1.212 ns
Setup, func, ff        +1.629 ns    +1.629 ns
Setup, shift, ss       +21.856 ns   +21.855 ns
Hold, func, ff         +0.0937 ns   +0.0928 ns
Hold, func, tt         +0.1847 ns   +0.1832 ns
Hold, func, ss         +0.4384 ns   +0.4362 ns
Recovery, func, ss     +1.826 ns    +1.786 ns
Removal, func, ff      +0.220 ns    +0.220 ns
=====================  ===========  ===========

The worst setup path is release 2.0's (``held_address[0]`` to
``read_result[9]``). It lost 6 ps on sign-off's extraction and 1 ps on the
stage's own.

Checks
------

``make eco2-timing`` timed both layouts alike on their extracted
parasitics, each mode and corner in a session of its own, with no slew,
load or fanout limit broken in either. Every path through the new cells
kept at least +3.855 ns of setup at ss and +0.258 ns of hold at ff, and the
flag flops' reset pins +3.136 ns of recovery and +0.496 ns of removal. The
registers of the changed leaves kept +0.384 ns of setup and +0.101 ns of
hold. The following table gives the worst slack through the one load
that moved.

==================  =====  ==========  ==========  ==========  ==========
Pin                 Mode   Setup 2.0   Setup 2.1   Hold 2.0    Hold 2.1
==================  =====  ==========  ==========  ==========  ==========
``_46861_/A``       func   +5.515 ns   +4.282 ns   +0.742 ns   +0.932 ns
``_46861_/A``       shift  +44.404 ns  +43.171 ns  +0.742 ns   +0.932 ns
==================  =====  ==========  ==========  ==========  ==========

On this extraction port 2's driver carried 43.0 fF and 1.309 ns, 3.6 fF
and 0.107 ns under sign-off's figures.

The views of release 2.1 were built with the recipe of ``make views-2.1``
(``views-variant``), beside copies of release 2.0's and 1.1's views and of
release 2.1's synthesis from the build folder of the main checkout, since
this build holds no layout of releases 1.0 and 1.1. ``make own-checks-eco2
FLOW_CORES=4`` then ran in 13 minutes, and every check passed but one:

- the floorplan check (21 passed) and the spare check (0 failed) with the
  25 listed cells (``flag 4, scan_mux 4, set_term 8, count_gate 4, relay 5``),
- the abstract, constraint and timing model checks with their cases,
- the spare-use cases on release 2.0's layout, the relay cases among them::

      case relay_unlisted (spare): FAIL open_outputs: 1 spare outputs drive nets: spare_x0y5_buf0/X drives eco2_p0_relay
      case relay_listed (spare): check_spares: 0 failed

- the GDS comparison with release 2.0 and its five cases::

      PASS compare_gds_layers: 9 layers differ, none of the 34 frozen layers that the layouts hold (base, met5, via4), and no cell definition

- the scan shift of all eight chains and its cut, the four-state reset
  check, the equivalence with release 2.1's RTL (``EQUIVALENT (exit 0)``)
  and its late-flag cut, and the frozen list.

``reset-readback`` failed on ``test=core_reset``. It runs the grade's bench,
whose reference model still follows release 2.0's rule and counts the rest
of a cell cut by a core reset::

    ERROR cycle 14295: read of 404 gave 00000000, expected one of 00000001+0/ffffffff

The run is of the RTL copy, not the layout, and the bench of release 2.1
is not in this branch.

The GDS comparison used to keep ``li1`` and ``mcon`` as well, and failed on
release 2.1 with 29 shapes of each only in release 2.0 and 54 only in 2.1,
all in the top cell's via instances. The router reaches a cell's pin on
``li1`` through an ``mcon`` via of its own, so every pin joined or cut changes
those two layers. They are no longer kept, and the comparison fails
instead on any cell definition that differs, which a copy with one ``li1``
box in the inverter's cell (``li1_in_cell``) shows.

``make eco2-scan`` shifted all chains of the final netlist with the stage's
chain file and failed with release 2.0's, on chains 2 and 4. ``make
eco2-cases`` found the held wire moved by a pitch and the changed net that
shorts a held net (6 rule findings). ``make eco2-final`` took 89 s on 4
threads, ``make eco2-timing`` 60 s, and ``make eco2-picture`` redrew
``doc/layout_2.1.png`` and ``doc/layout_2.1_ports.png``.

Unchecked and caveats
---------------------

Release 2.1 is not signed off. The sign-off run left out 25 checks
(``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``,
``macros``, ``grid``, ``power``, ``ir``, ``corners``, ``parasitics``, ``sdc``,
``constrained``, ``exceptions``, ``rebuilt``, ``levels``, ``faults`` and
``record``), and its goals item errored on the seven figures of the bench
and placement checks. The clock leaf table of release 2.1 was not rebuilt. Port 2's driver keeps
4% of its load limit and 5% of its slew limit at ss on sign-off's
extraction. With ``ECO2_LOAD_MOVES=2:all`` the stage's own extraction gave
that driver 31.4 fF and 0.970 ns, against 43.0 fF and 1.309 ns for the
release layout, but that layout went through no sign-off run.
