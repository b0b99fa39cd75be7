.. ----------------------------------------------------------------------------
.. 012-review-signoff.rst  Whole sign-off run after the second review
.. ----------------------------------------------------------------------------

Run 012: whole sign-off after the second review
===============================================

Cause
-----

The second review of the plan (design review, section 3) changed the match
to a largest match and the specification of the register port. The new
testbench checks then found the register handshake out of order after a
core reset: the core repeated an access that had been acknowledged, and the
repeat's done level acknowledged the next access with the wrong data or
lost its write. The core side's request synchronizer and done level lost
their reset (specification section 6). Sign-off's mutants then showed three
survivors, answered by the pair sweep of ``test=collisions``, a fill of one
queue per buffer in ``test=capacity`` and more crossed grants in
``test=random``.

Run
---

The tree of commit 6b2ae0d (documents apart) was rebuilt from synthesis to GDS with ``make route
flow-clocks views flow-picture-routed`` on 8 threads (3 minutes 10
seconds; global routing without overflow, router without violations) and
judged with ``signoff run signoff/clos_im.toml --record --out
build/signoff/clos_im`` (22 minutes) and ``make own-checks``.

Results
-------

The sign-off run printed these lines (excerpt)::

    PASS  bench        16 of 16 items passed, 549 s
    PASS  coverage     3 of 3 items passed, 583 s
    PASS  gatesim      24 of 24 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 722 s
            note: survivor 26 (all): rtl/match_arbiter.sv:127: 'served_by[a][k] || served_by[b][k]' stuck at 1 in '!decided'
            note: survivor 107 (control): rtl/ingress_port.sv:209: buffer[2].u_ingress.last_q inverted
    PASS  crossings    6 of 6 items passed, 163 s
    PASS  slack        45 of 45 items passed, 284 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  lvs          10 of 10 items passed, 906 s
    PASS  drc          3 of 3 items passed, 1264 s
            note: density was not checked
    SIGNOFF PASS clos_im: 30 passed; not applicable: frozen, rebuilt, levels, record

The following table compares the main figures with run 009. Those that rest
on the SRAM's typical-only view (paths through an SRAM, power and drop) are
estimates.

===============================  ===================  ===================
Figure                           Run 009              Run 012
===============================  ===================  ===================
Setup slack, func, ss 100 C      +0.650 ns            +0.655 ns
Hold slack, ff -40 C             +0.096 ns            +0.085 ns
Setup slack, shift, ss 100 C     +21.796 ns           +21.970 ns
Clock latency and skew, ss       2.813 ns, 0.288 ns   2.586 ns, 0.259 ns
Port skew                        0.121 ns             0.122 ns
Synthesized cells                30,897               31,893
Placed cells (floorplan check)   36,598               36,565
Cell area                        0.428 mm2            0.440 mm2
Power (workload)                 155.6 mW             155.8 mW
Static drop                      0.074%               0.074% (1.34 mV)
Router violations, DRC           0 and 0              0 and 0
Coverage                         100%                 100%
Mutants, all and control         100%, 90%            96.7%, 95%
Bench run time, all runs         about 1 s            17.2 s
===============================  ===================  ===================

The project's own checks passed: the kit's 512 x 32 check, the match proof
and its failing case, the four-state reset check, the floorplan check
(utilization 43.4% of the free area) and its bad layouts, the clock report
and its failing case, and the scan shift simulation and its cut chain.

Unchecked and caveats
---------------------

One mutant in the match arbiter survives as a listed miss (specification,
verification section). The drop is fed over all 103 met5 pin shapes, so it
leaves out the chip's own share. The metal density of the GDS was not
checked, and no metal fill is inserted. The reset sweeps' limits are listed
in the verification section of the specification.

CI's ``.ci/run`` then passed on a clean clone of commit feaf16e with an
empty home folder in 11 minutes 14 seconds, the match proof included.
