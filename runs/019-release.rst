.. ----------------------------------------------------------------------------
.. 019-release.rst  Release run of clos_im 2.0 beside 1.0 and 1.1
.. ----------------------------------------------------------------------------

Run 019: release 2.0
====================

Cause
-----

Release 2.0 hands over the 90 MHz grade of the block (runs 017 and 018)
beside releases 1.0 and 1.1, which must rebuild to the figures of their
release runs. The release run rebuilds all three from a clean clone and
judges them with the sign-off command's release bars.

Run
---

Commit e0ab938 was cloned afresh, with an empty build folder, and ``make
signoff SIGNOFF_ARGS=--release`` rebuilt the kit views, release 1.0 to GDS
with its reports and views, the ECO of release 1.1 with its views and
picture, and the grade to GDS with its views and picture, in 25 minutes on
8 threads. It then ran ``signoff run signoff/clos_im.toml --release`` and
``signoff run signoff/clos_im_eco1.toml --release`` side by side (44
minutes), and ``signoff run signoff/clos_im_90mhz.toml --release`` beside
the own checks of the three releases (66 minutes). The whole run took 86
minutes.

The rebuilt layouts are those of the earlier runs: the ECO stage of 1.1
printed the lines of run 015, the grade's final DEF is byte for byte that
of run 018, and the committed pictures came out unchanged.

Results
-------

The sign-off runs printed these lines (excerpt)::

    signoff run signoff/clos_im.toml --release
    PASS  slack        45 of 45 items passed, 396 s
    PASS  bench        16 of 16 items passed, 801 s
    PASS  mutants      2 of 2 items passed, 1196 s
    PASS  lvs          10 of 10 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 1631 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 615 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/clos_im_eco1.toml --release
    PASS  slack        45 of 45 items passed, 369 s
    PASS  frozen       7 of 7 items passed, 632 s
    PASS  bench        16 of 16 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 1154 s
    PASS  lvs          10 of 10 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1746 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 577 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_eco1: 32 passed; not applicable: rebuilt, levels

The grade's run printed these lines (excerpt)::

    signoff run signoff/clos_im_90mhz.toml --release
    PASS  lock         3 of 3 items passed, 2 s
    PASS  electrical   19 of 19 items passed, 300 s
    PASS  slack        45 of 45 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  frozen       4 of 4 items passed, 399 s
    PASS  rtl          6 of 6 items passed, 535 s
    ERROR coverage     1 of 2 items passed, 611 s
    FAIL  bench        14 of 16 items passed, 646 s
            fail run/test=core_reset,period_ns=11.111: BENCH FAIL core_reset: 1 errors, after:
              ERROR cycle 300001: watchdog: core_reset still running after 300000 cycles, ...
            fail run/test=counters,period_ns=11.111: BENCH FAIL counters: 40 errors, ...
    ERROR mutants      0 of 1 items passed, 647 s
    PASS  clocks       16 of 16 items passed, 673 s
    FAIL  gatesim      20 of 24 items passed, 755 s
    PASS  lvs          10 of 10 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1322 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL clos_im_90mhz (not signed off): 27 passed; failed: bench, coverage,
    mutants, gatesim; not applicable: rebuilt, levels, faults

Releases 1.0 and 1.1 pass the release bars with every figure equal to runs
014 and 016 (record 19 of 19 each): setup +0.655 ns, hold +0.085 ns,
155.8 and 155.9 mW.

Release 2.0 is not signed off. Its run passes 27 checks, every goal
(mean arrivals 2.550, 0.978, 0.977 and 0.363 ns, grant latency exactly 6
cycles, setup +0.070 ns and hold +0.094 ns) and the record check against
run 018, and its frozen check finds the pins, pin order and outline of
release 1.1 unchanged. It fails on the six items of the pending list,
which the release bars do not allow to stay open: the locked bench's
``test=counters`` and ``test=core_reset`` at 11.111 ns, the same two runs
on the gate-level netlists, and coverage and mutants, which need every run
to pass (run 018 gives the causes).

The own checks of releases 1.0 and 1.1 passed, each with its failing case.
Those of the grade passed but one: the abstract matches release 1.1's in
every pin and supply strap (``compare_abstract: PASS ... 7 passed``) and
each of its three bad copies fails, the spare clusters reach every point
within 186.4 um, the eight chains shift with 0 mismatches, the reset runs
pass at 11.111 ns with a full readback after every reset, and the final
netlist is equivalent to the grade's RTL. The slow timing model misses its
check on the scan inputs' hold by 0.004 ns in both modes
(``check_model: FAIL, 1 slacks outside 0.020 ns``), as in run 018, and
``make own-checks-grade`` therefore ends with an error.

CI's ``.ci/run`` passed on a clean clone of commit 7d717cc with an empty
home folder in 14 minutes 40 seconds, while the release run loaded the
machine: the lock, design and bench checks of releases 1.0 and 1.1 (about
5 minutes each), the grade's synthesis and placement with the floorplan
and spare checks, equivalence of its placed netlist, its early sign-off
run, the reset checks and the match proof. Commit e0ab938 changes only
the scan shift simulation, which CI does not run, and CI passed again on a
clean clone of commit 8664b97, which adds this record, in 13 minutes 7
seconds on an idle machine.

Unchecked and caveats
---------------------

The caveats of runs 016 and 018 stand. For the grade: the two bench runs,
coverage and mutants at 11.111 ns are pending; the slow model's scan-input
hold is a listed miss; the clock slew at the registers is 146.8 ps against
the limit of 150 ps; the setup goal holds with 0.020 ns; SRAM-based figures
are estimates; metal density is unchecked and no fill is inserted.
