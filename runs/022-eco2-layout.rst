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
must be made on the routed layout of release 2.0 (run 021) in metal and
via layers alone, from the grade's spare cells, into a layout variant of
its own (``90mhz_eco2``).

Each port takes five cells of one spare cluster. The flop (``dfrtp_1``)
holds the flag, a ``nor2_1`` and an ``inv_2`` form ``first_q | flag`` at its
input behind a scan mux (``mux2_1``), and an ``and2_1`` gates the net that
reached the framing error register. The flag net carries the RTL's name
(``buffer[p].u_ingress.framing_armed``).

Stage
-----

``make eco2-layout`` runs four steps on release 2.0's ``6_final.odb``. The
first picks each port's cluster, chain place, clock leaf, scan enable and
reset nets, wires the cells and writes the patched layout. The second
reads it as DEF in a scratch session, makes every other routed net special
with its shapes as special wires, and routes the changed nets alone. The
third splices their routed entries into the patched DEF and compares the
result with release 2.0 net by net. The fourth checks the rules around the
changed nets and the antenna rule, and writes ``6_1_fill.odb``, from which
the stock report and stream-out steps make ``6_final.*`` (``make
eco2-final``). A net that lost a pin is routed again in full, and a net
that only gained one keeps its wires and gets a branch, so that the clock
leaves keep their tree's wiring. With every changed net routed in full,
the flag flop's leaf of port 0 reached 156.5 ps of clock slew at typical
on the stage's own extraction, against 144.4 ps with branches.

Each port takes the free cluster whose slowest new wire is the fastest,
counted as the driver's output resistance at ss times the wire's
Manhattan length, over the branch of ``first_q`` to ``nor0``, the branch of
the framing net to ``and0`` and the wire from ``and0`` to the register. The
following table gives the clusters and those lengths. Each cluster keeps
``inv1``, ``buf0``, ``buf1`` and ``nand0`` on its tie net.

====  ============  ==========  ============  ============
Port  Cluster       first_q     Framing net   Register
====  ============  ==========  ============  ============
0     spare_x0y4    361.8 um    498.4 um      510.9 um
1     spare_x0y2    369.3 um    83.4 um       85.2 um
2     spare_x1y2    170.2 um    231.4 um      231.5 um
3     spare_x4y0    523.9 um    367.1 um      633.4 um
====  ============  ==========  ============  ============

The flag flop joins a core-clock chain between the two neighbours nearest
its cluster whose leaves have no clock gate, with no synchronizer stage
among them. Its leaf is the nearest of the neighbours', the framing error
register's and the lookup register's leaves that keeps 10 ps of headroom
on the estimate of the leaf table of release 2.0. The following table gives
the chain places and the leaves, with sign-off's clock slew at typical
before and after the change (release 2.0's leaf table, and the same table
rebuilt from a sign-off run of this layout).

====  =====  ========  =========================  ======  ========  ===========  ===========
Port  Chain  Position  Leaf                       Branch  Estimate  Slew 2.0     Slew 2.1
====  =====  ========  =========================  ======  ========  ===========  ===========
0     2      635       clknet_leaf_14_clk_core    80 um   128.0 ps  98.3 ps      134.2 ps
1     2      363       clknet_leaf_43_clk_core    18 um   111.4 ps  102.5 ps     110.2 ps
2     4      1016      clknet_leaf_28_clk_core    24 um   106.5 ps  93.6 ps      103.4 ps
3     4      56        clknet_leaf_131_clk_core   17 um   90.3 ps   79.9 ps      87.4 ps
====  =====  ========  =========================  ======  ========  ===========  ===========

Chains 2 and 4 grow from 1,085 to 1,087 cells, and the stage writes the
variant's ``scan_chains.txt``. Port 0's cluster stands among gated leaves
of the label tables, so its neighbours lie 180 um away and its leaf 80 um.

The change touches 48 nets: the 20 new ones, 12 that lost a pin and were
routed again (the four tie nets, the four nets that reached the framing
error registers and the four scan nets cut at a chain neighbour) and 16
that gained a branch (``first_q``, a scan enable net, a core reset net and
a clock leaf for each port). The stage writes them to
``changed_nets.txt``. Global route of the changed nets left no gcell edge
over capacity, detailed routing ended with 0 violations after three
iterations (6, 4, 0), and the router changed layers on four nets against
antenna violations, which adds no cell. The rule check around the changed
nets found nothing, and ``check_antennas`` found no violation.

Sign-off
--------

``signoff run --only frozen,slack,clocks,electrical,antenna`` ran on a
configuration that points at the variant's DEF and GDS with release 2.0's
limits and a frozen table against release 2.0's DEF (placement,
base_layers, clock_tree, met5 and via4), kept in the build folder. The
release's own configuration is not part of this run. The frozen figures
were the following::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=48
            fail clock_tree: 4 changes: spare_x0y2_flop0 (was on spare_x0y2_tie.LO, is on clkbuf_leaf_43_clk_core.X), ...

Placement, base layers, met5 and via4 passed with 0 changes. The four
clock tree changes are the flag flops, which a frozen table for the
release must list under ``except``. Antenna, slack and clocks passed, with
the worst clock slew still 146.8 ps at ``queue_count[77]``, a leaf that the
change leaves alone. The following table compares sign-off's slack with
that of release 2.0 (run 021).

=====================  ===========  ===========
Figure                 Release 2.0  Release 2.1
=====================  ===========  ===========
Setup, func, ss        +0.0695 ns   +0.0699 ns
Setup, func, tt        +1.212 ns    +1.208 ns
Setup, func, ff        +1.629 ns    +1.626 ns
Setup, shift, ss       +21.856 ns   +21.850 ns
Hold, func, ff         +0.0937 ns   +0.0931 ns
Hold, func, tt         +0.1847 ns   +0.1837 ns
Hold, func, ss         +0.4384 ns   +0.4369 ns
Recovery, func, ss     +1.826 ns    +1.825 ns
Removal, func, ff      +0.220 ns    +0.220 ns
=====================  ===========  ===========

Electrical failed at ss in both modes, with 16 pins over the slew limit
and 5 over the load limit, and passed at tt and ff::

    fail slew/func/ss_100C_1v60: 16 pins over; worst _47227_/Y 2.54 ns (at most 1.486), spare_x0y4_nor0/A 2.54 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 5 pins over; worst remap6625/X 163.2 fF (at most 107.1), _47227_/Y 84.88 fF (at most 48.53)

The pins over are the drivers of ``first_q`` in ports 0, 2 and 3 (a
``nor2b_1``, a ``nor2b_1`` and an ``and2b_1``) and ``and0`` of ports 0 and 3,
with the loads behind them. The registers of ports 0 and 3 lie 880 um and
1,190 um apart, more than a ``nor2b_1`` or ``and2b_1`` branch and an
``and2_1`` wire can cover within their limits, wherever the cluster stands.
Port 2's ``first_q`` driver carries 21 fF of its 48.5 fF already, and the
nearest spare input of any cluster is 155 um from its net.

Relays
------

With ``ECO2_CLUSTERS`` and ``ECO2_RELAYS`` the stage takes named clusters
and relays ``first_q`` through the ``buf0`` of further clusters into a
variant of its own. A layout with the main clusters next to the framing
error registers and two relays each for ports 0 and 3 was made as
``90mhz_eco2r``::

    make eco2-timing ECO2_NAME=90mhz_eco2r ECO2_CLUSTERS="0:spare_x0y1 1:spare_x0y2 2:spare_x1y2 3:spare_x3y0" \
      ECO2_RELAYS="0:spare_x0y5,spare_x0y3 3:spare_x5y2,spare_x4y1"

It touched 56 nets and routed clean, and sign-off's frozen check gave 0
cells added, moved or resized and ``nets_rerouted=56``. Only port 2's
``first_q`` driver stayed over its limits (1.705 ns against 1.486 ns and
56.45 fF against 48.53 fF), setup was +0.063 ns at ss on release 2.0's
worst path, 7 ps less through the coupling of the relays' wires with it and
with the clock root, and hold +0.0928 ns at ff, and
the clock slews of the changed leaves were at most 124.3 ps on the
stage's own extraction. The relays are spare cells beyond the five of one
cluster, and ``spares_used.txt`` lists them with the use ``relay``.

Checks
------

``make eco2-timing`` timed both layouts alike on their extracted
parasitics, each mode and corner in a session of its own. It gave the
same worst slacks as sign-off within 13 ps. Every path through the new
cells kept at least +4.875 ns of setup at ss and +0.254 ns of hold at ff,
the flag flops' reset pins +4.231 ns of recovery and +0.911 ns of removal,
and the registers of the changed leaves +0.686 ns of setup and +0.092 ns
of hold (port 0's leaf, from +0.110 ns). No hold repair was needed. ``make eco2-scan`` shifted all eight chains of the
final netlist with the stage's chain file and failed with release 2.0's,
on chains 2 and 4. ``make eco2-cases`` moved one held wire by a pitch,
which the comparison with release 2.0 found, and gave a changed net a copy
of a held net's wires, which the rule check found as 6 findings. The
equivalence checker proved the final netlist equal to release 2.0's RTL
with the patch that adds ``framing_armed``, which is not yet in the
repository (``EQUIVALENT (exit 0)``, 45 s), and gave no proof against
release 2.0's own RTL (exit 2, 19 points differ).

The stage takes 76 s on 4 threads, the final report, stream-out and
extraction 79 s, the timing of both layouts 71 s, the cases 46 s, the
shift 24 s and the pictures 53 s (``doc/layout_2.1.png``, and
``doc/layout_2.1_ports.png`` with ports 0 and 1 above 2 and 3 and only
the changed nets' wires drawn).

Unchecked and caveats
---------------------

The layout fails sign-off's electrical check at ss, and with relays still
at port 2, so release 2.1 is not signed off. A second scratch run of
sign-off (``--only drc,lvs,routing,grid``, 19 minutes) passed on the
five-cell layout: the KLayout deck's 236 rules with 0 violations, LVS
over 136,107 instances, 39,938 nets and 416 ports, no open or short among
the 39,503 signal nets, and the supply grid. Sign-off's equivalence,
bench, crossings and power checks were not run on this layout. The stage's own clock slews at typical come from the nominal
extraction rules and read 4 to 10 ps above sign-off's.
