.. ----------------------------------------------------------------------------
.. 010-mutants.rst  Function checks after the counter tests
.. ----------------------------------------------------------------------------

Run 010: function checks after the counter tests
================================================

Cause
-----

Run 009 passed the mutant bars with two control survivors. One, in the
register bridge, performs an access again while its done level is high, so
a counter write is repeated on the second core edge after ``reg_ack``. The
bench accepted any count between the increments before and after the whole
access, which hid the lost increments.

Fix
---

``test=counters`` writes each port's HEC-error counter at 17 offsets into a
stream of dropped cells and stops the stream before reading back. The model
now requires the drops that land after ``reg_ack`` (edge t + 3 of a cell,
interface section 6.2) to be counted. Stray words are also counted exactly
on every port.

Run
---

``signoff run signoff/clos_im.toml --only design,bench,coverage,mutants,gatesim,goals
--out build/signoff/func2`` printed::

    PASS  coverage     3 of 3 items passed, 104 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  gatesim      24 of 24 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 228 s
            note: survivor 107 (control): rtl/ingress_port.sv:209: buffer[2].u_ingress.last_q inverted

The following table compares the two runs.

=================================  ==========  ==========
Figure                             Run 009     Run 010
=================================  ==========  ==========
Mutants caught, all                30 of 30    30 of 30
Mutants caught, control logic      18 of 20    19 of 20
Lines and branches covered         100%        100%
=================================  ==========  ==========

The remaining survivor changes no output, as the verification section of
the specification explains. The layout checks were not rerun, because the
change touches only the testbench.

A whole sign-off run on commit e03ef1a (``signoff run signoff/clos_im.toml --out
build/signoff/clos_im``, 22 minutes) then ended with
``SIGNOFF PASS clos_im: 31 passed``, the record check against
``runs/signoff.csv`` included, and CI's ``.ci/run`` passed on a clean clone of
that commit with an empty home folder in 7 minutes 44 seconds.
