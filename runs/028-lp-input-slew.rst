.. ----------------------------------------------------------------------------
.. 028-lp-input-slew.rst  Release 2.2 with its SRAM input pins held to 0.5 ns
.. ----------------------------------------------------------------------------

Run 028: release 2.2 laid out again and signed off
==================================================

Cause
-----

The macro exception of the sign-off configurations and the comments of the
constraints said that the SRAM view's default limit of 0.5 ns held every
SRAM pin once the kit set-up removed the view's 0.04 ns limit on the
address and mask pins. The timer applies a Liberty
``default_max_transition`` to output pins alone, so every SRAM input pin
was held only to the SDC's design limit of 1.50 ns, which repair aims 20%
under. No run had recorded the transitions reached at those pins.

Release 2.2's layout of runs 025 and 026 gave, at ss on sign-off's
parasitics, a worst SRAM input transition of **1.025 ns** at
``buffer[3].u_bank_0.u_sram/addr1[4]``, with 356 of the 440 signal input
pins over 0.5 ns (``addr0`` 55 of 64, ``addr1`` 56, ``din0`` 236 of 256,
``csb0`` 4 of 8, ``csb1`` 5; the write enables and masks are tied). On the
flow's own extraction it was 0.993 ns at the same pin.

The same run also took the locked SRAM model of the bench, which flips an
armed stored bit every nanosecond as well as at the write clock's edge, so
the bench items that stood open for release 2.2 could be judged again.

Constraint
----------

The timer has no SDC limit for a cell's pins alone: ``set_max_transition``
takes clocks, ports and the design, and refused a pin (``unsupported object
type Pin``) and an instance. A design limit of 0.5 ns would bind every pin:
on the old layout ``report_check_types -max_slew -violators`` listed some
57,000 pins over 0.4 ns, repair's aim under that limit. The kit set-up
therefore writes a second copy of the SRAM view
(``build/kit/sram_input_limit/``) in which each signal input bus and
pin (``din0``, ``addr0``, ``wmask0``, ``csb0``, ``web0``, ``addr1``,
``csb1``) carries the view's default of 0.5 ns as a ``max_transition`` of
its own, which the timer applies to input pins. Release 2.2's layout
(``ADDITIONAL_LIBS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``) and its
sign-off configuration (``signoff/clos_im.sram_input_limit.toml``) read
that copy; releases 1.0 to 2.1 keep theirs, with the macro exception whose
reason now states the 1.50 ns limit.

On the old layout with the copy loaded, the timer reported all 347 pins
that the flow's extraction put over 0.5 ns, and with a 1.0 ns edge planted
at ``buffer[0].u_bank_0.u_sram/addr0[0]`` of the new layout it reported
that pin over its 0.5 ns limit, where releases 1.0 to 2.1's view reported
nothing (``make sram-pin-slew-case``).

Layout
------

``make lp-route`` ran the whole flow again, since the view is an input of
every stage. Repair after placement found 482 slew violations where it had
found 307, and inserted 480 buffers in 462 nets where it had inserted 347
in 337.

The first route met the limit (worst 0.394 ns on the flow's extraction)
with setup +0.011 ns after the flow's last repair, and sign-off failed
three goals and one rule:

* ``clock_arrival_clk_core_func_ss_100C_1v60_ns`` 2.6033 (at most 2.596);
* ``clock_arrival_clk_reg_func_ss_100C_1v60_ns`` 0.78691 (at least 0.936);
* ``clock_arrival_clk_reg_func_ff_n40C_1v95_ns`` 0.30473 (at least 0.314);
* ``ct.1_b`` (mcon longer than 0.17 um) six times, at (1305.59, 1130.08)
  and (1312.27, 1133.13) inside two ``sdfstp_1`` flops of
  ``buffer[1].u_queues.free_mask``.

The register clock's tree had come out 0.17 ns shorter on the new
placement. The root delays were chosen again by the mean arrival at the
port registers after the tree on placement estimates (the line ``Clock
arrival`` of ``4_1_cts.log``), which sign-off had read 0.223, 0.008, 0.037
and 0.001 ns later at ss and ff. Each trial ran the tree stage alone on a
copy of the placed results, four side by side at four threads.

==================  ==================  ===========================
clk_core root       clk_reg root        Arrivals after the tree, ss
                                        and ff (core; register)
==================  ==================  ===========================
clkbuf_16           clkbuf_4            2.380, 0.987; 0.750, 0.304
clkbuf_8            clkbuf_2            2.409, 0.995; 0.854, 0.346
buf_16              clkbuf_1            2.347, 0.979; 1.267, 0.476
buf_8               buf_1               2.353, 0.975; 1.270, 0.477
buf_12              clkdlybuf4s15_1     2.336, 0.970; 1.509, 0.571
buf_12              bufbuf_16           2.336, 0.970; 0.822, 0.330
buf_12              buf_2               2.336, 0.970; 0.827, 0.332
buf_12              dlymetal6s2s_1      2.336, 0.970; 1.316, 0.517
buf_12              clkbuf_2, clkbuf_4  2.336, 0.970; 0.917, 0.364
buf_12              clkbuf_1, clkbuf_4  2.336, 0.970; 0.911, 0.361
buf_12              buf_2, clkbuf_4     2.336, 0.970; 0.916, 0.362
buf_12              clkbuf_4, clkbuf_4  2.336, 0.970; 0.959, 0.378
==================  ==================  ===========================

No single cell put clk_reg in its window, so ``flow/post_cts_lp.tcl`` gives
a clock's tree a driver of its own (``CLOCK_TREE_DRIVERS``), behind the
grade's root delay cell. The layout takes a ``buf_12`` at the root of
clk_core and a ``clkbuf_4`` driving clk_reg's tree behind a ``clkbuf_4``,
the rows that sit nearest the middle of both windows.

The second route, from the tree stage on, ended global routing without
overflow (+0.169 ns setup, +0.104 ns hold) and the flow's last repair
left +0.066 ns of setup at ss on its own extraction. Its worst SRAM input
transition is 0.392 ns on that extraction. The ``ct.1_b`` faults of the
first route did not recur, and their cause in the router was not found.

Sign-off
--------

::

    signoff run signoff/clos_im_90mhz_lp.toml --record --out build/signoff/clos_im_90mhz_lp

The run took 41 minutes and printed these lines (excerpt)::

    PASS  electrical   19 of 19 items passed, 343 s
    PASS  slack        42 of 42 items passed, 350 s
    PASS  frozen       4 of 4 items passed, 454 s
    PASS  bench        16 of 16 items passed, 962 s
    PASS  lvs          10 of 10 items passed, 1085 s
    PASS  coverage     3 of 3 items passed, 1184 s
    PASS  gatesim      24 of 24 items passed, 1196 s
    PASS  power        4 of 4 items passed, 1241 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1614 s
    PASS  goals        21 of 21 items passed, 0 s
    PASS  faults       2 of 2 items passed, 832 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clos_im_90mhz_lp: 31 passed; not applicable: rebuilt, levels, record

A first ``--record`` run on the first route was stopped once its goals had
failed, and a run of the pending rows on the locked model (``--only
lock,design,bench,mutants``) had shown every bench run passing and each of
the six pending rows failing as ``nothing fails under the pending row``, so
``tb/pending`` is empty. Mutant 107 of release 1.0 is the one survivor of
the draw (95% of control mutants caught), as in every release.

==============================  ===================  ===================
Figure                          Run 026              Run 028
==============================  ===================  ===================
Worst SRAM input, ss            1.025 ns             0.401 ns
SRAM input pins over 0.5 ns     356 of 440           0
Setup slack, ss                 +0.132 ns            +0.208 ns
Hold slack, ff                  +0.101 ns            +0.094 ns
clk_core mean arrival, ss, ff   2.563, 0.958 ns      2.547, 0.975 ns
clk_reg mean arrival, ss, ff    0.960, 0.374 ns      0.989, 0.375 ns
Power on the workload           166.0 mW             165.2 mW
SRAM macro power                122.3 mW             122.3 mW
Clock network power             13.0 mW              12.5 mW
Clock tree buffers              917                  665
Worst clock leaf, tt            122.4 ps             125.2 ps
Cell area                       448,963 um2          450,049 um2
Wire length                     2.666 m              2.725 m
Coverage, mutants               not measured         100%; 100% and 95%
==============================  ===================  ===================

The worst SRAM input of run 028 is ``buffer[2].u_bank_0.u_sram/addr0[6]``.
The tree builder's tree on this placement has 665 buffers, against 917 on
run 025's, and the cause of the difference was not found either way.

Released layouts
----------------

Releases 1.0 to 2.1 were rebuilt from commit 94310dd with ``make
signoff`` in a clone of their own, and their sign-off runs' layouts and
parasitics were read with release 1.0 to 2.1's view (``make
sram-pin-slews``, ``doc/sram_pin_slew.csv``). Each misses 0.5 ns:

=======  ==========  ========================================  ===========
Release  Worst       Pin                                       Over 0.5 ns
=======  ==========  ========================================  ===========
1.0      1.043 ns    ``buffer[2].u_bank_0.u_sram/addr0[7]``    353
1.1      1.061 ns    ``buffer[2].u_bank_0.u_sram/addr0[7]``    354
2.0      1.101 ns    ``buffer[3].u_bank_1.u_sram/din0[26]``    374
2.1      1.101 ns    ``buffer[3].u_bank_1.u_sram/din0[26]``    374
=======  ==========  ========================================  ===========

That clone's sign-off runs were stopped once their parasitics stood, and
release 2.0's power table column was taken from a ``--only power`` run of
its layout, which gave 185.84 mW as run 024.

CI case
-------

On a clone of commit d69455f a line naming a gated macro clock pin that
matches nothing (``buffer[0].u_bank_0.u_sram/clk_0``) was added to
``constraints/90mhz/func.sdc``, and ``make lp-check-placed`` failed on it
after the floorplan, port-buffer, spare and equivalence items had passed::

    check_floorplan: 0 failed, 22 passed, 1 notes, 0 not checked
    [info] [eqcheck] Verdict: EQUIVALENT (exit 0)
    FAIL  sdc          20 of 21 items passed, 99 s
            fail read/func: constraints/90mhz/func.sdc:32: pin 'buffer[0].u_bank_0.u_sram/clk_0' not found
    make: *** [lp/lp.mk:230: lp-check-placed] Error 1
