.. ----------------------------------------------------------------------------
.. 026-lp-signoff.rst  Sign-off run of release 2.2 with --record
.. ----------------------------------------------------------------------------

Run 026: sign-off of release 2.2
================================

Cause
-----

Run 025 laid out release 2.2. This run judges the whole of
``clos_im_90mhz_lp`` and writes its figures to ``runs/signoff.csv``
(``--record``), so that the release run can compare them, and its folder
feeds the clock leaf table and the power table of the release.

Run
---

The layout of run 025 (``make lp-route``) was judged with::

    signoff run signoff/clos_im_90mhz_lp.toml --record --out build/signoff/clos_im_90mhz_lp

A first try of the same command, on the layout with the wrapper's
``sdlclkp_1`` gates, ended during the fault check without a verdict, when
other runs filled the machine, and was not counted.

Results
-------

The run took 25 minutes and printed these lines (excerpt)::

    PASS  frozen       4 of 4 items passed, 206 s
    PASS  lvs          10 of 10 items passed, 636 s
    PASS  slack        42 of 42 items passed, 688 s
    PASS  clocks       16 of 16 items passed, 877 s
    PASS  drc          3 of 3 items passed, 933 s
    OPEN  bench        14 of 16 items passed, 1166 s
    OPEN  coverage     1 of 2 items passed, 1168 s
    PASS  power        4 of 4 items passed, 1210 s
    OPEN  mutants      0 of 1 items passed, 1282 s
    OPEN  gatesim      20 of 24 items passed, 1360 s
    PASS  goals        21 of 21 items passed, 0 s
    PASS  faults       2 of 2 items passed, 680 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN clos_im_90mhz_lp (not signed off): 27 passed; open: bench, coverage, mutants,
      gatesim; not applicable: rebuilt, levels, record

Every check passes but four, which stand open in ``tb/pending``. Two runs
of the locked bench fail on release 2.2, ``test=stored_fault`` with 5
errors and ``test=counters`` with 134. The bench's SRAM model flips a
stored bit at the next rising edge of the macro's write clock after the
bench arms the fault, and the bench arms it with the block idle and waits
four cycles. A gated macro sees no such edge, so the bit never flips
(``stored word 2103e0b9 not found in any bank``). The same two runs fail
the gate-level simulation of both netlists from every start state, and
coverage and the mutant draw stop on ``test=stored_fault`` before they
measure anything. With a copy of the model that takes the fault at every
nanosecond as well, all twelve runs pass on release 2.2's RTL and the
locked bench fails these two alone (``make lp-bench-model``), so the fault
lies in the model and not in the RTL. Both planted faults of the gates
fail the bench (``gate_enable_late`` in ``test=workload``,
``gates_swapped_one_bank`` in ``test=capacity``).

The following table gives the main figures beside those of release 2.0
(run 024).

==============================  ===================  ===================
Figure                          Release 2.0          Release 2.2
==============================  ===================  ===================
Setup slack, ss                 +0.070 ns            +0.132 ns
Hold slack, ff                  +0.094 ns            +0.101 ns
clk_core mean arrival, ss, ff   2.550, 0.978 ns      2.563, 0.958 ns
clk_reg mean arrival, ss, ff    0.977, 0.363 ns      0.960, 0.374 ns
Power on the workload           185.8 mW             166.0 mW
SRAM macro power                143.0 mW             122.3 mW
Clock network power             12.2 mW              13.0 mW
Static drop                     0.089%               0.081%
Cell area                       448,157 um2          448,963 um2
Synthesized cells               32,144               32,167
==============================  ===================  ===================

The four mean arrivals lie within the grade's 0.05 ns windows, and the
frozen check finds the ports, pins, pin order and outline of release 2.0.

The own checks of release 2.2 (``make own-checks-lp``) passed on this
layout, each with its failing case: the port-buffer item (412 of 412
buffers, the farthest 7.9 um from its pin) and its moved buffer (105.4
um), the spare check with 36 clocked spare flops and its gated-leaf and
tied-clock cases, the timing models within 0.005 ns of the flat layout
with the hand-off driving cell on both sides, the abstract equal to
release 2.0's in every pin and strap, the eight chains shifted, the
four-state reset check, both reset runs with a full readback, and the
proof of the final netlist against release 2.2's RTL
(``Verdict: EQUIVALENT``).

Clock leaves and power
----------------------

The clock leaf table of release 2.2 (``doc/clock_leaves_2.2.csv``, ``make
lp-clock-leaves`` on this run) has its worst leaf at 122.4 ps at tt
(``clknet_leaf_127_clk_core``, a ``buf_16`` with 18 sinks), 27.6 ps inside
the 150 ps limit, against 3.2 ps in release 2.0. No leaf keeps less than
10 ps. The 36 spare flops each sit on an ungated ``clk_core`` leaf.

The power table (``doc/power_2.2.csv``, ``make lp-power``) sets this run
beside release 2.0's power run. Besides the 115.2 mW that the limits add
for the macros, the largest consumers of release 2.2 are the registers
(17.2 mW in flops and latches, most of it their clock pins), the clock tree
(12.5 mW in its buffers, 12.2 mW before), the queue managers (8.3 mW), the
SRAM macros' own Liberty power (7.1 mW, 27.8 mW before) and the statistics
counters (4.4 mW). The macro clock pins are enabled in 25.2% of the power
run's cycles, bank 0 of each buffer in 50.5% and bank 1 in none, since no
buffer of the workload takes a slot above 15. The bench's own count gives
50.9% and 25.4% over its 2,516 cycles after reset (``make
lp-gate-activity``), against at most 47.1% in sustained traffic. No
further saving was taken: what is left is clocking of registers that the
RTL does not gate, and the tree builder's larger tree on this placement
(907 buffers against 689), whose cause was not found (run 025).

Unchecked
---------

Coverage and mutants of release 2.2 were not measured, since the locked
bench does not pass on it. Power and drop rest on the SRAM's typical view.
