.. ----------------------------------------------------------------------------
.. 018-grade-closure.rst  Closure of the 90 MHz grade and its sign-off run
.. ----------------------------------------------------------------------------

Run 018: closure of the 90 MHz grade
====================================

Cause
-----

The baseline (run 017) placed the function of release 1.1 at 11.111 ns on
the released floorplan and met timing after the tree's repair, but it did
not route: global route overflowed nine gcell edges along the keep-out's
south edge. The grade also had to keep release 1.1's clock arrivals at the
port registers, carry spare cells, and pass every check of sign-off with
the grade's goals. Each step below was judged at global route or by
sign-off's timing checks (``signoff run ... --only timing``) on the routed
layout, and the decisive ones are listed with their figures.

Steps
-----

The following table gives the decisive layouts in order. Arrivals are
sign-off's mean clock arrival at the port registers, ss and ff, against
release 1.1's 2.546/0.953 ns (``clk_core``) and 0.986/0.364 ns
(``clk_reg``), each to be met within 0.05 ns. Slacks are sign-off's worst
over every mode and corner.

====  ==========================================  ===========  ===========  =======  ======  ==========================
Step  Change                                      clk_core     clk_reg      Setup    Hold    Outcome
====  ==========================================  ===========  ===========  =======  ======  ==========================
1     released settings                           --           --           --       --      9 gcell edges over
2     density limit 45% on the strip under the    --           --           --       --      32 edges over at the read
      keep-out                                                                               mouth; dropped
3     no met1/met2 route reserve (in place of 2)  2.731/1.035  0.541/0.219  +0.491   +0.087  routed; ``rst_reg_n``
                                                                                             without a buffer; arrivals
                                                                                             out
4     port buffers again after the repair; tree   2.525/0.950  0.858/0.336  +0.216   +0.090  ``clk_reg`` 0.08 ns early
      skew bounded to 0.1 ns; ``clkbuf_4`` at                                                at ss
      the root of ``clk_reg``
5     spare cells after the second global         tree 2.71    --           --       --      tree builder kept to one
      placement                                   to 2.78 ns                                 family (+38% latency);
                                                  (estimate)                                 arrivals out
6     tree with release 1.1's buffer and          2.530/0.976  1.148/0.416  +0.127   +0.102  ``clk_reg`` late
      inverter families and a looser slew aim;
      ``clkbuf_16``, ``clkbuf_1`` at the roots
7     ``clkbuf_2`` at the root of ``clk_reg``     2.529/0.976  0.970/0.360  +0.110   +0.087  in the window
8     ``buf_4`` at the root of ``clk_core``       2.550/0.978  0.977/0.363  +0.070   +0.094  kept
====  ==========================================  ===========  ===========  =======  ======  ==========================

Step 2 spread the grade's grant and match logic south, which moved the
crowding to the east mouth of the read channel, so the limit was dropped
and step 3 gave met1 and met2 the capacity that the other layers already
had. At step 3 the repair had rebuilt the cone behind ``rst_reg_n``
and left the port on three registers, which sign-off's electrical check
failed, and the free tree came 0.19 ns late and the register clock 0.45 ns
early. Step 4 buffers such ports again after the repair and bounds the
tree's skew, which took 0.2 ns off its latency.

The spare cells of step 5 moved a few cells in legalization, and on that
placement the tree builder kept to the ``buf_1`` family, whose latency it
gave as 38% higher. The tree settings were then judged at the tree stage on
that placement: the skew bound alone (2.71 to 2.78 ns on the tree builder's
estimate), smaller or larger clusters (2.58 to 3.61 ns), clock buffers
alone (3.60 to 4.46 ns), release 1.1's buffer and inverter families (2.48
to 2.62 ns) and those families with a looser slew aim (2.06 to 2.22 ns at
0.7, with 190 ps of slew at the registers on the estimate). Only the last
arrives early enough for a delay at the root, which can only add. Its
clock slew at the registers is 147 ps at typical in sign-off, against the
limit of 150 ps.

The root cells of steps 6 to 8 were chosen by timing the built layout with
each cell in place of the last (``replace_cell``, on the flow's extracted
wires, which read 0.076 and 0.038 ns earlier than sign-off for
``clk_core``). Step 8 puts ``clk_core`` within 0.05 ns both of the
integration notes' figures and of release 1.1's own sign-off figures
(2.595 and 0.980 ns, run 016), at the cost of 0.04 ns of setup slack.

A changed match was also tried. The grade's RTL registered the match
eligibility with the grants, from the next state of the queues, and
compared the 24 assignments by size and preference in one step. Synthesis
gave 33,804 cells against 32,152, and at placement the match missed by
1.458 ns against 1.404 ns for release 1.1's form (worst path
``u_request_grant.grant_eligible[11]`` to ``u_match.last_buffer[7]``), so
it gained nothing before the tree's repair, which closes both forms. On its
own, synthesized for 11.111 ns, the arbiter estimated 3.85 ns of spare in
release 1.1's form, 4.74 ns with the eligibility as an input and 5.63 ns
with the one-step comparison, but in the block synthesis mapped the faster
form for area where its estimate met the clock, and the change added
1,652 cells. The patch was not kept, and the grade keeps release 1.1's RTL.

Results
-------

The final layout was judged by ``signoff run signoff/clos_im_90mhz.toml
--record`` (excerpt)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 331 s
    PASS  slack        45 of 45 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 467 s
    FAIL  bench        14 of 16 items passed, 491 s
            fail run/test=core_reset,period_ns=11.111: BENCH FAIL core_reset: 1 errors, after: ERROR
              cycle 300001: watchdog: core_reset still running after 300000 cycles, ..., register
              requests 9841 of 9842 done
            fail run/test=counters,period_ns=11.111: BENCH FAIL counters: 40 errors, after: ...
    ERROR coverage     1 of 2 items passed, 549 s
    FAIL  gatesim      20 of 24 items passed, 682 s
    ERROR mutants      0 of 1 items passed, 690 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  lvs          10 of 10 items passed, 914 s
    PASS  drc          3 of 3 items passed, 1407 s
    PASS  goals        19 of 19 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL clos_im_90mhz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

Every goal passed: the four mean arrivals (2.550, 0.978, 0.977 and 0.363 ns),
the grant latency of exactly 6 cycles, setup +0.070 ns and hold +0.094 ns
against the 0.05 ns floor, and the outline. The frozen check against
release 1.1's routed layout found no change of ports, pins, pin order or
outline.

Two runs of the locked bench fail at 11.111 ns for reasons of the bench.
``test=counters`` sweeps a counter event across a register write and
checks that the register clock's phase against the core clock stays within
a quarter cycle during the sweep. The bench takes four register cycles to
be about 15 core cycles, as at 75 MHz (200 ns against 199.995 ns). At
11.111 ns they are 18, the phase moves by 2.9 ns or more in every sweep,
and each of the 40 errors is the bench's own phase check; no output of the
design was compared wrong. ``test=core_reset`` ends at the bench's
watchdog of 300,000 core cycles while its last sweep is still running,
since its sweeps are timed in register cycles of 50 ns, which hold 20% more
core cycles at 11.111 ns. With ``+full_readback`` the bench allows
20,000,000 cycles, and ``make grade-reset-readback`` runs both reset tests
so at 11.111 ns: both pass (core_reset in 6,814,464 core cycles, every
sweep step followed by a full readback). The same two runs fail on the
synthesized and final netlists, and coverage and the mutant draw cannot
run while a run fails on the clean design. The six items stand in the
pending list (``tb/pending``). The grade's RTL is release 1.1's, which
passes both runs at 13.333 ns with coverage 100% and mutants 30 of 30 and
19 of 20 (run 016), and every netlist of the grade is proved equal to it
(placed and final netlists in the equivalence checker, and sign-off's
equiv and rtl checks).

The following table gives the worst slack of each endpoint class on the
extracted wires of the final layout (``make grade-classes``, the flow's
parasitics, which read about 0.05 ns lower than sign-off's at the slow
corner). Figures through an SRAM are estimates.

==================================  ===========  ===========
Class                               Setup, ss    Hold, ff
==================================  ===========  ===========
Single-cycle match                  +0.166 ns    +0.243 ns
Match to the queue heads            +1.031 ns    +0.210 ns
Counter stop logic                  +0.975 ns    +0.175 ns
SRAM read data, half-cycle capture  +2.515 ns    +5.860 ns
Address and write buses             +2.890 ns    +0.269 ns
Crossbar gather                     +3.704 ns    +0.206 ns
CRC paths                           +0.251 ns    +0.196 ns
Input ports                         +0.245 ns    +0.088 ns
Output ports                        +0.470 ns    +0.148 ns
Other                               +0.057 ns    +0.150 ns
==================================  ===========  ===========

The worst path of the class "other" is the core side's register read,
from the held address (``u_reg_bridge.held_address``) through the label
tables' read selection to ``u_reg_bridge.read_result``, which must now fit
one 11.111 ns cycle. The match closes with +0.166 ns from a grant register
(``u_request_grant.grant_queue[11]`` to ``u_match.grant_missed[1]``), and
the match registers keep +1.03 ns into the queue heads.

The following table compares the grade with release 1.1.

============================  =====================  ==============================
Figure                        Release 1.1 (run 016)  Release 2.0 (run 018)
============================  =====================  ==============================
Core clock                    13.333 ns              11.111 ns
Setup slack, ss               +0.655 ns              +0.070 ns
Hold slack, ff                +0.085 ns              +0.094 ns
Synthesized cells             33,638 (patched copy)  32,144
Placed cells                  39,429                 39,292 (360 spare)
Cell area                     445,281 um2            448,157 um2
Utilization of the free area  45.5%                  45.69% (45.42% without spares)
Power, workload               155.9 mW               185.9 mW
Static drop, VDD and VSS      0.074%, 0.073%         0.089%, 0.088%
Clock slew at typical         not recorded           146.8 ps (limit 150)
DRC, LVS                      0, match               0, match
============================  =====================  ==============================


The grade's own checks were run with ``make own-checks-grade`` (run 019
gives the release's). The slow timing model misses its check by 0.004 ns
on the scan inputs' hold (0.498 ns in the model, 0.474 ns flat, limit
0.020 ns apart), a listed miss of the views.

Open or unchecked: the two bench runs, coverage and mutants of the grade
at 11.111 ns (pending, above); the slow model's scan-input hold; the tree's
clock slew at the registers is 146.8 ps against the limit of 150 ps; the
setup goal of 0.05 ns holds with 0.02 ns; the SRAM-based figures are
estimates; metal density and fill are unchecked, as for release 1.1.
