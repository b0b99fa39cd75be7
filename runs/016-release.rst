.. ----------------------------------------------------------------------------
.. 016-release.rst  Release run of clos_im 1.1
.. ----------------------------------------------------------------------------

Run 016: release 1.1
====================

Cause
-----

Release 1.1 hands over the block with statistics counters that stop, made
as an ECO on release 1.0 (run 015). The release run must rebuild both
releases from a clean clone and pass the sign-off command's release bars
on both configurations, with nothing open.

Run
---

Commit bf59c04 was cloned afresh, with an empty build folder, and ``make
signoff SIGNOFF_ARGS=--release`` rebuilt the kit views, synthesis and the
layout of release 1.0 to GDS, its clock and path reports and its views,
then the patched copy, its synthesis, the cone comparison, the ECO stage,
the views of release 1.1 and its picture. It ran ``signoff run
signoff/clos_im.toml --release`` and ``signoff run
signoff/clos_im_eco1.toml --release``, then the project's own checks of
both releases, on 8 threads in 81 minutes. The ECO stage printed the same
lines as in run 015 (3,404 cells added, 2,515 gates removed, setup +0.435 ns
and hold +0.110 ns on extracted wires), and the committed layout picture
and list of removed cells came out unchanged.

Results
-------

The two sign-off runs printed these lines (excerpt)::

    signoff run signoff/clos_im.toml --release
    PASS  slack        45 of 45 items passed, 271 s
    PASS  bench        16 of 16 items passed, 508 s
    PASS  mutants      2 of 2 items passed, 800 s
    PASS  lvs          10 of 10 items passed, 908 s
    PASS  drc          3 of 3 items passed, 1190 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 339 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/clos_im_eco1.toml --release
    PASS  slack        45 of 45 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  frozen       7 of 7 items passed, 404 s
    PASS  bench        16 of 16 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  lvs          10 of 10 items passed, 921 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 279 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_eco1: 32 passed; not applicable: rebuilt, levels

Both reports give the verdict PASS with ``release`` true and no check left
unrun. The frozen check of the release run gave the figures of run 015:
3,704 cells added, 2,515 removed, 0 resized, 0 moved and 9,577 nets
rerouted.

Every figure of ``clos_im`` equals run 014 and every figure of
``clos_im_eco1`` equals run 015, and the record check compared both with
``runs/signoff.csv``. The views of both releases were built and passed
their checks, and the own checks of both releases passed, each with its
failing case.

CI's ``.ci/run`` passed on a clean clone of commit bf59c04 with an empty
home folder in 16 minutes 12 seconds, while this run loaded the machine.
The lock, design and bench checks of release 1.1 took about 5 minutes
of it, 271 s of which in the bench.

Unchecked and caveats
---------------------

The caveats of runs 013 and 015 stand: mutant 107 is a survivor of the
sign-off draw in both releases that the project's own proof shows harmless,
the drop is fed over every met5 strap, metal density is unchecked with no
fill, figures on paths through an SRAM, power and drop are estimates, and
the ECO's incremental global route left 45 gcell edges one track over,
which detailed routing cleared.
