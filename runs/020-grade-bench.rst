.. ----------------------------------------------------------------------------
.. 020-grade-bench.rst  The grade's bench at 11.111 ns and its evidence
.. ----------------------------------------------------------------------------

Run 020: the grade's bench
==========================

Cause
-----

In runs 018 and 019 two runs of release 1.1's bench failed at 11.111 ns,
and with them their gate-level runs, coverage and mutants. The counter
sweep of ``test=counters`` failed its own drift check 40 times (``register
phase moved -2.864 ns in the sweep``), and ``test=core_reset`` reached its
watchdog of 300,000 core cycles with one register request left. Neither
compared an output of the design wrong.

The drift check fails once the register phase that a sweep books its
writes on moves a quarter core cycle (2.778 ns at 11.111 ns). The bench
toggles the core clock every ``period_ns / 2`` at a time step of 1 ps, so
the half period of 5.5555 ns became 5.556 ns and the clock ran at
11.112 ns (13.334 ns at 13.333 ns), measured over 100,000 cycles in the
simulator and in sign-off's simulator alike. Four register cycles are
then 0.016 ns short of 18 core cycles, and a sweep of 30 steps of about
108 core cycles drifted 3.2 ns. At 13.334 ns the drift is 0.010 ns every
four register cycles and a sweep of 26 steps drifted about 1.7 ns against
3.33 ns. The bench also took the sweep's direction from four register
cycles against 15 core cycles, which gave the wrong direction at
11.112 ns, and the core-reset run needs 320,581 core cycles at 11.111 ns.

Attempts
--------

The following table gives the three forms of the patch that were run on
``test=counters`` at 11.111 ns, on the grade's RTL in the simulator.

=====  =============================================  ======================  ===================
Form   Change                                         Drift in a sweep        Result
=====  =============================================  ======================  ===================
1      none (release 1.1's bench)                     -2.86 to -3.17 ns       40 errors
2      repeat every 2 register ticks (9 core          -2.79 to -3.08 ns       25 errors
       cycles), sweep direction from the periods
3      form 2's direction with every core clock       about 0.3 ns            passes
       edge at its exact time (``+exact_period``)
=====  =============================================  ======================  ===================

Form 2 shortened each step by waiting for every second tick instead of
every fourth, which cannot bring 3.2 ns under 2.78 ns, and it was not
kept: the kept patch books on every fourth tick as before, which at
11.111 ns repeats as every second does. With exact edges four register
cycles are 0.002 ns longer than 18 core cycles, and the drift check
holds by a factor of about nine. Placing every edge exactly changes the
register timing at 13.333 ns as well, where five runs then print other
cycle numbers, so it is a switch that the grade's runs name and that
releases 1.0 and 1.1 never see.

Patch
-----

``grade/grade_bench.patch`` is applied after ``eco/eco1_bench.patch`` to
the grade's copy only. The following table gives its hunks.

====================  ==============================================  =============================================
Hunk                  Change                                          Why it loosens nothing
====================  ==============================================  =============================================
``watchdog_cycles``   Watchdog limits, set in core cycles at          A watchdog catches a hung run, and gets the
and its two uses      13.333 ns, are scaled by 13.333 ns over the     same simulated time at every period (300,000
                      period (the run's ``cycle_limit`` and the       cycles are 359,991 at 11.111 ns, 4,000 are
                      settling limit of ``wait_quiet``)               4,800). No limit of the specification is in
                                                                      core cycles of a watchdog, and the register
                                                                      latency and time-out stay in register cycles.
Core clock            With ``+exact_period`` each edge falls at its   Without the switch the clock is as before. With
                      exact time to the time step                     it the clock is the grade's 11.111 ns, 1 ps
                                                                      faster than before. No check changes.
Sweep direction       Core cycles in four register cycles taken as    The direction only orders the steps so that
(``rising``)          the nearest whole number (15 or 18) instead     drift moves the write the way the sweep runs.
                      of 15                                           Every step, offset and comparison stays.
Sweep comment         Names both ratios                               Text only
Stray words           The framing counters' stream outlasts 12        More strays at 11.111 ns (60 against 48), the
                      register cycles at the core cycles a register   same 48 at 13.333 ns. The read must still lie
                      cycle takes, rounded up (4, or 5 at 11.111      between one and the strays sent.
                      ns), instead of 4
Capacity case         Every queue of each buffer takes two cells,     A case added at the end of ``test=capacity``;
                      a cell of every other queue between them,       nothing before it changes.
                      then the buffers drain
====================  ==============================================  =============================================

The quarter-cycle drift bound, every comparison, sweep step and readback
of release 1.1's bench stay as they were, and no stimulus count is lower.

Two assumptions of the 75 MHz clocks were kept, with their reason. The
reset sweeps and the counter sweep book on four register phases. At
11.111 ns a register tick falls at one of two places in the core cycle,
so the four phases give both places twice, which is every place there is.
The bench's first guess of the core period, 13.333 ns, is replaced by the
measured period at the second core clock edge, before any register
access.

Evidence at 13.333 ns
---------------------

``make grade-bench-compare`` runs the twelve runs of the grade at
13.333 ns on the grade's RTL with release 1.1's bench and with the
grade's, without ``+exact_period``, and compares their bench lines and
exit status. Eleven runs print the same lines. ``test=capacity`` prints
its first 14 lines the same, then the added case, and its closing counts
hold the 32 cells a port and 8 register reads that the case adds::

    test=workload                same, 18 lines, exit 0
    ...
    test=capacity                extended, the first 14 lines the same, exit 0; added and changed lines:
      - 15: port 0  accepted 97  hec 0  label 0  crc 0  framing 0
      ...
      - 22: link 3  sent 97  no cell 0  stored 0
      + 15: cycle 5522  two cells for every queue, the queues in turn
      + 16: port 0  accepted 129  hec 0  label 0  crc 0  framing 0
      ...
      + 23: link 3  sent 129  no cell 0  stored 0
      - 24: register accesses 72, longest 6 register cycles, 38 presented back to back
      + 25: register accesses 80, longest 6 register cycles, 43 presented back to back
      - 27: capacity ran 5526 core cycles
      + 28: capacity ran 6808 core cycles
    ...
    compare_bench_runs: PASS, 0 of 12 runs differ

No line that prints a limit differs, since the scaled watchdogs equal the
old ones at 13.333 ns and none fired. ``make grade-bench-compare-cut``
compares the grade's bench with and without ``+exact_period`` at
13.333 ns, which must fail and does in six runs (``core_reset``,
``reg_reset``, ``collisions``, ``counters``, ``random`` and the closing
count of ``capacity``), and compares a capacity run without the added case
as an extended run, which fails on its first 15 lines.

Evidence at 11.111 ns
---------------------

``signoff run signoff/clos_im_90mhz.toml --only
lock,design,bench,coverage,mutants,gatesim,faults`` on the grade's
layout of run 019 (rebuilt, its final DEF byte for byte that of run 019)
printed these lines::

    PASS  bench        16 of 16 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 652 s
            note: survivor 107 (control): ...ingress_port.sv:209: buffer[2].u_ingress.last_q inverted ...
    PASS  gatesim      24 of 24 items passed, 767 s
    PASS  faults       2 of 2 items passed, 617 s

Every run passes on the RTL, and on the synthesized and final netlists from
three random starts and from all ones. Coverage is 100% of 451 lines and
163 branches. The mutant draw caught 30 of 30 and 19 of 20 in control
logic. The following table gives the run lengths at both periods.

=================  ==========  ==========
Run                13.333 ns   11.111 ns
=================  ==========  ==========
workload           2,466       2,536
latency            786         817
capacity           6,808       7,018
errors             4,831       4,936
framing            2,862       2,947
label_rewrite      955         997
stored_fault       767         799
core_reset         262,864     320,581
reg_reset          123,341     132,461
collisions         146,435     146,836
counters           106,925     122,867
random, seed 1     13,869      14,029
=================  ==========  ==========

The first run of the patch, before the capacity case, caught 30 of 30 and
18 of 20, with mutant 108 surviving besides release 1.0's mutant 107::

    note: survivor 108 (control): ...queue_manager.sv:126: buffer[3].u_queues.enqueue_select[7]
      inverted as the condition of 'tail[q] <= enqueue_slot;', in the logic of buffer[3].u_queues.tail

It moves a queue's tail pointer on every enqueue but its own, which breaks
the queue once it holds two cells with another queue's cell enqueued
between them. In release 1.1's run (016) ``test=capacity`` caught it at
13.333 ns. At 11.111 ns the register accesses of the run end at other core
cycles, the random label draws of its fills come out differently, and
queue 7 of buffer 3 never held two cells, so the mutant went unseen. The
case that the patch adds to ``test=capacity`` fills every queue of every
buffer with two cells, the queues in turn, and catches it at both periods
(16 errors at 11.111 ns, 3,576 at 13.333 ns, planted by hand in the
simulator), and in the sign-off draw above (``108,control,caught,
test=capacity``). Mutant 107 stays a survivor, proved harmless by ``make
enqueue-proof`` (run 013).

Drift check and faults
----------------------

``make grade-drift-case`` runs ``test=counter_stop`` at 11.111 ns without
``+exact_period``, where a register phase drifts a quarter core cycle
within one sweep. The drift check fails as it should::

    test=counter_stop            exit 1  BENCH FAIL counter_stop: 42 errors
    ERROR cycle 3580: port 0 cells accepted (400): register phase moved -2.832 ns in the sweep, which may have passed the write
    grade-drift-case: PASS, the drift check fails on rounded half periods

The fault patches of release 1.1 are faults of the grade's configuration,
applied to the grade's copy, and both fail ``test=counters`` at
11.111 ns in sign-off's faults check::

    counters_wrap       caught by bench:run/test=counters,period_ns=11.111,exact_period: BENCH FAIL counters: 85 errors
    counter_event_wins  caught by bench:run/test=counters,period_ns=11.111,exact_period: BENCH FAIL counters: 115 errors

The third patch, ``counter_write_and_event`` (a write and an event in one
cycle both take effect), passes ``test=counters`` and ``test=counter_stop``
at 11.111 ns in the simulator, as it does at 13.333 ns: the pins cannot
tell it from a write one cycle earlier (specification, section 10).

Slow model of the grade
-----------------------

In runs 018 and 019 the grade's slow timing model gave the scan inputs
0.498 ns of hold slack against 0.474 ns on the flat layout, outside the
model check's 0.020 ns. The worst scan input is ``scan_in[2]``, whose port
wire is 0.081 pF and 1.19 kOhm long, through its input buffer to a
register of the register bridge. The two sides were timed at different
input conditions. On the flat layout the hand-off driving cell drives the
wire's resistance and capacitance. The model is written with the driving
cells left out, from an ideal ramp at the pin, and the check then drove
the model's lumped pin capacitance with the driving cell. The following
table splits the difference (ss, ns).

=====================================================  ==========
Part                                                   Hold slack
=====================================================  ==========
Wire delay under a ramp, as the model is written       +0.0333
Slower slew at the input buffer (0.441 for 0.381 ns)   +0.0157
Driving cell into a lumped pin, not into the wire      -0.0228
Table interpolation                                    -0.0023
Sum (model minus flat)                                 +0.0238
=====================================================  ==========

The clock arrival at the capturing register agrees within 0.001 ns on
both sides, and the hold arcs carry the 5% derate as the flat layout
does. A circuit simulation of the wire with the kit's cells put the flat
layout nearer the truth.

The model check now times both sides at the model's own condition. The
session that reads each hand-off file records the slew and load that its
driving cells give at every input, and both the flat layout and the model
are timed without driving cells, each input driven by an ideal ramp at
that slew. Each model input's pin capacitance is held to the load of its
net on the flat layout within 0.0001 pF. The 0.020 ns tolerance and every
port group stay. The grade's four cases pass, those of releases 1.0 and
1.1 too, and the bad models fail::

    check_model: inputs driven by ramps at the slews in slews_func_slow.txt, no driving cells
    scan      in   hold      0.260     0.258    -0.002
    check_model: PASS, every group within 0.020 ns, every input load within 0.0001 pF
    case fast model at slow: check_model: FAIL, 18 slacks outside 0.020 ns or missing, 204 input loads off
    case pin loads 10% high: check_model: FAIL, 2 slacks outside 0.020 ns or missing, 217 input loads off

The following table gives the worst group difference of each release,
model minus flat, over both modes and corners.

=======  ==================================  ============
Release  Before (run 019)                    After
=======  ==================================  ============
2.0      0.024 ns, scan hold at ss, fails    0.004 ns
1.1      0.007 ns                            0.004 ns
1.0      0.008 ns                            0.004 ns
=======  ==================================  ============

The Liberty, netlist and constraint files of the three releases were
rebuilt by their rules and are byte for byte the issued ones, since only
the check changed. The lumped-pin error itself stays in the models: on
most inputs whose wire exceeds 0.05 pF, the model timed with a driving
cell gives more hold slack than the flat netlist, by up to 0.040 ns at ss
in releases 1.0 and 1.1 (``ing3_data[0]``) and 0.034 ns in release 2.0
(``ing3_data[3]``, 0.016 ns at ff). This is a probe, not a check, and the
integration notes (section 8) tell the chip to take such inputs' hold from
the flat netlist.

Clock leaves
------------

``make grade-clock-leaves`` times every clock leaf net of the grade on the
sign-off run's layout and parasitics (run 019) and writes
``doc/clock_leaves_2.0.csv``. The clock slew limit of 150 ps is sign-off's
at the typical corner, where the worst pin reads 146.797 ps, equal to
sign-off's to 0.001 ps at every leaf's worst pin. The grade has 476 leaves
(466 of ``clk_core``). The worst, ``clknet_leaf_228_clk_core`` (``buf_16``,
9 sinks), keeps 3.2 ps of headroom, and the next 19.0 ps. A spare flop of
the nearest cluster, its clock pin and a met3 wire added as one
capacitance, would take 162 leaves under 10 ps of headroom and 95 over the
limit, the worst leaf to 173.5 ps. The specification (section 11.5) now
lets a spare flop take any leaf whose headroom covers it, and the
integration notes (section 12.3) list the ten tightest leaves. ``make
grade-clock-leaves-cases`` fails on a missing parasitics file, on one
without the clock nets and on the slow corner's file in place of the
typical one. The release run rebuilds the table and compares it with the
committed one (``make grade-clock-leaves-check``).

CI
--

CI now runs the grade's lock, design, bench and mutant checks beside the
lock, design and bench checks of releases 1.0 and 1.1, all three side by
side with the grade's placement checks, the reset checks, the match
proof, the bench comparison and the drift case. On a clean clone of
commit ce898f5 with an empty home folder it passed in 9 minutes 42
seconds, the grade's mutants taking 575 s of it, and on a clean clone of
commit fbd8d21 in 8 minutes 47 seconds, beside the release run.

Unchecked and caveats
---------------------

Without ``+exact_period`` the grade's bench still fails the drift check at
11.111 ns, which is the drift case above. Mutant 107 survives. The third
fault patch of release 1.1 is not caught, as before. The simulated clock
of releases 1.0 and 1.1 stays at 13.334 ns. The lumped-pin error of the
timing models on long input wires is measured by a probe only. The spare
flop's load in the leaf table is an estimate that leaves out the new
wire's resistance and any detour. In 1.1 the model gives ``ing1_sop``
0.012 ns less hold slack than the flat layout at the same ramps, on the
safe side and within the tolerance, which was not explained.
