.. ----------------------------------------------------------------------------
.. 014-release.rst  Release run of clos_im 1.0
.. ----------------------------------------------------------------------------

Run 014: release 1.0
====================

Cause
-----

Release 1.0 hands over the block with its views. The release run must
rebuild everything from a clean clone and pass the sign-off command's
release bars, with nothing open.

Run
---

Commit 3174d7f was cloned afresh, with an empty build folder, and ``make
signoff SIGNOFF_ARGS=--release`` rebuilt the kit views, synthesis, the
layout to GDS, the clock and path reports, the views with their checks and
the picture, ran ``signoff run signoff/clos_im.toml --release`` and then the
project's own checks, on 8 threads in 41 minutes. The committed picture came
out unchanged.

Results
-------

The sign-off run printed these lines (excerpt)::

    PASS  slack        45 of 45 items passed, 291 s
    PASS  bench        16 of 16 items passed, 590 s
    PASS  gatesim      24 of 24 items passed, 689 s
    PASS  ir           2 of 2 items passed, 743 s
    PASS  lvs          10 of 10 items passed, 847 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 307 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im: 31 passed; not applicable: frozen, rebuilt, levels

The report gives the verdict PASS with ``release`` true and no check left
unrun. Every figure equals run 013 (setup slack +0.655 ns, hold slack
+0.085 ns, 31,893 synthesized cells, 155.8 mW, drop 0.074%), and the
record check compared them with ``runs/signoff.csv``. The views were built
and passed their checks: the abstract check, each hand-off constraint file
read without a warning, and every port group of both timing models within
0.020 ns of the flat layout. The project's own checks passed, each with its
failing case.

CI's ``.ci/run`` passed on a clean clone of commit f3c6dd9 (the release
with one documentation commit) with an empty home folder in 12 minutes
30 seconds.

Unchecked and caveats
---------------------

The caveats of run 013 stand: mutant 107 is a survivor of sign-off's draw
that the project's own proof shows harmless, the drop is fed over every
met5 strap, metal density is unchecked with no fill, and figures on paths
through an SRAM, power and drop are estimates.
