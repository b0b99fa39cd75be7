.. ----------------------------------------------------------------------------
.. 023-eco2-signoff.rst  Sign-off run of release 2.1 with --record
.. ----------------------------------------------------------------------------

Run 023: sign-off of release 2.1
================================

Cause
-----

Run 022 made the metal-only change of release 2.1 and ran only the layout
groups of sign-off. This run judges the whole of ``clos_im_90mhz_eco2``
and writes its figures to ``runs/signoff.csv`` (``--record``), so that the
release run can compare them.

Run
---

The build folder was empty. ``make grade-route eco2-final eco2-synth`` laid
out release 2.0 and made the change on its routed database, and ``make
route views-1.0 eco-final views`` and ``make views-2.0 views-2.1`` built
the views that the own checks read. The frozen list that ``make
eco2-frozen-list`` wrote equals the committed one, and the two pictures of
release 2.1 came out unchanged. Then::

    signoff run signoff/clos_im_90mhz_eco2.toml --record --out build/signoff/clos_im_90mhz_eco2

First try
---------

The first run failed one item of the gate-level simulation, the final
netlist's ``test=framing`` from every start state::

    FAIL  gatesim      23 of 24 items passed, 802 s
            fail final/test=framing,period_ns=11.111,exact_period: fails from seed1, seed2, seed3, ones: BENCH FAIL framing: 44 errors, after: ERROR cycle 5326: reg_rdata 80000000 outside reg_ack

The 44 errors all fall in the 200 cycles of scan shift of the case "scan
shift after cells taken in test mode, then the exit from test mode", which
release 2.1's bench patch adds. The register pins come from registers on
the chains, so in the netlist with scan they carry chain data while the
chains shift (interface section 9: with ``scan_en`` high every register
shifts). The RTL and the synthesized netlist have no chains, which is why
the bench, its coverage and the synthesized netlist passed. The counts
that the case reads after the exit were right on the final netlist. The
case already stopped traffic during the shift for the same reason, but kept
checking the register pins.

The bench patch now stops the register-pin checks from the start of the
shift until the exit's register reset has cleared ``reg_ack`` and
``reg_rdata``, and checks them again from the next register cycle on. The
reference model and the other cases are unchanged, and the flag cases still
pass on release 2.1 and fail 15 cases on release 2.0 (``make
eco2-flag-cases``).

Results
-------

The second run, with the changed bench patch, printed these lines
(excerpt)::

    PASS  frozen       9 of 9 items passed, 285 s
    PASS  routing      6 of 6 items passed, 408 s
    PASS  bench        16 of 16 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 548 s
    PASS  coverage     3 of 3 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 763 s
    PASS  lvs          10 of 10 items passed, 769 s
    PASS  mutants      2 of 2 items passed, 879 s
    PASS  drc          3 of 3 items passed, 1046 s
    PASS  goals        24 of 24 items passed, 0 s
    PASS  faults       3 of 3 items passed, 596 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clos_im_90mhz_eco2: 31 passed; not applicable: rebuilt, levels, record

The run took 18 minutes. Its goals items include::

    nets_rerouted  57 (at most 57)
    cells_added    0 (at most 0)     cells_removed  0 (at most 0)
    cells_moved    0 (at most 0)     cells_resized  0 (at most 0)
    setup_slack_ns 0.063689 (at least 0.05)
    hold_slack_ns  0.092789 (at least 0.05)
    bench_min_grant_latency_cycles 6, bench_max_grant_latency_cycles 6

The frozen check found no change to the base layers, ports, pins, pin
order, outline, clock tree, met5 or via4, with the four flag flops allowed
on the clock tree. The faults check caught all three planted faults of the
rule (the rule of release 2.0 with 110 errors, a flag never set with 82
and a flag set from ``lookup_done`` with 24). Coverage was 100% of 456
lines and 166 branches, and mutants 30 of 30 and 19 of 20 in control
(mutant 107 survives, as in release 2.0).

The following table compares the main figures with the release run of
release 2.0 (run 021), whose recorded figures are those of
``runs/signoff.csv``. The synthesized cells are those of each release's own
synthesis of its RTL, which the equivalence checks compare with the layout;
the layout of 2.1 holds release 2.0's cells.

==============================  ==================  ==================
Figure                          Release 2.0 (021)   Release 2.1 (023)
==============================  ==================  ==================
Setup slack, ss                 +0.070 ns           +0.064 ns
Hold slack, ff                  +0.094 ns           +0.093 ns
Mean clock arrival, clk_core    2.550 / 0.978 ns    2.552 / 0.979 ns
(ss / ff)
Mean clock arrival, clk_reg     0.977 / 0.363 ns    0.977 / 0.363 ns
(ss / ff)
Clock slew at the registers,    146.8 ps            146.8 ps
tt (worst leaf)
Static drop, VDD / VSS          0.089% / 0.088%     0.089% / 0.088%
Power                           185.85 mW           185.87 mW
Wire length                     2,715,410 um        2,720,960 um
Timed endpoints                 40,420              40,436
Synthesized cells               32,144              32,279
==============================  ==================  ==================

The worst electrical item is port 2's ``first_q`` driver at ss, 1.416 ns
of 1.486 ns and 46.6 fF of 48.53 fF, as in run 022.

Clock leaves and own checks
---------------------------

``make eco2-clock-leaves`` wrote ``doc/clock_leaves_2.1.csv`` from this run.
The worst leaf is release 2.0's (``clknet_leaf_228_clk_core``, 146.8 ps,
3.2 ps of headroom). The four leaves that took a flag flop read, at
typical:

========================  =====  ========  ========
Leaf                      Port   2.0       2.1
========================  =====  ========  ========
clknet_leaf_103_clk_core  0      110.2 ps  117.5 ps
clknet_leaf_43_clk_core   1      102.5 ps  110.1 ps
clknet_leaf_28_clk_core   2      93.6 ps   103.7 ps
clknet_leaf_127_clk_core  3      100.3 ps  102.7 ps
========================  =====  ========  ========

``make own-checks-eco2`` passed on the same build, with the first bench
patch: the floorplan and spare checks, the abstract, constraint and model
checks with their cases (every timing model group within 0.002 ns), the
GDS comparison (9 layers differ, none frozen), the scan shift of all
chains, the four-state reset check, both reset runs with a full readback,
the equivalence with release 2.1's RTL (``EQUIVALENT (exit 0)``) and its
late-flag cut, the frozen list, the flag cases, the timing of the change,
the stage's rule cases and the chain cases. The spare check gave each spare
type's reach: 407.7 um for ``and2_1``, 409.2 um for ``mux2_1``, 410.0 um for
``nor2_1`` and 411.0 um for ``dfrtp_1``, whose cells the four used clusters
no longer hold, and 187.2 to 191.1 um for the other types.

Unchecked and caveats
---------------------

The own checks ran before the bench patch changed, and the change touches
only the scan case's register-pin checks, which the own checks don't run
on a netlist with chains. The release run repeats both on the changed patch.
