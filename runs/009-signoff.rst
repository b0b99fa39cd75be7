.. ----------------------------------------------------------------------------
.. 009-signoff.rst  Whole sign-off run of the frozen design
.. ----------------------------------------------------------------------------

Run 009: whole sign-off
=======================

Run
---

The frozen design (outline judged by the floorplan check, ``LABEL_ENTRIES``
of 40) was rebuilt from the netlist to GDS with ``make route flow-clocks
views flow-picture-routed flow-check`` on 8 threads, which gave the same
final DEF as run 008 apart from the clock-tree options, and then judged with
``signoff run signoff/clos_im.toml --record --out build/signoff/clos_im``
(about 22 minutes) and ``make own-checks`` (about 1.5 minutes). The tree
is that of commit 57e738a with the testbench of that commit.

An earlier whole run on the layout of run 008 (before the testbench entry
existed) had already passed every layout, timing and deck check. Its reset
check fault was not recognised, because the check printed its verdict only
through the simulator's error line; the bench now prints it on its own line.

Results
-------

The sign-off run printed these lines (excerpt)::

    PASS  bench        16 of 16 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  gatesim      24 of 24 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 568 s
            note: survivor 104 (control): rtl/reg_bridge.sv:40: '~done_level' stuck at 1
            note: survivor 107 (control): rtl/ingress_port.sv:209: buffer[2].u_ingress.last_q inverted
    PASS  crossings    6 of 6 items passed, 153 s
    PASS  slack        45 of 45 items passed, 306 s
    PASS  clocks       16 of 16 items passed, 570 s
    PASS  electrical   19 of 19 items passed, 299 s
    PASS  ir           2 of 2 items passed, 603 s
            note: static, with ideal supplies: VDD over its 51 pin shapes on met5
    PASS  lvs          10 of 10 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1332 s
            note: density was not checked
    SIGNOFF PASS clos_im: 30 passed; not applicable: frozen, rebuilt, levels, record

The main figures were as follows. Those that rest on the SRAM's typical-only
view (every path through an SRAM, power and drop) are estimates.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Setup slack, func, ss 100 C      +0.650 ns
Hold slack, ff -40 C             +0.096 ns
Setup slack, shift, ss 100 C     +21.796 ns
Clock latency and skew           2.813 ns mean at ss, 0.288 ns skew
Port skew                        0.121 ns
Placed cells                     36,598 (synthesized 30,897)
Cell area                        0.428 mm2
Power (workload)                 155.6 mW, of it 119.2 mW in the SRAMs
Static drop                      0.074% (1.34 mV)
Router violations, DRC           0 and 0
Coverage                         100% of lines and branches
Mutants                          100% of all, 90% of control
===============================  ==========================================

The project's own checks passed: the floorplan check (20 rules, with
utilization judged at 42.7% of the free area after placement), its two bad
layouts, the clock report and its failing case on the placed layout, the
scan shift simulation of the final netlist through all eight chains with the
test-mode exit sequence, the cut chain, the reset check and the 512 x 32
check of the kit.

Unchecked and caveats
---------------------

The drop is fed over all 103 met5 pin shapes, which is where the chip's
met5 straps land, so it leaves out the chip's own share of the drop. The
metal density of the GDS was not checked, and no metal fill is inserted.
Of the two surviving mutants, the one in the register bridge is now caught
by ``test=counters``, and the other changes no output (verification section
of the specification).
