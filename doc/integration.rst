.. ----------------------------------------------------------------------------
.. integration.rst  Chip integration notes of clos_im
.. ----------------------------------------------------------------------------

=========================================
Wynyard-IM input module: integration
=========================================

1. Block
========

``clos_im`` is delivered as one hardened block in sky130hd, laid out flat on
an outline of 1,987.66 x 1,419.84 um (2.822 mm2). The block is L-shaped: the
northeast corner, 397.53 um wide and 354.96 um high, holds nothing of the
block on any layer and is reserved for the die's process and total-dose
monitor. The block routes signals on met1 to met4 and carries its supply
on met4 and met5, with its supply pins on met5. This document describes
release 1.1, whose changes against release 1.0 are listed in section 11.
Section 12 gives what release 2.0, the 90 MHz grade, changes for the chip.
Figures in this document come from the sign-off run of the ECO of release
1.1 (run 015) unless another run is named.

2. Pins
=======

2.1 Sides and order
-------------------

Every signal pin is listed, by edge and in order along the edge, with its
layer and its centre, in the pin-order file ``flow/pin_order.txt``. The pin
script places the pins from that file, and the floorplan check compares the
routed layout with it. The following table summarizes the edges.

==========================  =====  ======  =======  =========================================
Edge                        Layer  Inputs  Outputs  Signals, in order
==========================  =====  ======  =======  =========================================
West, north to south        met3   136     4        ingress ports 0 to 3, each ``valid``,
                                                    ``sop``, ``data`` from bit 0, ``ready``
East, below the keep-out,   met3   21      152      grants 0 to 3, ``gnt_slot``, requests,
north to south                                      links 0 to 3
South, west to east         met2   60      41       register port and ``clk_reg``,
                                                    ``rst_reg_n``, scan and test pins,
                                                    ``clk_core``, ``rst_core_n``
==========================  =====  ======  =======  =========================================

Pins are evenly spaced within each group and lie on the routing grid
(met2 pitch 0.46 um, met3 pitch 0.68 um). Each pin reaches the die edge.

2.2 Abstract
------------

The abstract ``clos_im.lef`` gives the signal pins on their edge layers,
``VDD`` and ``VSS`` on met5, and obstructions on li1 and met1 to met5 as
two rectangles each (the L shape), which leave the keep-out free. The kit's
technology LEF has no OVERLAP layer, and OpenROAD drops the obstructions
that follow an OVERLAP shape (ODB-0176), so the L shape is stated by the
obstructions alone. The obstructions cover the block's own pins, as is
usual for an abstract of a hardened block.

Every signal pin carries antenna data taken from the layout: each input its
gate area (``ANTENNAGATEAREA``, the sum over the cell pins on its net,
0.126 to 3.96 um2) and each output its diffusion area
(``ANTENNADIFFAREA``, 0.34 to 2.67 um2), with partial metal and cut areas.
Inputs that have a repair diode inside the block also carry its diffusion
area. The chip's router must keep the wire on each input within the
antenna ratio for the given gate area.

3. Supplies
===========

The block has one supply, ``VDD`` at 1.8 V, and ``VSS``. The supply pins
are the block's horizontal met5 straps, which the chip's met5 straps must
meet at the same pitch and offsets. The following table gives them in
outline coordinates.

=====  ======  ========  ========================  =====================================
Net    Width   Pitch     Centres                   Extent in x
=====  ======  ========  ========================  =====================================
VSS    1.60    27.20 um  y = 19.04 + 27.20 k um,   5.52 to 1,982.14 um below the keep-out
       um                k = 0 to 51               (39 straps), 5.52 to 1,588.16 um
                                                   beside it (13 straps)
VDD    1.60    27.20 um  y = 32.64 + 27.20 k um,   5.52 to 1,982.14 um below the keep-out
       um                k = 0 to 50               (38 straps), 5.52 to 1,588.16 um
                                                   beside it (13 straps)
=====  ======  ========  ========================  =====================================

The eight SRAM macros take their supply (``vccd1``, ``vssd1``) from the same
nets, through met4 bars along their edges joined to the met5 straps inside
the block. They need no separate supply pin.

The static drop in the block is 0.074% on VDD and 0.073% on VSS (run 013),
with every met5 strap taken as a source. Of the 3% of the supply allowed on
each rail, 2.93% (52.7 mV at 1.8 V) is therefore left to the chip's grid
between its bumps and the block's met5 straps. The figure rests on the
SRAM's typical-only view and is an estimate.

4. Keep-out
===========

The keep-out spans x = 1,589.76 to 1,987.66 um and y = 1,063.52 to
1,419.84 um. The block has no cell, wire, strap, pin or obstruction there
on any layer, and its abstract leaves it free. It is reserved for the die's
process and total-dose monitor, which is the only block that the plan
places there. The block's met5 straps beside it end 1.6 um short of its
west edge.

5. Clocks
=========

5.1 Insertion delay
-------------------

Each clock has its own tree inside the block, from its south pin. The
following table gives the clock arrival at the block's registers for each
clock and corner, with the spread of the arrivals, from the project's clock
report on the layout of release 1.1 (run 015, ``make own-checks-eco``). The
chip balances its trees against these figures.

=========  ======================  ========  ============  ============  ==========
Clock      Corner                  Sinks     Minimum       Maximum       Spread
=========  ======================  ========  ============  ============  ==========
clk_core   ss, 1.60 V, 100 C       7,612     2.281 ns      2.781 ns      0.500 ns
clk_core   ff, 1.95 V, -40 C       7,612     0.849 ns      1.046 ns      0.197 ns
clk_reg    ss, 1.60 V, 100 C       83        0.917 ns      1.064 ns      0.147 ns
clk_reg    ff, 1.95 V, -40 C       83        0.341 ns      0.385 ns      0.044 ns
=========  ======================  ========  ============  ============  ==========

The SRAM clock pins are on the ``clk_core`` tree and are reached within
the register spread (2.285 to 2.670 ns slow, 0.859 to 0.997 ns fast).
Sign-off measures the skew of the registers at the ports against their mean
arrival as 0.122 ns for ``clk_core`` and 0.025 ns for ``clk_reg`` at the slow
corner (run 013).

5.2 Port budgets
----------------

The timing budgets at the pins are those of the interface specification
(section 2), counted from the mean clock arrival at the block's registers.
The hand-off constraints write that reference point out as numbers: each
input delay is its budget plus the clock arrival at the register nearest
the mean, and each output delay its budget less that arrival. The following
table gives the arrivals of release 1.1, which hold for its layout only.

=========  ======================  ==========  ==========  ==========
Clock      Corner                  Early       Late        Mean
=========  ======================  ==========  ==========  ==========
clk_core   ss, 1.60 V, 100 C       2.419 ns    2.673 ns    2.546 ns
clk_core   ff, 1.95 V, -40 C       0.905 ns    1.000 ns    0.953 ns
clk_reg    ss, 1.60 V, 100 C       0.937 ns    1.036 ns    0.986 ns
clk_reg    ff, 1.95 V, -40 C       0.346 ns    0.382 ns    0.364 ns
=========  ======================  ==========  ==========  ==========

A chip tree that reaches the block's clock pin earlier than the chip's own
registers by about the mean arrival keeps the block's budgets aligned with
the chip's clock.

6. Resets and test mode
=======================

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own clock domain, two cycles after the pin
rises. The chip may assert either at any time. At power-up both must be low
until both clocks run, and ``clk_core`` must run for at least three cycles
before the first register access, so that the register port's handshake
levels settle (specification, section 6). What a reset of one domain alone
clears is given in the interface specification (section 8).

``test_mode`` and ``scan_en`` must be held low in functional operation. In
test mode the reset synchronizers pass the pin resets, the SRAM chip selects
are held inactive, and with ``scan_en`` high every register shifts at up to
20 MHz on both clocks. To leave test mode, both resets must be low before
``test_mode`` falls and stay low for at least four cycles of their own clock
after it (interface specification, section 9).

7. Scan
=======

The block has eight scan chains. Each chain is shifted from ``scan_in[n]``
to ``scan_out[n]`` on the rising edge of its clock with ``scan_en`` high.
The following table gives the chains, as traced by the floorplan check on
the routed layout.

=======  ========  ===============  ================
Chain    Clock     Flip-flops       Ports
=======  ========  ===============  ================
0 to 5   clk_core  1,085 each       ``scan_in[n]``,
                                    ``scan_out[n]``
6        clk_core  1,086            ``scan_in[6]``,
                                    ``scan_out[6]``
7        clk_reg   83               ``scan_in[7]``,
                                    ``scan_out[7]``
=======  ========  ===============  ================

Chains 0 to 6 need 1,086 shift cycles and chain 7 needs 83. The scan
ports have a budget of 10 ns each way in shift mode.

8. Views
========

The views of release 1.1 are built from the ECO's layout by ``make views``
into ``build/views/eco1``, and those of release 1.0 by ``make views-1.0``
into ``build/views/base``. They are not kept in the repository. Each timing
model and each constraint file is written in a session that loads its corner
alone. The following table lists them.

===============================  =========================================  ==================
File                             Contents                                   Corners
===============================  =========================================  ==================
``clos_im.gds``                  layout, with pin shapes on drawing
``clos_im.lef``                  abstract (section 2.2)
``clos_im.v``                    netlist with scan and antenna diodes
``clos_im_slow.spef``            parasitics                                 ss, max RC
``clos_im_fast.spef``            parasitics                                 ff, min RC
``clos_im_slow.lib``             timing model, mode func                    ss, 1.60 V, 100 C
``clos_im_fast.lib``             timing model, mode func                    ff, 1.95 V, -40 C
``clos_im_func_slow.sdc``,       constraints of mode func, one file a       ss and ff
``clos_im_func_fast.sdc``        corner
``clos_im_shift_slow.sdc``,      constraints of mode shift, one file a      ss and ff
``clos_im_shift_fast.sdc``       corner
===============================  =========================================  ==================

The constraint files stand alone: they hold plain constraints only, name no
path and source nothing. Each reads without a warning in a fresh timing
session with the netlist, its parasitics and the kit's Liberty of its
corner, and gives the same slacks as the project's own mode files.

The timing models are written in mode ``func`` and also hold the scan pins,
whose arcs hold in shift mode too. ``scan_en`` and ``test_mode`` have no
arcs. The arcs carry no derate, so the chip must time the model with the
block's 5% derate on cell delays, as the constraint files set it. The model
cannot follow the resets' bound, which ignores clock latency, so
``rst_core_n`` and ``rst_reg_n`` must be timed on the flat netlist. The
worst setup and hold slack of every port group from each model lies within
0.020 ns of the flat layout at the same corner (``make views-check-model``,
run 020). Both sides are timed with every input driven by an ideal ramp at
the slew that the hand-off driving cell gives there, which is the condition
the model is written at, and each input's pin capacitance in the model
equals the load of its net on the flat layout.

A model input is a lumped load, whereas on the flat layout the driving
cell drives the resistance and capacitance of the port's wire. On inputs
whose wire inside the block exceeds about 0.05 pF, the model timed with a
driving cell therefore gives more hold slack and less setup slack than the
flat netlist. The following table gives the largest such difference of each
release at ss, from a probe of run 020, not from a check.

=========  ======================  ==========  ==========  ==========
Release    Input                   Wire load   Hold        Setup
=========  ======================  ==========  ==========  ==========
1.0        ``ing3_data[0]``        0.173 pF    +0.040 ns   -0.034 ns
1.1        ``ing3_data[0]``        0.176 pF    +0.040 ns   -0.034 ns
2.0        ``ing3_data[3]``        0.189 pF    +0.034 ns   -0.028 ns
=========  ======================  ==========  ==========  ==========

At ff the grade's largest hold difference is 0.016 ns. The chip must take
the hold slack of such inputs from the flat netlist, or keep 0.04 ns of
margin on them when it times the model.

9. Metal fill and antennas
==========================

No metal fill is inserted and the metal density was not checked. The chip
must fill the block's area and check density on the whole die. The block
passes sign-off's antenna check on its own wires (run 013), and the
abstract gives the antenna areas that the chip's wires to the pins add to.

10. Estimates and unchecked items
=================================

The SRAM macros have a typical-only timing view. Every timing figure on a
path through an SRAM, the block's power and its static drop are estimates,
and the timing models mark such arcs in their headers. The following were
not checked:

* metal density and fill;
* the drop with the chip's own grid and bumps, since every met5 strap was
  taken as a source;
* the abstract in a chip-level placement or power grid, and an OVERLAP
  layer for the L shape, which the kit's technology LEF lacks;
* the reset pins in the timing models, whose bound the models can't hold,
  so the resets must be timed on the flat netlist.

11. Releases
============

The following table gives each release with the commit and the sign-off run
that released it. A release's views come only from its own layout.

=======  =========  ===========  ===========  ========================================
Release  Commit     Run          Views        Change
=======  =========  ===========  ===========  ========================================
1.0      3174d7f    014          views-1.0    first release
1.1      bf59c04    016          views        statistics counters stop at 0xFFFFFFFF
2.0      fbd8d21    021          views-2.0    the 90 MHz grade (section 12)
2.1      9592f60    024          views-2.1    framing errors after a core reset (section 13)
2.2      35d4c3c    029          views-2.2    gated SRAM clocks (section 14)
=======  =========  ===========  ===========  ========================================

The SRAM view's setup and hold tables end at an input transition of
0.04 ns. Releases 1.0 to 2.1 hold the macros' input pins only to the design
limit of 1.50 ns, since the view's own default of 0.5 ns binds only its
outputs in the timer, and each of them misses 0.5 ns at most of its
address, data and chip-select pins. This is a miss of each of those
releases: the macros there take edges up to about 1.1 ns at ss, which the
view does not characterize, so their setup, hold and read timing at those
pins rests on the tables' value at 0.04 ns. Release 2.2 holds every SRAM
signal input pin to 0.5 ns. The following table gives the worst transition
at the SRAM signal input pins at ss from each release's sign-off layout and
parasitics (``doc/sram_pin_slew.csv``, ``make sram-pin-slews``, run 028).
The write enables and write masks are tied, and 440 pins are read in each
release.

=======  ==========  ========================================  ==============
Release  Worst       Pin                                       Over 0.5 ns
=======  ==========  ========================================  ==============
1.0      1.043 ns    ``buffer[2].u_bank_0.u_sram/addr0[7]``    353, a miss
1.1      1.061 ns    ``buffer[2].u_bank_0.u_sram/addr0[7]``    354, a miss
2.0      1.101 ns    ``buffer[3].u_bank_1.u_sram/din0[26]``    374, a miss
2.1      1.101 ns    ``buffer[3].u_bank_1.u_sram/din0[26]``    374, a miss
2.2      0.401 ns    ``buffer[2].u_bank_0.u_sram/addr0[6]``    0
=======  ==========  ========================================  ==============

Release 1.1 changes only the 32 statistics counters. From 1.1 a counter
stops at 0xFFFFFFFF, where release 1.0 wrapped to 0 (interface sections 6.3
and 7.2). Register writes, addresses, latency and throughput are those of
release 1.0. The change was made as an ECO on the routed layout of release
1.0, which kept every port, pin shape, pin order, the outline, the clock
tree and the place of every cell that still serves (run 015).

For the chip nothing changes at the pins. The abstract of 1.1 has the same
pins, shapes, obstructions and supply straps as that of 1.0, and differs
only in the antenna areas of 11 input pins (seven data pins of ingress
port 3, three of ``reg_addr`` and ``scan_in[7]``), whose nets the router
took a new way. The timing models, netlist, parasitics and hand-off constraints
are re-issued from the ECO's layout, and the chip must replace every view
of 1.0 with that of 1.1. The largest change of a port's timing between the
two layouts is 0.058 ns, in the setup slack of the register port's inputs
(26.15 ns), and the clock arrivals of section 5.1 moved by at most
0.033 ns.


12. Release 2.0: the 90 MHz grade
=================================

12.1 What the grade is
----------------------

Release 2.0 is a faster grade of the block, for a chip that runs its
modules at 90 MHz (specification, section 11). Its core clock in mode
``func`` is 11.111 ns, its port budgets are those of release 1.1 times
75/90, and it keeps the function of release 1.1 and every pin's cycle
behaviour. It is a new layout, with its own clock tree, placement, routing
and spare cells, built beside releases 1.0 and 1.1 from the same checkout.
Its views are built by ``make views-2.0`` into ``build/views/90mhz``, from
the grade's own layout. The following table gives the views of each grade.

=========  ============  ====================  =====================
Release    Core clock    Views                 Folder
=========  ============  ====================  =====================
1.0        13.333 ns     ``make views-1.0``    ``build/views/base``
1.1        13.333 ns     ``make views``        ``build/views/eco1``
2.0        11.111 ns     ``make views-2.0``    ``build/views/90mhz``
=========  ============  ====================  =====================

12.2 What the chip can swap unchanged
-------------------------------------

The grade drops in where the macro of release 1.1 stands. The following
are the same as in release 1.1 and were compared with it:

* every signal pin, its shape, layer and place, and the pin order on each
  edge (sign-off's frozen check against release 1.1's routed layout, and
  ``make views-compare-abstract``, which compares every pin of the two
  abstracts exactly);
* the met5 supply straps of section 3, with the same nets, pitch, offsets,
  widths and extents, so that the chip's straps land as before;
* the outline, the core and the keep-out with its obstruction;
* the mean clock arrival at the port registers, within 0.05 ns of the
  figures of section 5.2, which the chip's tree is balanced against.

The following table gives the mean arrivals of release 1.1, from section
5.2 and from release 1.1's own sign-off run (run 016), and those of
release 2.0 from its sign-off run (run 018). Section 5.2 takes its figures
from the flow's extraction, which reads about 0.05 ns earlier than
sign-off's at ss, so the grade was placed within 0.05 ns of both.

=========  ======================  ============  ============  ============
Clock      Corner                  1.1, notes    1.1, run 016  2.0, run 018
=========  ======================  ============  ============  ============
clk_core   ss, 1.60 V, 100 C       2.546 ns      2.595 ns      2.550 ns
clk_core   ff, 1.95 V, -40 C       0.953 ns      0.980 ns      0.978 ns
clk_reg    ss, 1.60 V, 100 C       0.986 ns      1.006 ns      0.977 ns
clk_reg    ff, 1.95 V, -40 C       0.364 ns      0.373 ns      0.363 ns
=========  ======================  ============  ============  ============

The grade's worst hold slack is +0.094 ns at ff and its worst setup slack
+0.070 ns at ss (run 018), so each port keeps more than the 0.05 ns window
of its own.

12.3 What the chip must take anew
---------------------------------

* Timing models, netlist, parasitics and hand-off constraints: every view
  but the abstract's pins and straps differs, and the chip must replace all
  of them. The antenna areas of the abstract's pins are those of the new
  routing.
* Port budgets: the chip's budgets at the core-clock pins are release
  1.1's times 75/90 (ingress 4.42 ns, grants and links 6.09 ns, requests
  5.59 ns, ready 6.09 ns, scan ports 8.34 ns in ``func``). They assume that
  the chip's own paths scale with the period. The chip's wires between the
  blocks do not, so each interface must be timed again at 11.111 ns with
  the chip's own wires.
* Power: 185.8 mW on the bench's workload at 90 MHz (run 021, with the
  bench's clock at exactly 11.111 ns; 185.9 mW in run 018), against
  155.9 mW for release 1.1, an estimate that rests on the SRAM's typical
  view. The SRAM macros draw 143.0 mW of it and the clock tree 12.2 mW.
* Drop: 0.089% on VDD and 0.088% on VSS inside the block (run 018), with
  14.4 mW for each SRAM macro and every met5 strap taken as a source. Of
  the 3% allowed on each rail, 2.91% (52.4 mV) is left to the chip's grid,
  which carries about 1.19 times release 1.1's current and must be
  analysed again.
* Spare cells: 36 clusters of ten cells and a tie cell (360 cells), named
  ``spare_x<column>y<row>_<role>``, for later metal-only changes. The
  specification (section 11.5) says how a change connects one, its clock
  included.

A metal-only change that uses a spare flop joins its clock pin, through a
new wire, to a leaf net of the clock tree, and the added load slows the
clock edge at every register of that leaf. The clock slew at the register
clock pins is limited to 150 ps at the typical corner (tt, 1.80 V, 25 C),
where sign-off checks it. The figures below come from the grade's sign-off
run in the release run of 2.0 (run 019, commit e0ab938).

The grade has 476 leaf nets in mode ``func``, 466 of ``clk_core`` and 10 of
``clk_reg``, which drive 7,695 clock pins of registers and SRAMs. Each leaf
is driven by the buffer or inverter of the same name with ``clkbuf`` in
place of ``clknet`` (``clkbuf_leaf_228_clk_core`` drives
``clknet_leaf_228_clk_core``). Of the leaves, 162 lie behind a clock gate
of the label tables, so a spare flop on one of them is gated with its
registers. The worst leaf is ``clknet_leaf_228_clk_core``, driven by a ``buf_16`` with 9
sinks, at 146.8 ps (``buffer[2].u_queues.queue_count[77]``). It keeps 3.2 ps
of headroom and is the only leaf with less than 10 ps. The next has 19.0 ps,
and the ``clk_reg`` leaves keep about 100 ps.

The slew with a spare flop on the leaf is an estimate. The flop of the
nearest cluster adds its clock pin (1.87 fF) and a met3 wire over the
Manhattan distance from that pin to the nearest pin of the leaf, at
0.215 fF/um, which is the kit's setting for clock wires and the largest of
met1 to met4. Both are added as one capacitance at the leaf's pin, and the
wire's resistance and any detour are left out. On this estimate 162 leaves
would keep less than 10 ps of headroom with a flop of their nearest
cluster, and 95 of them would exceed 150 ps, the worst leaf (173.5 ps)
among them. The highest is 206.7 ps, on a ``buf_4`` leaf that drives one
SRAM clock pin, 163 um from its nearest cluster. A change must therefore choose its
leaf with the flop's distance in view, and it is timed and signed off again
in any case (specification, section 11.5).

The following table gives the ten leaves with the least headroom.

==============================  ========  =====  ========  ========  ============  ========  ============
Leaf net                        Driver    Sinks  Slew      Headroom  Nearest       Distance  With a spare
                                                                     cluster                 flop
==============================  ========  =====  ========  ========  ============  ========  ============
``clknet_leaf_228_clk_core``    buf_16    9      146.8 ps  3.2 ps    spare_x5y3    111 um    173.5 ps
``clknet_leaf_227_clk_core``    buf_16    14     131.0 ps  19.0 ps   spare_x5y4    77 um     149.3 ps
``clknet_leaf_58_clk_core``     buf_16    10     129.1 ps  20.9 ps   spare_x1y0    103 um    152.9 ps
``clknet_leaf_278_clk_core``    buf_6     17     123.4 ps  26.6 ps   spare_x6y1    73 um     156.5 ps
``clknet_leaf_212_clk_core``    buf_6     15     122.4 ps  27.6 ps   spare_x4y4    103 um    166.6 ps
``clknet_leaf_84_clk_core``     buf_6     14     119.7 ps  30.3 ps   spare_x0y1    112 um    168.0 ps
``clknet_leaf_292_clk_core``    buf_8     25     119.4 ps  30.6 ps   spare_x6y1    3 um      123.3 ps
``clknet_leaf_288_clk_core``    buf_8     22     119.2 ps  30.8 ps   spare_x6y1    111 um    158.2 ps
``clknet_leaf_290_clk_core``    buf_8     20     118.3 ps  31.7 ps   spare_x6y1    53 um     139.1 ps
``clknet_leaf_222_clk_core``    buf_8     14     117.6 ps  32.4 ps   spare_x5y4    32 um     130.9 ps
==============================  ========  =====  ========  ========  ============  ========  ============

The full table of every leaf, with the clock gate ahead of it and the slews
at the slow corner, is ``doc/clock_leaves_2.0.csv``, written by ``make
grade-clock-leaves`` from the sign-off run's layout and parasitics. Its
slews equal sign-off's at the worst pin of every leaf, at the typical and
the slow corner. At the slow corner (ss, 1.60 V, 100 C) the worst leaf
reaches 231.4 ps, where sign-off sets no clock slew limit.

12.4 What release 2.0 leaves open
---------------------------------

The grade is judged by release 1.1's testbench with a patch of its own
(specification, section 11.1), whose runs place every core clock edge at
its exact time. Without that switch the bench's clock runs at 11.112 ns and
the counter sweep's drift check fails, as it must. Mutant 107 of release
1.0 survives, proved harmless, and the third fault patch of release 1.1 is
not caught at either period, since the pins cannot tell it from a write one
cycle earlier.

The clock slew at the registers leaves 3.2 ps on the worst leaf (section
12.3), the setup goal holds with 0.020 ns, and the model inputs with long
wires are optimistic by up to 0.034 ns of hold at ss (section 8). The SRAM
input pins miss 0.5 ns of transition, 374 of 440 of them with the worst at
1.101 ns (section 11). Every SRAM-based figure is an estimate, the metal
density is unchecked and no fill is inserted.


13. Release 2.1: framing errors after a core reset
==================================================

13.1 What changed
-----------------

Release 2.1 changes one counting rule of the 90 MHz grade (interface
specification, sections 4.3 and 8). A word with ``sop`` low where a cell
should begin is counted as a framing error only once the port has taken a
cell start since the core reset, so the rest of a cell that a reset cut no
longer counts. Every pin, its cycle behaviour, the register map, latency
and throughput are those of release 2.0. The change was made on the routed
layout of release 2.0 in metal and via layers alone, from its spare cells
(specification, section 12, and run 022). Its views are built by ``make
views-2.1`` into ``build/views/90mhz_eco2``.

13.2 What the chip can swap unchanged
-------------------------------------

No cell was added, removed, moved or resized, and every net that the
change does not touch keeps its wires, so the following are release
2.0's:

* the abstract, with every pin, shape, antenna area, obstruction and met5
  strap (``make views-compare-abstract`` against release 2.0's abstract);
* the outline, the keep-out, the pin order and the supply grid, with met5
  and via4 unchanged shape for shape;
* the port budgets of section 12.3, and the mean clock arrivals at the
  port registers within the grade's 0.05 ns window.

13.3 What the chip must take anew
---------------------------------

The timing models, netlist, parasitics and hand-off constraints come from
release 2.1's own layout and replace those of release 2.0. For the masks,
the base layers and met5 with via4 are release 2.0's. The layers whose
shapes differ in the GDS are li1 and mcon, met1 to met4 and via to via3.
Every new connection reaches a cell pin on li1 through its own contact,
so li1 and mcon change with the wires.

13.4 Spare cells used and left
------------------------------

Each port took five cells of one cluster: the flag flop, its scan
multiplexer, the set term (``nor2_1`` and ``inv_2``) and the count gate
(``and2_1``). Where ``first_q`` had to cross the block, buffers of other
clusters relay it, and port 2's other ``first_q`` load moved to the relay
so that its driver stays within its load limit at ss. The following table
gives the clusters and relays.

======  ==============  ==========================  ===========================
Port    Cluster         Relays of ``first_q``       Cells kept by the cluster
======  ==============  ==========================  ===========================
0       ``x0y1``        ``x0y5``, ``x0y3`` (buf0)   inv1, buf0, buf1, nand0
1       ``x0y2``        none                        inv1, buf0, buf1, nand0
2       ``x1y2``        ``x1y2`` (its own buf0)     inv1, buf1, nand0
3       ``x3y0``        ``x5y2``, ``x4y1`` (buf0)   inv1, buf0, buf1, nand0
======  ==============  ==========================  ===========================

Of the 360 spare cells, 25 are used (the list ``spares_used.txt`` beside
the layout), and 32 clusters are still whole. Every point of the rows
still has a cluster with unused cells within 186.4 um. The flop,
multiplexer, ``nor2_1`` and ``and2_1`` of the four used clusters are gone,
so the reach of those types rises to between 407.7 um (``and2_1``) and
411.0 um (``dfrtp_1``), against 187.2 to 191.1 um for the buffer,
inverter, ``nand2_1`` and tie cell (``make own-checks-eco2``, the spare
check's ``reach_types``, run 023). A later change that needs a flop near
the used clusters may need a longer wire.

13.5 Clock leaves and scan chains
---------------------------------

Each flag flop hangs on an ungated ``clk_core`` leaf, which the following
table gives with its slew at typical before and after the change.

======  ============================  ========  ==========  =========
Port    Leaf                          Branch    Slew, 2.0   Slew, 2.1
======  ============================  ========  ==========  =========
0       ``clknet_leaf_103_clk_core``  12.6 um   110.2 ps    117.5 ps
1       ``clknet_leaf_43_clk_core``   18.3 um   102.5 ps    110.1 ps
2       ``clknet_leaf_28_clk_core``   23.8 um   93.6 ps     103.7 ps
3       ``clknet_leaf_127_clk_core``  9.6 um    100.3 ps    102.7 ps
======  ============================  ========  ==========  =========

The flags join scan chains 2 and 4, which grow from 1,085 to 1,087
registers. The other chains keep their lengths (1,085 for chains 0, 1, 3
and 5, 1,086 for chain 6 and 83 for chain 7 on ``clk_reg``). A tester's
patterns for chains 2 and 4 must be generated again.

13.6 What release 2.1 leaves open
---------------------------------

The rule leaves a blind window: a sender whose ``sop`` sticks low after a
core reset is never counted. Port 2's ``first_q`` driver keeps 4% of its
load limit at ss (46.6 of 48.5 fF). The proof that the final netlist
equals the RTL pairs the flag flops with the RTL's registers by function,
since their names differ, and on a wrong flag it ends with no answer
rather than a counterexample. The open items of release 2.0 (section
12.4) stand, the SRAM input transitions among them, which the change
leaves as they were (section 11).



14. Release 2.2: gated SRAM clocks
==================================

14.1 What changed
-----------------

Release 2.2 is a new base layout of the 90 MHz grade with less power
(specification, section 13). Each SRAM macro port's clock passes a clock
gate of its own, enabled by the port's chip select, so the macros draw
clock-pin energy only in the cycles that select them. Every pin, its cycle
behaviour, the register map, latency and throughput are those of release
2.1, framing rule included. Every SRAM signal input pin is held to a
transition of 0.5 ns (section 11). Its views are built by ``make
views-2.2`` into ``build/views/90mhz_lp``.

14.2 What the chip can swap unchanged
-------------------------------------

The following are those of releases 2.0 and 2.1 and were compared with
release 2.0's:

* every signal pin, its shape, layer and place, and the pin order
  (sign-off's frozen check against release 2.0's routed layout, and ``make
  views-compare-abstract`` against release 2.0's abstract);
* the met5 supply straps, the outline, the core and the keep-out;
* the port budgets of section 12.3;
* the mean clock arrivals at the port registers, within the grade's 0.05 ns
  window. The following table gives them from the sign-off run of release
  2.2 (run 028) beside release 2.0's (run 018).

=========  ======================  ============  ============  ============
Clock      Corner                  1.1, notes    2.0, run 018  2.2, run 028
=========  ======================  ============  ============  ============
clk_core   ss, 1.60 V, 100 C       2.546 ns      2.550 ns      2.547 ns
clk_core   ff, 1.95 V, -40 C       0.953 ns      0.978 ns      0.975 ns
clk_reg    ss, 1.60 V, 100 C       0.986 ns      0.977 ns      0.989 ns
clk_reg    ff, 1.95 V, -40 C       0.364 ns      0.363 ns      0.375 ns
=========  ======================  ============  ============  ============

14.3 What the chip must take anew
---------------------------------

Every mask, the timing models, netlist, parasitics and hand-off
constraints come from release 2.2's own layout. The antenna areas of the
abstract's pins are those of the new routing. The following table gives
the power on the bench's workload at 90 MHz, from the sign-off runs of
releases 2.0 (run 024) and 2.2 (run 028). Both rest on the SRAM's typical
view, with the 14.4 mW a macro that the limits add (115.2 mW), and are
estimates.

===========================  ==============  ==============
Part                         Release 2.0     Release 2.2
===========================  ==============  ==============
Block                        185.8 mW        165.2 mW
SRAM macros                  143.0 mW        122.3 mW
Clock network                12.2 mW         12.5 mW
Registers                    21.7 mW         22.0 mW
Other logic                  9.0 mW          8.4 mW
===========================  ==============  ==============

The macro clock pins are enabled in 25.2% of the workload's cycles in the
power run and 25.4% in the bench's own count (``make lp-gate-activity``),
against at most 47.1% in sustained traffic. The static drop inside the
block is 0.081% (1.45 mV, run 028), against 0.089% in release 2.0.
``doc/power_2.2.csv`` gives the power by consumer (``make lp-power``).

14.4 Gated macro clocks
-----------------------

The 16 gates (``sdlclkp_4``) stand within 15 um of their macros' clock
pins, and the tree taps each one a level ahead of its leaf, so every
macro clock arrives before the registers' mean arrival, by 0.046 to
0.111 ns at ff and 0.108 to 0.287 ns at ss, and no later than release
2.0's at ff. Hold at the macros' address, data and select pins is the
binding check of the window, and read data still comes half a cycle
after the macro clock. A chip that retimes the block's clock must keep
the macro clock at most about 0.2 ns later than release 2.0's at ff. The
following table gives the worst slack of the SRAM paths of all eight
banks, from ``doc/sram_clocks_2.2.csv`` (``make lp-bank-timing``, on the
flow's extraction).

==============================  ============  ============  ============
Path                            Corner        Release 2.0   Release 2.2
==============================  ============  ============  ============
Half-cycle read capture         ss            +2.515 ns     +2.374 ns
Macro input hold                ff            +0.269 ns     +0.353 ns
Gate enable setup               ss            none          +2.668 ns
==============================  ============  ============  ============

While a port's clock is stopped the macro holds its read output, and the
capture register loads it again with ``read_valid`` low. In test mode the
selects stay off, so scan never writes or reads the arrays.

14.5 Port buffers, spare flops and clock leaves
-----------------------------------------------

Every signal port has its own buffer, fixed within 50 um of its pin before
global placement (the farthest 7.9 um, ``reg_addr[7]``), and the net
between pin and buffer is kept as it is. An input pin therefore carries
only its short wire and one buffer, and the timing models agree with the
flat layout within 0.002 ns at every input pin in both modes and corners
with the hand-off driving cell on both sides (``make views-check-model`` in
its driving-cell mode, run 029), where release 2.0's lumped-pin difference
reached 0.034 ns of hold.

The 36 spare flops hang on ungated ``clk_core`` leaves, with data tied low
and reset held off, and the tree was balanced and timed with them. A
metal-only change that uses one keeps the clock tree whole. The clock leaf
table of release 2.2 is ``doc/clock_leaves_2.2.csv`` (``make
lp-clock-leaves``), whose worst leaf (``clknet_leaf_245_clk_core``,
125.2 ps) keeps 24.8 ps of the 150 ps limit at tt, against 3.2 ps in
release 2.0. The gated macro clock nets, driven by the ``sdlclkp_4``
gates, stay below it.

14.6 What release 2.2 leaves open
---------------------------------

Release 2.2 is signed off (run 029, with the figures of run 028).
Its SRAM input pins keep 0.099 ns of the 0.5 ns limit at ss. The open
items of releases 2.0 and 2.1 (sections 12.4 and 13.6) stand, but the
lumped-pin difference of section 8, which release 2.2's port buffers
remove, and the SRAM input transitions, which release 2.2 holds to
0.5 ns.
