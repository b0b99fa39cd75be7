.. ----------------------------------------------------------------------------
.. 024-release.rst  Release run of releases 1.0, 1.1, 2.0 and 2.1
.. ----------------------------------------------------------------------------

Run 024: release of 2.1 beside 1.0, 1.1 and 2.0
===============================================

Cause
-----

Release 2.1 passed its sign-off run with ``--record`` (run 023). The
release run rebuilds all four releases from a clean clone and judges them
with the sign-off command's release bars.

Run
---

Commit 9592f60 was cloned afresh, with an empty build folder, and ``make
signoff SIGNOFF_ARGS=--release`` ran for 73 minutes (4,391 s). The grade of
release 2.0 was laid out, release 2.1's change made on its routed database
and 2.1's RTL synthesized in 4 minutes, beside the rebuild of release 1.0
to GDS with its views and the ECO of release 1.1 with its views and
picture, which took 17 minutes. The sign-off runs of 1.0 and 1.1 then ran
side by side (35 minutes), and those of 2.0 and 2.1 started once the
views and pictures of the grade and of 2.1 stood, 16 minutes after 1.0's
and 1.1's, and ran 34 minutes beside the own checks of the four releases.
The clock leaf tables of 2.0 and 2.1 and their cases took the last 4
minutes. A CI run on a clean clone of the same commit went beside it (see
below).

The final DEFs of the four layouts are byte for byte those of the build
of run 023, and the committed pictures came out unchanged.

Results
-------

The sign-off runs printed these lines (excerpt)::

    == signoff run of clos_im
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im: 31 passed; not applicable: frozen, rebuilt, levels
    == signoff run of clos_im_eco1
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_eco1: 32 passed; not applicable: rebuilt, levels
    == signoff run of clos_im_90mhz
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_90mhz: 32 passed; not applicable: rebuilt, levels
    == signoff run of clos_im_90mhz_eco2
    PASS  frozen       9 of 9 items passed, 372 s
    PASS  gatesim      24 of 24 items passed, 1041 s
    PASS  goals        24 of 24 items passed, 0 s
    PASS  faults       3 of 3 items passed, 712 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_90mhz_eco2: 32 passed; not applicable: rebuilt, levels

Every recorded figure of ``runs/signoff.csv`` came out equal for releases
1.0, 1.1 and 2.1, which are those of runs 014, 016 and 023. For release
2.0 all but power are equal; power reads 185.84 mW against the recorded
185.85 mW, the figure of run 021 (185.8 mW), whose workload ran at exactly
11.111 ns. Release 2.1 keeps the figures of run 023: setup slack +0.0637
ns, hold slack +0.0928 ns, 57 nets rerouted and no cell added, removed,
moved or resized, with the three planted faults of the rule caught and
the bench, coverage (100%), mutants (30 of 30, 19 of 20 in control) and
gate-level simulation of both netlists passing at 11.111 ns.

The own checks of the four releases passed, each with its failing case.
For release 2.1: the abstract equals release 2.0's in every pin and strap
(``compare_abstract: PASS ... 7 passed``), the timing models agree with
the flat layout (every group within 0.020 ns), the GDS comparison finds 9
layers changed and none frozen, the eight chains shift with chains 2 and 4
at 1,087 cells, the reset runs with a full readback and the four-state
reset check pass, the final netlist is proved equal to release 2.1's RTL
and the late-flag cut fails the proof, and the flag cases pass on 2.1 and
fail 15 times on 2.0::

    eco2-equivalence-cut: PASS, the proof fails on a flag set from lookup_done
    eco2-flag-cases: PASS, release 2.1 passes and release 2.0 fails 15 cases
    grade-clock-leaves-check: PASS, the rebuilt table equals doc/clock_leaves_2.1.csv
    grade-clock-leaves-check: PASS, the rebuilt table equals doc/clock_leaves_2.0.csv

CI
--

``.ci/run`` ran on a clean clone of commit 9592f60 with an empty home
folder in 8 minutes 35 seconds, beside the release run. It printed
``SIGNOFF PARTIAL`` for the ``--only`` runs of the four configurations with
every run check passing (release 2.1: lock, design, bench 16 of 16 and
mutants), and the flag cases passed. An earlier try with an environment
emptied of every variable but ``PATH`` and ``HOME`` failed, since the
simulator's cell models are found through ``PDK_ROOT``; CI runs with the
machine's environment and an empty home folder.

Unchecked and caveats
---------------------

Those of releases 2.0 and 2.1 stand (integration notes, sections 12.4 and
13.6). No locked limit was found to misstate the requirements, and the
pending list is empty.
