.. ----------------------------------------------------------------------------
.. 008-first-gds.rst  First pass from the netlist to GDS and hand-off views
.. ----------------------------------------------------------------------------

Run 008: first GDS
==================

Run
---

``make flow-final`` in ``build/flow`` on the settings of run 007, then
``make flow-clocks``, ``make views`` and ``make flow-picture-routed``, and
``signoff run signoff/clos_im.toml --only slack,electrical,clocks --out
build/signoff/route6`` on the final DEF. The flow was run twice from the
netlist, on 6 and on 8 threads, with the same results. On 8 threads the
netlist took 2 min 30 s to GDS: placement about 20 s, the tree and its repair
31 s, global route 9 s, detailed route 10 s, the repair stage after routing
8 s, the final report 7 s and the GDS 12 s. The clock report, the views and
the picture took another 1 min 9 s.

Figures
-------

======================================  =========================================
Figure                                  Value
======================================  =========================================
Placed cells                            35,730, 0.418 mm2, 42.7% of the free area
Setup after placement, ideal clocks     -0.167 ns, within ``buffer[3].u_ingress``
                                        (``data_q[29]`` to ``payload_crc[14]``)
Tree of ``clk_core`` (tree builder)     latency 2.654 to 2.776 ns, skew 123 ps
Tree of ``clk_reg``                     latency 0.579 to 0.587 ns, rooted at an
                                        inverter
Slack after the tree and repair         setup +0.878 ns, hold +0.101 ns
Slack after global route and repair     setup +0.925 ns, hold +0.113 ns
Global route                            no edge over capacity; met1 35.3%,
                                        met2 46.4%, met3 44.0%, met4 30.5% used
Antenna diodes                          60 at global route, 126 in all
Detailed route                          0 violations; 2,669,549 um of wire,
                                        357,594 vias
Extracted, before the repair stage      setup +0.551 ns (slow), hold +0.074 ns
                                        (fast), no slew or load over its limit;
                                        layout left unchanged
Final cells                             36,552 without taps and fill,
                                        0.430 mm2, 43.9% of the free area
======================================  =========================================

The clock report of the final layout (``make flow-clocks``) printed::

    Clock     Corner   Sinks   Min, ns   Max, ns  Spread, ns   Skew, ns
    clk_core  slow     7612     2.547     3.133       0.586      1.575
    clk_core  fast     7612     0.941     1.166       0.225      0.837
    clk_reg   slow       83     0.537     0.642       0.105      0.446
    clk_reg   fast       83     0.218     0.251       0.033      0.421

    Clock     Corner    Pins   Min, ns   Max, ns
    clk_core  slow       16     2.547     2.988
    clk_core  fast       16     0.941     1.113

The skew column is the setup skew of ``report_clock_skew``, which holds the
0.4 ns setup uncertainty and the early clock pins of the label clock gates.
On the placed layout, which has no trees, the report failed as it should
(``make flow-clocks-cases``)::

    case placed: FAIL clock clk_core has no tree: its port drives 5052 pins
    case placed: FAIL clock clk_reg has no tree: its port drives 83 pins

The sign-off run printed::

    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        45 of 45 items passed, 137 s
    PASS  clocks       16 of 16 items passed, 316 s
    figures: period_ns=13.333 setup_slack_ns=0.66015 hold_slack_ns=0.079564

The port skew of ``clk_core`` was 0.131 ns at the slow corner (limit
0.5 ns), around a mean arrival of 2.930 ns.

The repair stage after routing was seen to work on the layout of run 005,
whose extracted wires broke one slew limit::

    ECO before: setup 0.561 ns at slow, hold 0.095 ns at fast, 1 slew or load limits broken
    ECO after: setup 0.557 ns at slow, hold 0.100 ns at fast, 0 slew or load limits broken

That repair used a command of the router's own. The present stage, written
with the common commands, was run on a copy of this layout whose constraints
had the core clock at 12.2 ns instead of 13.333 ns (``build/flow-ecotest``)::

    ECO before: setup -0.582 ns at slow, hold 0.074 ns at fast, 0 slew or load limits broken
    ECO: 46 cells new, resized or moved
    ECO after: setup -0.213 ns at slow, hold 0.095 ns at fast, 0 slew or load limits broken

It repaired 24 failing ends in part, added 25 hold buffers, and routed the
changed nets again with no violation left. It could not close a miss of that
size, as expected.

``make equivalence`` proved both the placed netlist and the routed one
(``6_final.v``) equivalent to the RTL, with ``scan_en`` held at 0 (exit
status 0, no difference found).

A trial without the tree builder's skew bound (R31, ``build/flow-R31``)
gave a tree skew of 122 ps against 123 ps with it, no global route overflow,
and +0.518 ns of setup and +0.095 ns of hold on extracted wires. The bound
does not act on this layout.

A second run of ``make flow-final`` after the last edits of comments in the
flow's files gave a final DEF and netlist with the same digests as the ones
that the sign-off run read.

Open
----

The whole sign-off has not been run on this layout. Hold at the fast corner
is +0.080 ns at sign-off, less than the flow's margin of 0.1 ns. Density fill
(metal) is not inserted. The margin to global route overflow is small (run
007).
