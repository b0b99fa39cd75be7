.. ----------------------------------------------------------------------------
.. 013-closing.rst  Closing sign-off run with the worst paths
.. ----------------------------------------------------------------------------

Run 013: closing sign-off
=========================

Cause
-----

Closure left five items open after run 012. The locked limits gained a goal
on the die area of the frozen outline and now explain the planned size of
72,000 cells, so the pending list was emptied. Mutant 26 got a directed
match case in ``test=collisions``, found from the match proof's
counterexample, and mutant 107 a proof that no output of the ingress port
and its queue manager changes. The reset runs now read back every label
entry and counter after each directed reset, and with ``+full_readback``
after each sweep reset too. The match proof runs on the equivalence tool,
and the floorplan check on the layout tool. The views gained the pin-order
file, an abstract with the keep-out left open and antenna areas, timing
models with their check against the flat layout, and stand-alone
constraints. The RTL and the layout are those of run 012.

Run
---

The tree of commit 6d0218c was rebuilt with ``make route flow-clocks
flow-paths views flow-picture-routed`` on 8 threads (6 minutes, the views
with their checks included), and judged with ``signoff run
signoff/clos_im.toml --record --out build/signoff/clos_im`` (25 minutes)
and ``make own-checks`` (8 minutes), side by side.

Results
-------

The sign-off run printed these lines (excerpt)::

    PASS  slack        45 of 45 items passed, 317 s
    PASS  bench        16 of 16 items passed, 527 s
    PASS  coverage     3 of 3 items passed, 596 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 779 s
            note: survivor 107 (control): rtl/ingress_port.sv:209: buffer[2].u_ingress.last_q inverted as the condition of 'if (last_q) begin', in the logic of buffer[2].u_ingress.enqueue_queue
    PASS  lvs          10 of 10 items passed, 878 s
    PASS  drc          3 of 3 items passed, 1209 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 295 s
    SIGNOFF PASS clos_im: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals include ``die_area_um2`` at 2,822,159 um2 (bounds 2,822,000 to
2,822,300). The following table compares the main figures with run 012.
Figures on paths through an SRAM, power and drop rest on the SRAM's
typical-only view and are estimates.

===============================  ===================  ===================
Figure                           Run 012              Run 013
===============================  ===================  ===================
Setup slack, func, ss 100 C      +0.655 ns            +0.655 ns
Hold slack, ff -40 C             +0.085 ns            +0.085 ns
Setup slack, shift, ss 100 C     +21.970 ns           +21.970 ns
Clock latency and skew, ss       2.586 ns, 0.259 ns   2.586 ns, 0.259 ns
Port skew                        0.122 ns             0.122 ns
Synthesized cells                31,893               31,893
Placed cells (floorplan check)   36,565               36,565
Power (workload)                 155.8 mW             155.8 mW
Static drop, VDD and VSS         0.074%               0.074%, 0.073%
Router violations, DRC           0 and 0              0 and 0
Coverage, lines and branches     100%                 100%
Mutants, all and control         96.7%, 95%           100%, 95%
Simulation time of the bench     17.2 s               24.1 s
Goals                            4                    7 (die area added)
===============================  ===================  ===================

The project's own checks passed, each with its failing case: the kit's
512 x 32 check, the match proof on the equivalence tool with its reversed
preference and mutant 26, the proof of mutant 107 and its late-load copy,
the four-state reset check, the cleared label entry in ``test=reg_reset``,
both reset runs with a full readback after every reset, the floorplan check
on the placed and the routed layout with its bad layouts (a swapped pin
pair among them), the clock report, the scan shift simulation with its cut
chain, the abstract with its bad copies, and the models and hand-off
constraints with their bad cases.

Worst paths
-----------

The following tables list the five worst paths of the sign-off report
(``scripts/worst_paths.py build/signoff/clos_im``), setup of mode ``func``
at ss 1.60 V 100 C and hold at ff 1.95 V -40 C, over every path group.
Launch and capture are the clock arrivals at the two registers (for an
input, at the reference register of its budget), and skew is capture less
launch. The sign-off report folds each wire into the cell it drives, so the
split of cells and wires is read from the flow's own report of the same
paths with input pins (``make flow-paths``). That report reads the flow's
own parasitics, which put the same paths 0.19 ns lower at the slow corner
(+0.466 ns at the worst) and the fast-corner hold paths 0.01 to 0.02 ns
higher.

=====  ===================================  ============================  =======  ========  =====  =====  =======
Slack  Startpoint                           Endpoint                      Launch   Capture   Skew   Cells  Wires
=====  ===================================  ============================  =======  ========  =====  =====  =======
0.655  ``u_request_grant.grant_queue[14]``  ``u_match.match_buffer[5]``   2.841    2.505     -0.34  35     0.06 ns
0.702  same                                 ``u_match.grant_missed[2]``   2.841    2.505     -0.34  36     0.05 ns
0.703  same                                 ``u_match.grant_missed[1]``   2.841    2.487     -0.35  36     0.05 ns
0.739  same                                 ``u_match.dequeue_queue[6]``  2.841    2.489     -0.35  37     0.06 ns
0.752  same                                 ``u_match.match_valid[2]``    2.841    2.555     -0.29  36     0.09 ns
=====  ===================================  ============================  =======  ========  =====  =====  =======

All five run from one grant register at the east pins through the largest
match to the match registers: 11.4 to 11.7 ns in 35 to 37 cells, under
0.1 ns in wires, no SRAM, and 0.29 to 0.35 ns lost to skew, since the grant
register sits late on the tree. They belong to the plan's risk of the
single-cycle match. The heads of the four queue managers load from the
match registers in the next cycle, with 2.365 ns of slack at the worst
(``u_match.dequeue_queue[11]`` to ``buffer[2].u_queues.head[9]``).

=====  ======================  ======================================  =======  ========  =====  =====  =======
Slack  Startpoint              Endpoint                                Launch   Capture   Skew   Cells  Wires
=====  ======================  ======================================  =======  ========  =====  =====  =======
0.085  ``ing2_data[3]``        ``buffer[2].u_ingress.data_q[3]``       0.929    1.018     0.09   1      0.06 ns
0.090  ``ing2_data[8]``        ``buffer[2].u_ingress.data_q[8]``       0.929    1.018     0.09   1      0.03 ns
0.093  ``ing2_data[18]``       ``buffer[2].u_ingress.data_q[18]``      0.929    1.024     0.10   1      0.01 ns
0.094  ``ing2_data[7]``        ``buffer[2].u_ingress.header_q[7]``     0.929    1.028     0.10   1      0.05 ns
0.097  ``scan_in[3]``          ``buffer[3].u_ingress.header_q[18]``    0.929    1.021     0.09   2      0.02 ns
=====  ======================  ======================================  =======  ========  =====  =====  =======

The five worst hold paths run from west-edge inputs, with a minimum input
delay of 0 at the mean clock arrival, through the input buffer (0.08 to
0.17 ns) to their capture registers, which the tree clocks 0.09 to 0.10 ns
after that reference. They belong to none of the plan's risks. The worst
of each risk, from the report's slack of every endpoint, is given in the
following table.

=========================================  ============  ============
Risk                                       Setup, ss     Hold, ff
=========================================  ============  ============
Single-cycle match (match registers)       +0.655 ns     +0.227 ns
Match to the queue heads                   +2.365 ns     +0.191 ns
SRAM read data, half-cycle capture         +3.637 ns     +7.055 ns
Address and write buses to two banks       +4.537 ns     +0.217 ns
Crossbar gather from eight banks           +5.436 ns     +0.166 ns
=========================================  ============  ============

SRAM clocks
-----------

The clock report (``make flow-clocks``, on the same layout and the flow's
parasitics) sets the arrival at the 16 SRAM clock pins against the clock
pins of the 137 registers that launch into each macro and the 32 that
capture its read data. The following table gives the spread over all eight
macros, as the macro's arrival less that of the registers.

======  ====================  ====================  ====================
Corner  SRAM clock pins       Macro after launch    Macro after capture
======  ====================  ====================  ====================
slow    2.283 to 2.663 ns     -0.466 to +0.348 ns   -0.427 to +0.317 ns
fast    0.858 to 0.995 ns     -0.181 to +0.134 ns   -0.158 to +0.114 ns
======  ====================  ====================  ====================

The macros sit on the register tree within its spread, so neither the
address setup into a macro nor the half-cycle capture of its read data
carries more than a third of a nanosecond of skew at the slow corner.

Unchecked and caveats
---------------------

Mutant 107 stays a survivor of sign-off's draw. The project's proof shows
that no output changes (specification, verification section), but sign-off
does not read it. The sign-off bench reads back a share of the registers
after each sweep reset, and the full readback runs in ``make
reset-readback`` only. The drop is fed over all 103 met5 pin shapes, so it
leaves out the chip's own share. Metal density was not checked and no fill
is inserted. The timing models leave the resets to the flat netlist
(integration notes, section 8).
