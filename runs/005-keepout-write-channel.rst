.. ----------------------------------------------------------------------------
.. 005-keepout-write-channel.rst  Keep-out gap, wider write channel, first GDS
.. ----------------------------------------------------------------------------

Run 005: keep-out gap and write channel
=======================================

Cause
-----

Run 004 left met1 spacing faults at the keep-out edge and overflow in the
write channel and at the mouth of the column B-C channel.

Fix
---

Rows at the keep-out stop two sites short of it, and the write channel takes
6.9 um from the north band (64.8 to 71.7 um, north band 40.5 to 33.6 um).
Two trials differed in the limit of the column B-C channel: R1 kept 20%, R2
took 10%, to keep the logic of ingress port 3 out of it.

Figures
-------

=====  ================  ==================  ===================
Trial  Global overflow   Route violations    Setup after tree
=====  ================  ==================  ===================
R1     167               0                   +0.606 ns
R2     12                0                   +0.743 ns
=====  ================  ==================  ===================

R2 was taken to GDS in ``build/flow`` (2 min 43 s from the netlist on 6
threads). On extracted wires the slow corner had +0.561 ns of setup and the
fast corner +0.095 ns of hold, with one slew over its limit. The sign-off
run ``signoff run signoff/clos_im.toml --only slack,electrical,clocks --out
build/signoff/route2`` printed::

    FAIL  electrical   17 of 19 items passed, 129 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst remap6307/A2 1.575 ns (at most 1.5)
    PASS  slack        45 of 45 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 271 s
    figures: period_ns=13.333 setup_slack_ns=0.80297 hold_slack_ns=0.093652

The port skew of ``clk_core`` was 0.363 ns at the slow corner, against a
limit of 0.5 ns.

Decision
--------

The repairs aim 20% below the slew limit and 10% below the load limit, and
the stage after routing repairs what the extracted wires still break. The
12 tracks of overflow remain open, see run 006.
