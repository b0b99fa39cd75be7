.. ----------------------------------------------------------------------------
.. 027-release.rst  Release run of releases 1.0, 1.1, 2.0, 2.1 and 2.2
.. ----------------------------------------------------------------------------

Run 027: release run with release 2.2
=====================================

Cause
-----

Release 2.2 passed every check and goal of its sign-off run but the bench
items that ``tb/pending`` lists (run 026). The release run rebuilds all
five releases from a clean clone and judges them with the sign-off
command's release bars, under which an open item fails.

Run
---

Commit c8a839d was cloned afresh, with an empty build folder, and ``make
signoff SIGNOFF_ARGS=--release`` ran for 165 minutes (9,882 s). The
layouts of the grade, of release 2.1's change and of release 2.2 were
built in 15 minutes beside the rebuild of release 1.0 to GDS and the ECO
of release 1.1. The sign-off runs of 1.0 and 1.1 ended 82 and 83 minutes
after the start, those of 2.0 and 2.1 at 101 and 104 minutes, beside the
own checks of the four releases. Release 2.2's sign-off run started once
those four had ended, beside its own checks, and ended at 157 minutes;
its last check, the design rules, ended 31 minutes after it started. The
clock leaf and power tables took the last 7 minutes. The commits after
c8a839d change records and documents only.

The committed pictures of all five layouts came out byte for byte
unchanged.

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
    PASS  goals        24 of 24 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_90mhz_eco2: 32 passed; not applicable: rebuilt, levels
    == signoff run of clos_im_90mhz_lp
    PASS  frozen       4 of 4 items passed, 374 s
    FAIL  bench        14 of 16 items passed, 810 s
    ERROR mutants      0 of 1 items passed, 905 s
    ERROR coverage     1 of 2 items passed, 939 s
    FAIL  gatesim      20 of 24 items passed, 1337 s
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  goals        21 of 21 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1074 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL clos_im_90mhz_lp (not signed off): 28 passed; failed: bench,
      coverage, mutants, gatesim; not applicable: rebuilt, levels

Releases 1.0, 1.1, 2.0 and 2.1 pass with the figures of runs 014, 016,
021 and 023 (the record check of each). Release 2.2 is **not signed off**.
Its figures equal those of run 026 (setup slack +0.132 ns, hold slack
+0.101 ns, power 166.0 mW), and every check and goal passes but the four
items of ``tb/pending``, which the release bars fail: the locked bench's
SRAM model takes an armed stored-bit fault only at a rising edge of the
macro's write clock, so ``test=stored_fault`` (5 errors) and
``test=counters`` (134 errors) fail on the gated macros, with their
gate-level runs, and coverage and the mutant draw stop on the first of
them. ``make`` therefore ends with exit status 1.

The own checks of all five releases passed, each with its failing case.
For release 2.2: the port-buffer item (412 of 412, the farthest 7.9 um)
and its moved-buffer case, the spare check with its gated-leaf and
tied-clock cases, the timing models within 0.020 ns of the flat layout in
every group and input pin with the hand-off driving cell on both sides,
the abstract equal to release 2.0's in every pin and strap, the eight
chains shifted, the four-state reset check, both reset runs with a full
readback and the proof of the final netlist against release 2.2's RTL.
The rebuilt tables equal the committed ones::

    lp-bank-timing-check: PASS, the rebuilt table equals doc/sram_clocks_2.2.csv
    lp-bank-timing-case: PASS, the table fails on a layout without gates
    grade-clock-leaves-check: PASS, the rebuilt table equals doc/clock_leaves_2.2.csv
    lp-power-check: PASS, the rebuilt table equals doc/power_2.2.csv
    lp-power-case: PASS, the table fails on a run without activity
    grade-clock-leaves-check: PASS, the rebuilt table equals doc/clock_leaves_2.0.csv
    grade-clock-leaves-check: PASS, the rebuilt table equals doc/clock_leaves_2.1.csv

CI
--

``.ci/run`` passed on a clean clone of f844b29 with an empty home folder
in 14 min 41 s (881 s), beside the first hour of this run; on c8a839d
it took 6 min 38 s. Release 2.2's
``lock,design,bench,mutants`` run in it ends open on the same two bench
runs and the mutant draw, which ``tb/pending`` lists, so CI passes.

Unchecked
---------

Release 2.2's coverage and mutants were not measured, and the release run
does not sign it off. Power and drop rest on the SRAM's typical view.
