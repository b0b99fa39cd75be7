.. ----------------------------------------------------------------------------
.. 029-release.rst  Release run of releases 1.0, 1.1, 2.0, 2.1 and 2.2
.. ----------------------------------------------------------------------------

Run 029: release run with release 2.2
=====================================

Cause
-----

Release 2.2 passed its sign-off run with its SRAM input pins held to
0.5 ns (run 028). The release run rebuilds all five releases from a clean
clone and judges them with the sign-off command's release bars, under
which an open item fails.

Run
---

Commit 35d4c3c was cloned afresh into a folder of the build cache, with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--release`` ran for
170 minutes (10,224 s). The layouts of the grade, of release 2.1's change
and of release 2.2 were built in 11 minutes beside the rebuild of release
1.0 to GDS and the ECO of release 1.1. The sign-off runs of 1.0 and 1.1
ended 83 and 88 minutes after the start, those of 2.0 and 2.1 at 107 and
112 minutes, beside the own checks of the four releases. Release 2.2's
sign-off run started once those four had ended, beside its own checks,
and ended at 159 minutes; its last check, the design rules, ended
25 minutes after it started. The clock leaf, power and SRAM input
transition tables took the last 11 minutes. The commits after 35d4c3c
change records and documents, and add the Makefile's stop on an unset
``PDK_ROOT`` or ``FLOW_HOME``, which changes no target.

An earlier release run, of commit fd426a9, stopped after an hour: release
1.0's finish read its pin-shape log while release 2.2's finish, beside it,
was rewriting the same file. Commit 35d4c3c gives each layout its own log
folder for that step and for the DEF writes.

The clone stood apart from the locked limits, so each sign-off run gives
the lock check as not applicable. ``signoff run CONFIG --only lock`` on a
second clean clone of 35d4c3c, beside the locked limits, passed for all
five configurations (3 of 3 items; 2 of 2 for ``clos_im_eco1``, which has
no limits file of its own name).

The committed pictures of all five layouts came out byte for byte
unchanged.

Results
-------

The sign-off runs printed these lines (excerpt)::

    == signoff run of clos_im
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im: 30 passed; not applicable: lock, frozen, rebuilt, levels
    == signoff run of clos_im_eco1
    PASS  frozen       7 of 7 items passed, 650 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_eco1: 31 passed; not applicable: lock, rebuilt, levels
    == signoff run of clos_im_90mhz
    PASS  frozen       4 of 4 items passed, 603 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_90mhz: 31 passed; not applicable: lock, rebuilt, levels
    == signoff run of clos_im_90mhz_eco2
    PASS  frozen       9 of 9 items passed, 632 s
    PASS  goals        24 of 24 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_90mhz_eco2: 31 passed; not applicable: lock, rebuilt, levels
    == signoff run of clos_im_90mhz_lp
    PASS  frozen       4 of 4 items passed, 389 s
    PASS  bench        16 of 16 items passed, 731 s
    PASS  coverage     3 of 3 items passed, 1002 s
    PASS  gatesim      24 of 24 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1429 s
    PASS  drc          3 of 3 items passed, 1482 s
    PASS  goals        21 of 21 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1058 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_90mhz_lp: 31 passed; not applicable: lock, rebuilt, levels

All five releases are signed off. Releases 1.0, 1.1, 2.0 and 2.1 pass with
the figures of runs 014, 016, 021 and 023, and release 2.2 with those of
run 028 (the record check of each): setup slack +0.208 ns, hold slack
+0.094 ns, power 165.2 mW, 21 of 21 goals. ``make`` ended with exit
status 0.

The own checks of all five releases passed, each with its failing case.
For release 2.2: the port-buffer item (412 of 412, the farthest 7.9 um)
and its moved-buffer case, the spare check with its gated-leaf and
tied-clock cases (worst reach 187.9 um), the timing models within
0.002 ns of the flat layout at every input pin in both modes and corners
with the hand-off driving cell on both sides, the abstract equal to
release 2.0's in every pin and strap, the eight chains shifted, the
four-state reset check, both reset runs with a full readback and the proof
of the final netlist against release 2.2's RTL. The rebuilt tables equal
the committed ones::

    lp-bank-timing-check: PASS, the rebuilt table equals doc/sram_clocks_2.2.csv
    lp-bank-timing-case: PASS, the table fails on a layout without gates
    grade-clock-leaves-check: PASS, the rebuilt table equals doc/clock_leaves_2.2.csv
    lp-power-check: PASS, the rebuilt table equals doc/power_2.2.csv
    lp-power-case: PASS, the table fails on a run without activity
    sram_pin_slew 1.0: worst 1.043 ns at buffer[2].u_bank_0.u_sram/addr0[7], 353 of 440 pins over 0.50 ns, 0 reported over their limit
    sram_pin_slew 1.1: worst 1.061 ns at buffer[2].u_bank_0.u_sram/addr0[7], 354 of 440 pins over 0.50 ns, 0 reported over their limit
    sram_pin_slew 2.0: worst 1.101 ns at buffer[3].u_bank_1.u_sram/din0[26], 374 of 440 pins over 0.50 ns, 0 reported over their limit
    sram_pin_slew 2.1: worst 1.101 ns at buffer[3].u_bank_1.u_sram/din0[26], 374 of 440 pins over 0.50 ns, 0 reported over their limit
    sram_pin_slew 2.2: worst 0.401 ns at buffer[2].u_bank_0.u_sram/addr0[6], 0 of 440 pins over 0.50 ns, 0 reported over their limit
    sram-pin-slews-check: PASS, the rebuilt table equals doc/sram_pin_slew.csv
    sram-pin-slew-case: PASS, the timer reports the planted edge at buffer[0].u_bank_0.u_sram/addr0[0] over its 0.5 ns limit and the table fails
    grade-clock-leaves-check: PASS, the rebuilt table equals doc/clock_leaves_2.0.csv
    grade-clock-leaves-check: PASS, the rebuilt table equals doc/clock_leaves_2.1.csv

CI
--

``.ci/run`` passed on a clean clone of 35d4c3c with an empty home folder
in 16 min 25 s (985 s), after this run. A first try that also emptied the
rest of the environment stopped at once, since the layout tool's flow
folder and the kit's location come from the machine's environment; CI
keeps that environment and empties only the home folder. The Makefile now
stops at once, naming the variable, where ``PDK_ROOT`` or ``FLOW_HOME`` is
unset, as ``env -u FLOW_HOME make kit`` and ``env -u PDK_ROOT make kit``
showed (exit status 2).

Unchecked
---------

The lock was not compared inside the release run, but by the separate
runs above on the same commit. Power and drop rest on the SRAM's typical
view. Releases 1.0 to 2.1 keep their SRAM input transitions above 0.5 ns,
a miss that the README's target tables list.
