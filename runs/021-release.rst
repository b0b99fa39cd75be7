.. ----------------------------------------------------------------------------
.. 021-release.rst  Release run of clos_im 2.0, signed off, beside 1.0 and 1.1
.. ----------------------------------------------------------------------------

Run 021: release 2.0
====================

Cause
-----

Run 019 released the layout of the 90 MHz grade, but the grade's sign-off
failed on release 1.1's bench at 11.111 ns, and its slow timing model
missed the project's model check. Run 020 gave the grade a bench patch of
its own and timed the model check at the model's own input condition. The
release run rebuilds the three releases from a clean clone and judges them
with the sign-off command's release bars.

Run
---

Commit fbd8d21 was cloned afresh, with an empty build folder, and ``make
signoff SIGNOFF_ARGS=--release`` rebuilt the kit views, release 1.0 to GDS
with its reports and views, the ECO of release 1.1 with its views and
picture, and the grade to GDS with its views and picture, in 31 minutes on
8 threads. It then ran the sign-off runs of releases 1.0 and 1.1 side by
side (46 minutes), the grade's beside the own checks of the three releases
(37 minutes), and the rebuild of the clock leaf table with its
cases. The rebuild of the clock leaf table and its cases took 6 minutes, and the
whole run 120 minutes, the first 9 of them beside a CI run on a clean
clone of the same commit.

The rebuilt layouts are those of the earlier runs: the grade's final DEF is
byte for byte that of runs 018 and 019, and the committed pictures came out
unchanged.

Results
-------

The sign-off runs printed these lines (excerpt)::

    signoff run signoff/clos_im.toml --release
    PASS  slack        45 of 45 items passed, 502 s
    PASS  bench        16 of 16 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 1563 s
    PASS  lvs          10 of 10 items passed, 1422 s
    PASS  drc          3 of 3 items passed, 1942 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 739 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/clos_im_eco1.toml --release
    PASS  slack        45 of 45 items passed, 543 s
    PASS  frozen       7 of 7 items passed, 759 s
    PASS  bench        16 of 16 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 1379 s
    PASS  lvs          10 of 10 items passed, 1578 s
    PASS  drc          3 of 3 items passed, 2086 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 693 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_eco1: 32 passed; not applicable: rebuilt, levels

The grade's run printed these lines (excerpt)::

    signoff run signoff/clos_im_90mhz.toml --release
    PASS  lock         3 of 3 items passed, 3 s
    PASS  slack        45 of 45 items passed, 307 s
    PASS  frozen       4 of 4 items passed, 430 s
    PASS  bench        16 of 16 items passed, 622 s
    PASS  coverage     3 of 3 items passed, 697 s
    PASS  gatesim      24 of 24 items passed, 803 s
    PASS  mutants      2 of 2 items passed, 957 s
            note: survivor 107 (control): ...ingress_port.sv:209: buffer[2].u_ingress.last_q inverted ...
    PASS  lvs          10 of 10 items passed, 1111 s
    PASS  drc          3 of 3 items passed, 1621 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  faults       2 of 2 items passed, 596 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS clos_im_90mhz: 32 passed; not applicable: rebuilt, levels

Releases 1.0 and 1.1 pass the release bars with every figure equal to runs
014 and 016 (record 19 of 19 each): setup +0.655 ns, hold +0.085 ns,
155.8 and 155.9 mW, mutants 100% and 95% in control logic.

Release 2.0 is signed off. Its run passes every check that applies, every
goal (mean arrivals 2.550, 0.978, 0.977 and 0.363 ns, grant latency
exactly 6 cycles, setup +0.070 ns and hold +0.094 ns) and the record check
against run 018, and its frozen check finds the pins, pin order and outline
of release 1.1 unchanged. The pending list is empty. Every bench run
passes at 11.111 ns on the RTL and on the synthesized and final netlists,
coverage is 100% of lines and branches, and the mutant draw caught 30 of
30 and 19 of 20 in control logic, the figures of run 020. Both fault
patches of release 1.1 fail ``test=counters`` on the grade's copy. The
layout figures equal run 019: 39,292 placed cells (360 spare), drop
0.089% on VDD and 0.088% on VSS, clock slew 146.8 ps at typical, DRC and
LVS clean. Power reads 185.8 mW against 185.9 mW in run 019, because the
workload's activity now comes from a clock of exactly 11.111 ns.

The own checks of the three releases passed, each with its failing case.
For the grade, the abstract matches release 1.1's in every pin and supply
strap (``compare_abstract: PASS ... 7 passed``), the timing models agree
with the flat layout in all four cases (``check_model: PASS, every group
within 0.020 ns, every input load within 0.0001 pF``), the spare clusters
reach every point within 186.4 um, the eight chains shift, the reset runs
pass at 11.111 ns with a full readback after every reset, the final netlist
is equivalent to the grade's RTL, the bench prints at 13.333 ns what release
1.1's prints but for the added capacity case, and the drift case fails as
it must. After the grade's run the clock leaf table was rebuilt from its
sign-off folder and equals the committed one
(``grade-clock-leaves-check: PASS``), and its three bad folders fail.

CI's ``.ci/run`` passed on a clean clone of commit fbd8d21 with an empty
home folder in 8 minutes 47 seconds, beside the release run, and on a
clean clone of commit b897298, which adds this record, in 9 minutes. The
commits
after fbd8d21 hold this record, the README and two make rules written once
(the patched copies and the bench's file list), which give the same copies
and lists.

Unchecked and caveats
---------------------

The caveats of runs 016, 018 and 020 stand. For the grade: the clock slew
at the registers leaves 3.2 ps on the worst leaf, and a spare flop must
take a leaf whose headroom covers it; the setup goal holds with 0.020 ns;
the timing models' inputs are lumped loads, optimistic by up to 0.034 ns
of hold at ss on long input wires; mutant 107 survives, proved harmless;
SRAM-based figures are estimates; metal density is unchecked and no fill is
inserted.
