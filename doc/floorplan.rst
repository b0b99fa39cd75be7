.. ----------------------------------------------------------------------------
.. floorplan.rst  Outline, SRAM grid, channels, pins, power grid and layout
.. ----------------------------------------------------------------------------

The block is a rectangle of 1,987.66 x 1,419.84 um. The eight SRAMs stand in
a grid of three columns and three rows, and the northeast corner is kept free
for the die's process and total-dose monitor. The ingress ports and label
tables sit in a west band beside their pins, and the queue managers, match
arbiter, crossbar and egress ports sit in an east region below the keep-out
and above column C. The channels between the SRAMs hold the registers at the
SRAM pins and carry the buses between the two regions. Signals route on met1
to met4, and the supply grid uses met1, met4 and met5, with its pins on the
met5 straps.

Figures given as measured come from run 008 of the layout records, made by
``make flow-final`` from the netlist of the 40-entry label tables.

7.1 Outline
-----------

The outline follows from the utilization target: the cells take 45% of the
core area that the SRAMs, their halos and the keep-out leave free. The cell
area is the one measured after placement, with the buffers of repair and the
scan flops, and without well taps. The core area is then::

    core = (cells / 0.45 + SRAMs + halos) / (1 - keep-out share)

with the width 1.4 times the height for the outline. Both core sizes are
whole sites (0.46 um) and rows (2.72 um), and the core lies 5.52 um inside
the outline in x and 5.44 um in y. The outline was derived for 0.43 mm2 of
cells. At RTL freeze the routed layout measures 0.430 mm2 of cells (run 008),
for which the rule gives a core of 2.763 mm2 (1,966.7 x 1,404.8 um). The
present core is 0.8% larger, the cells fill 43.9% of its free area, within
the 2 points that the floorplan check allows, so the outline is kept and
frozen. The following table gives the figures of the outline.

===================================  =========================================
Item                                 Value
===================================  =========================================
Outline                              1,987.66 x 1,419.84 um, 1.3999 : 1
Core                                 1,976.62 x 1,408.96 um (4,297 sites,
                                     518 rows), 2.785 mm2
SRAMs                                8 x 479.78 x 397.50 um, 1.526 mm2
Halos                                10 um around each SRAM, 0.144 mm2
Keep-out inside the core             392.38 x 350.88 um, 0.138 mm2
Free area                            0.979 mm2
Cells after placement (measured)     35,730 cells, 0.418 mm2
Utilization of the free area         42.7% after placement, 43.9% after
                                     routing (target 45%)
===================================  =========================================

7.2 Keep-out
------------

The keep-out is the northeast fifth of the outline's width by a quarter of
its height, snapped outward to the site and row grid: x from 1,589.76 um and
y from 1,063.52 um to the outline's corner. It holds no cell, signal wire or
supply strap. The layout makes it a hard placement blockage and a routing
obstruction on every routing layer (li1 to met5). The rows under it, and the
row just below it, whose upper rail would otherwise run along its south edge,
stop six sites (2.76 um) short of its west edge. With the rows cut at the
edge itself, the met1 pins of the cells there came closer to the obstruction
than the spacing rule allows. The supply straps stop at its edges.

7.3 SRAM grid
-------------

The SRAMs stand in three columns, A, B and C from west to east, and three
rows, 0, 1 and 2 from south to north. Column C has rows 0 and 1 only, below
the keep-out. The SRAM instances are found by their master and placed by the
buffer and bank indexes in their names. Bank 0 of each buffer takes the west
or south place of its pair. The following table gives the places.

======  ====  =====  ===========  =======  =======  =============================
Buffer  Bank  Place  Orientation  x, um    y, um    Read data (``dout1``) faces
======  ====  =====  ===========  =======  =======  =============================
0       0     A2     N             255.30   983.30  north band
0       1     B2     N             794.88   983.30  north band
1       0     A1     FS            255.30   516.70  read channel
1       1     B1     FS            794.88   516.70  read channel
2       0     A0     N             255.30    38.00  read channel
2       1     B0     N             794.88    38.00  read channel
3       0     C0     N            1334.46    38.00  read channel
3       1     C1     FS           1334.46   516.70  read channel
======  ====  =====  ===========  =======  =======  =============================

The places are the lower left corners of the SRAMs in outline coordinates.
Every SRAM keeps its drawn orientation or a mirror of it (N, FS, FN or S),
never a quarter turn, so its met4 supply bars stay vertical and the met5
straps cross them. Rows 0 and 2 face their read data north and row 1 faces
it south, so the channel between rows 0 and 1 is the read channel of
buffers 1, 2 and 3. The SRAMs are fixed, and no rows lie within 10 um of
them, which makes the halo.

The read data face of each SRAM lies 0.8 um beyond a multiple of 6.9 um, the
size of a global routing cell, where SRAM columns were seen to route. That
face is the top edge in rows 0 and 2 (435.50 and 1,380.80 um) and the bottom
edge in the mirrored row 1 (516.70 um, 0.8 um below 517.50 um). The height of
an SRAM is no multiple of 6.9 um, so the other edge of each row cuts a
routing cell. With the top of row 1 on the grid instead, its bottom edge cut
the routing cells at both ends of C1, and those overflowed. An SRAM is placed
flush with the core edge instead where the rows beside it would be narrower
than 14 um, since such rows get no well taps. No SRAM of the present outline
needs that.

7.4 Channels and track budget
-----------------------------

Each SRAM face carries a fixed part of its pins. The following table gives
the pin faces of ``sky130_sram_1kbyte_1rw1r_32x256_8`` in its drawn
orientation, from its LEF.

=====  =====  ===================================  ==========================
Face   Layer  Pins                                 Use in this block
=====  =====  ===================================  ==========================
South  met4   ``din0``, ``wmask0``, ``addr0[0]``,  write port (``dout0`` is
              ``clk0``, ``dout0``; ``addr1[7:4]``  unused); read address bits
              at the east end (x 413 to 416 um)    7 to 4
North  met4   ``dout1``, ``addr1[0]``, ``clk1``    read port
West   met3   ``addr0[7:1]``, ``csb0``, ``web0``   write address and selects
East   met3   ``addr1[3:1]``, ``csb1``             read address and select
=====  =====  ===================================  ==========================

The horizontal channels carry the buses along the grid on met3 and met1, and
the column channels carry the face pins between them on met2 and met4. The
write bus of a buffer (data 32, address 8, two selects) runs from its ingress
port in the west band to both of its banks. The read data of every bank
(32 bits and a fresh flag) runs to the crossbar in the east region, and the
read address runs back from the queue managers. The three SRAM rows leave
216.46 um of the core height to the south band and the three horizontal
channels. The following table gives the size of each channel. Track counts
are the channel's size over the track pitch (met1 0.34 um, met2 0.46 um,
met3 0.68 um, met4 0.92 um), before the rails and straps take their share.

==============  ========  ====================  ======================================  ==========
Channel         Size, um  Face pins             Wires along it                          Tracks
==============  ========  ====================  ======================================  ==========
South band      32.56     126 (south faces of   write buses of buffers 2 and 3 (84),    met3 47,
                          A0, B0, C0)           read address 7 to 4 of row 0 (8):       met1 95
                                                about 92
Read channel    81.20     204 (north faces of   read data of six banks (198), read      met3 119,
                          row 0, south faces    address bit 0 (3): about 200 at         met1 238
                          of row 1)             column C
Write channel   69.10     210 (south faces of   write buses of buffers 0, 1 and 3       met3 101,
                          row 2, north faces    (126), read address 7 to 4 (12):        met1 203
                          of row 1)             about 138
North band      33.60     68 (north faces of    read data of buffer 0 (66), read        met3 49,
                          A2, B2)               address bit 0 (1): about 67             met1 98
Column A-B      59.80     39 (east faces of A,  face pins to the horizontal channels,   met2 130,
                          west faces of B)      and the buses that pass between         met4 65
                                                them
Column B-C      59.80     26 (east faces of     face pins, and the read addresses and   met2 130,
                          B0, B1, west faces    buses between the east region and the   met4 65
                          of C)                 south band and read channel
==============  ========  ====================  ======================================  ==========

The first split of that height (south band 39.46 um, read channel 78.6 um,
write channel 57.9 um, north band 40.5 um) overflowed in the write channel
and the north band. The south band, which carries the fewest wires for its
size, and the north band, once it was kept free of logic, each gave up
6.9 um. The write channel took 11.2 um of that and the read channel 2.6 um,
which setting row 1 by its read data face gave it.

The placer fills channels as densely as the open regions unless told
otherwise, and the nets of logic placed in a channel crowd the buses that
pass through. During global placement each channel and band is therefore a
partial placement blockage with a density limit. Two more limits cover the
east mouth of the read channel, where the read data of six banks turn toward
the crossbar, and the corner of the keep-out, past which the queue managers
reach the match arbiter and the request unit. A last limit covers the upper
half of the strip east of C1, which carries the wires from the north of the
east region down to the crossbar, the egress ports and the link pins. Without
it the placer put most of the largest-match arbiter there, whose own wiring
then overflowed the vertical tracks by one on ten edges. At 20% the arbiter
moved into the corner north of C1 and the mouths of the read channel
overflowed instead. The following table gives the limits. They are removed before legalization, which would count the well
taps under them as faults.

=======================================  ==============================  ======
Area                                     Extent                          Limit
=======================================  ==============================  ======
North band                               above row 2, columns A and B    5%
Write channel                            between rows 1 and 2,           10%
                                         columns A and B
Read channel                             between rows 0 and 1            15%
South band                               below row 0                     20%
Column A-B channel, rows 0 to 2          between columns A and B         20%
Column B-C channel, rows 0 and 1         between columns B and C         10%
East mouth of the read channel           60 um east of column C, the     30%
                                         read channel and 10 um beside
Keep-out, west                           60 um west of it, from 30 um    10%
                                         below to 60 um above its edge
Keep-out, south                          120 um east from its west       10%
                                         edge, 60 um below it
East of C1, upper half                   from the east face of C1 to     30%
                                         the core edge, from the middle
                                         of C1 to its top
=======================================  ==============================  ======

7.5 Regions and density
-----------------------

The logic is planned in regions by the data flow, and the density of each is
kept at 65% or less. The regions are not fences: the placer groups the units
by their connections, and the check of section 7.8 measures each region.
Fences were not used, because repair buffers join no fence and most
combinational cells carry no unit name. With the channel limits, the least
density that fits the cells in the open regions is about 0.59, and the
placement density is set to 0.60. The following table gives the regions and
their densities after placement.

==================  ================================  ============================  ========
Region              Extent                            Planned contents              Measured
==================  ================================  ============================  ========
West band           x 5.52 to 245.30 um, full height  ingress ports at their pins   59.9%
                                                      in port order, label tables
East region         x from 1,824.24 um up to the top  match arbiter, queue          54.4%
                    of C1, and from x 1,284.66 um     managers, request/grant
                    above it, less the keep-out       unit, crossbar, egress
                                                      ports, link, grant and
                                                      request registers
Channels and bands  between the SRAMs                 capture registers at the      8.8%
                                                      read pins, write registers
                                                      at the write pins, register
                                                      port
==================  ================================  ============================  ========

7.6 Pins
--------

Every signal pin is on met2 (south edge) or met3 (east and west edges), at
least 20 um from a corner. Within a bus bit 0 comes first in the order of the
edge. The following table gives the edges, in order from north to south and
from west to east.

======  ==================================================  =====  ====================
Edge    Ports, in order                                     Layer  Span, um
======  ==================================================  =====  ====================
West    ``ing0_*`` to ``ing3_*``, port 0 northmost, each    met3   y 24.8 to 1,395.0
        port a quarter of the edge: ``valid``, ``sop``,
        ``data``, ``ready``
East    ``gnt0_*`` to ``gnt3_*`` (``valid``, ``dest``,      met3   y 22.8 to 1,040.7,
        ``class``), ``gnt_slot``, ``req_valid``,                   below the keep-out
        ``req_index``, ``req_count``, ``req_buffers``,
        ``lnk0_*`` to ``lnk3_*`` (``valid``, ``sop``,
        ``data``)
South   ``reg_req``, ``reg_we``, ``reg_addr``,              met2   x 21.9 to 328.2
        ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
        ``clk_reg``, ``rst_reg_n``
South   ``scan_en``, ``test_mode``, ``scan_in``,            met2   x 837.9 to 979.6
        ``scan_out``
South   ``clk_core``, ``rst_core_n``                        met2   x 996.1 to 1,001.2
======  ==================================================  =====  ====================

The core clock enters at the middle of the south edge, so its tree starts
central to the SRAM grid. The register port and its clock sit under the
south-west corner, beside the label tables that it writes.

7.6.1 Pin-order file
~~~~~~~~~~~~~~~~~~~~

The place of every signal pin is held in ``flow/pin_order.txt``, the one
source of pin places for the layout and the hand-off. The file has a row
for each signal pin, and the supply pins are not in it. The rows of an edge
are in the order of the edge, north to south on the west and east edges and
west to east on the south edge. The file was written from the floorplan DEF
by ``scripts/write_pin_order.py``, and a pin is moved by editing its row.
The following table gives its columns.

=============  ==============================================================
Column         Contents
=============  ==============================================================
``pin``        port name, with the bit of a bus (``ing0_data[0]``)
``edge``       ``west``, ``east``, ``south`` or ``north``
``layer``      pin layer (met2 or met3)
``centre_um``  centre of the pin along its edge, in um from the outline's
               lower left corner
=============  ==============================================================

``flow/pins.tcl`` reads the file in the floorplan stage and places each pin
at its centre with ``place_pin``. It stops the flow when a signal port has no
row, or when a row names no signal port or repeats one. A centre must lie on
a routing track of its layer (x = 0.23 + 0.46 k um on met2, y = 0.34 + 0.68 k
um on met3), because the placer moves a pin to the nearest free track.

The floorplan check (item ``pin_order``) compares the layout with the file.
Every signal pin must be on the edge and layer of its row, in the order of
the file along its edge, and within 0.005 um of its centre. The pins are
fixed from the floorplan stage on, and the file gives the centres to
0.01 um, so the tolerance takes up only rounding, and a pin moved by one
track fails.

The pins did not move when the pin script began to read the file: the PINS
section of the floorplan DEF (1,767 lines) is the same byte for byte as
that of the former script, which placed the pins by group, and so are the
whole floorplan, placed and routed DEFs.

7.7 Power grid
--------------

The grid has rails on met1 along the rows and straps on met4 and met5. The
following table gives its layers. Each pitch holds one VSS strap and one VDD
strap, VSS first, and the offsets count from the core's lower left corner.

=====  ==========================  ========  ========  =========  ==========
Layer  Use                         Width     Pitch     Offset     Direction
=====  ==========================  ========  ========  =========  ==========
met1   rails along the cell rows   0.48 um   2.72 um   row edges  horizontal
met4   straps                      1.60 um   27.14 um  13.57 um   vertical
met5   straps and block pins       1.60 um   27.20 um  13.60 um   horizontal
=====  ==========================  ========  ========  =========  ==========

In outline coordinates the met5 VSS straps lie at y = 19.04 + 27.20 k um
(k = 0 to 51) and the VDD straps at y = 32.64 + 27.20 k um (k = 0 to 50).
The met5 straps are the block's supply pins, and the chip's met5 straps land
on them at the same pitch and offsets. The met4 pitch leaves a strap of each
net in every 40 um span of rows, so the rows of a column channel always reach
both nets, and the met5 pitch puts a strap of each net across every
horizontal channel.

Each SRAM has its supply (``vccd1``, ``vssd1``) on vertical met4 bars along
its east and west edges. The core met5 straps cross every SRAM and are joined
to these bars by met4 to met5 vias, and no core met4 strap runs over an SRAM.
No strap runs in the keep-out. After the grid is built, and again after
legalization, the flow checks that every supply pin of every instance is on
its net and that every strap, rail and placed cell reaches the met5 pins, and
it stops on a fault.

The static drop allowed is 3% of the supply on each rail (54 mV at 1.8 V),
with 12 mW for each SRAM, and it is the whole budget of this block. The grid
was estimated on the placed layout at the slow corner with 12 mW for each
SRAM, the cells at the default activity (385 mW in all) and every met5 strap
a source: the worst drop was 0.25% on VDD and 0.26% on VSS.

7.8 Floorplan check
-------------------

``scripts/check_floorplan.tcl`` holds the placed design and the flow's
settings to the rules of this section, and ``make flow-check`` runs it on
the placed DEF. It passes a rule, fails it, or reports a figure, and it ends
with a failure when any rule fails or an input is missing. The following
table gives its rules.

===================  =========================================================
Item                 Rule
===================  =========================================================
outline              width over height is 1.4 within 0.5%, and equals the flow
                     settings
keep-out             a hard placement blockage and an obstruction on every
                     routing layer cover it, and no instance, rail, strap or
                     wire overlaps it
SRAM count           one SRAM for each bank of the four buffers
SRAM orientation     N or FN in rows 0 and 2, FS or S in row 1, and fixed
SRAM grid            places as in section 7.3, columns and rows aligned,
                     channels within 10% of 60 um (columns), 80 um (read) and
                     70 um (write)
SRAM edges           read data faces 0.8 um beyond a multiple of 6.9 um
                     (within 0.05 um): tops of rows 0 and 2, bottom of row 1;
                     or at the core edge
SRAM halo            no cell within 10 um of an SRAM
utilization          cells without taps, fill and decap over the free area;
                     at most 47% (45% plus 2 points) once
                     ``FLOORPLAN_FROZEN`` is 1, reported before
region density       reported for each region of section 7.5
pin sides            sides and groups in the order of section 7.6, signal
                     pins on met1 to met4
pin order            edge, layer, order and centre of every signal pin as the
                     pin-order file gives them (section 7.6.1)
routing layers       ``MIN_ROUTING_LAYER`` met1, ``MAX_ROUTING_LAYER`` met4,
                     rails and straps on met1, met4 and met5 only, supply pins
                     on met5
clock gates          every ``sky130_fd_sc_hd__sdlclkp`` cell of the netlist is
                     placed
scan chains          eight chains, each traced from ``scan_in[i]`` through the
                     scan data pins of its flops to a ``scan_out`` port, with
                     only buffers and inverters between flops, and spare
                     cells only as section 7.8.1 allows
spares used          with a list of used spares only: every listed cell is a
                     spare cell of the layout with its listed master
===================  =========================================================

``make flow-check-routed`` runs the same check on the final DEF. The final
stage deletes the routing obstructions before it writes that DEF, so there
the obstructions over the keep-out are reported as not checked, and the
routes in the keep-out are checked instead.

``make flow-check-cases`` builds three bad layouts from the placed DEF with
``tests/cases/bad_floorplan.tcl`` and requires the check to fail each on its
own rule. The following table gives the cases.

=============  ==================================================  =====================
Case           Fault                                               Rule that must fail
=============  ==================================================  =====================
``macro_r90``  an SRAM turned a quarter (R90)                      SRAM orientation
``pin_swap``   ``ing1_data[4]`` and ``ing1_data[5]`` swapped       pin order
``pin_side``   ``ing0_data[0]`` moved to the east edge             pin sides
=============  ==================================================  =====================

7.8.1 Spare cells in use
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change lists the spare cells that it takes in
``spares_used.txt`` of its layout variant, one cell a line with its master,
its ingress port and its use (``flag``, ``scan_mux``, ``set_term``,
``count_gate``, ``hold`` or ``relay``). With ``SPARES_USED`` naming that
list, the floorplan check and the spare check (``make flow-spares``) read
it, and without it no spare may be in use, as in release 2.0.

The chain trace enters a spare cell only at the ``A1`` input of a
multiplexer listed as ``scan_mux``. Its select must be driven from the
``scan_en`` port through buffers and an even number of inverters, and its
output must reach the ``D`` pin of exactly one flop listed as ``flag``. That
flop then counts as a register of the chain, and the trace goes on from its
``Q``. A spare buffer or inverter may stand between scan pins only when it is
listed as ``hold``. Any other spare cell that would carry a chain fails the
scan chains rule, as does a listed flag flop that no chain reaches. A spare
multiplexer whose ``A1`` input sits on a chain net is always taken as an
entry to the chain.

The spare check leaves listed cells out of its tie and open-output rules,
but fails a listed cell that keeps an input on its tie net or leaves one
open. Listed flag flops may stand in the scan chain file. A cluster counts
towards the reach of section 11.5 while it keeps an unused cell other than
its tie cell, and a further item gives, for each spare master, the worst
distance from a point of the rows to its nearest unused cell. That item
fails only when a master has no unused cell left. Every listed cell must be
a spare cell of its listed master, and a flag, scan multiplexer, hold
buffer or relay must hold the cluster role for that use. A relay repeats
a functional net on its way to the change's gates, and like a hold buffer
it must be one of the cluster's buffers or inverters.

``make flow-spares-used-cases`` writes a test layout with
``tests/cases/spare_use.py``, which changes the nets of the routed DEF as the
change of release 2.1 does in ingress ports 0 and 2, with the matching scan
chain file and list, and then copies of it. Both checks must pass the good
layout, the copy with a listed hold buffer on a chain and the copy with a
listed relay, and each must fail a bad copy on the rule given in the
following table (pass: the check must pass, a dash: not run). An unlisted
relay stays off every chain, and the floorplan check traces only the
chains, so the spare check alone is run on it.

=========================  ==============================================  ===============  ==============
Case                       Fault                                           Floorplan check  Spare check
=========================  ==============================================  ===============  ==============
``good``                   none                                            pass             pass
``unlisted_flag``          port 0's five cells left out of the list        scan chains      scan chains
``spare_buffer_on_chain``  an unused spare buffer between two registers    scan chains      open outputs
                           of a chain
``hold_buffer_on_chain``   the same buffer listed as ``hold``              pass             pass
``relay_unlisted``         an unused spare buffer of another cluster       \-               open outputs
                           between port 0's ``first_q`` and its ``nor0``
``relay_listed``           the same buffer listed as ``relay``             pass             pass
``listed_tied``            ``B`` of port 0's and gate left on the tie net  pass             tie inputs
``select_off_scan_en``     port 0's multiplexer selected by a reset net    scan chains      pass
``select_inverted``        port 0's multiplexer selected by an inverted    scan chains      pass
                           ``scan_en``
``wrong_master``           port 0's and gate listed as a ``nand2_1``       spares used      spares used
``not_spare``              a function register listed                      spares used      spares used
``missing``                a cell that the layout lacks listed             spares used      spares used
``all_and_used``           every ``and2_1`` listed                         \-               reach types
``all_used``               every spare but the tie cells listed            \-               reach
=========================  ==============================================  ===============  ==============

7.9 Clock trees
---------------

The core clock reaches every register of its domain, the 160 label clock
gates and all 16 SRAM clock pins, and the register clock its 83 registers.
The tree builder bounds the skew of a tree at 0.3 ns. Timing is repaired
after the tree is built, once the port budgets, which count from the mean
clock arrival at the registers, can be known, with a hold margin of 0.1 ns
and a setup margin of 0.05 ns. Where the register clock is left without a
buffer at its port, the flow adds one.

``make flow-clocks`` reports each clock at each corner from the final layout
and its extracted wires (``scripts/report_clocks.tcl``), and fails when a
clock or corner is missing, a clock has no tree, or a report does not read.
The following table gives its report of run 008. The skew is the setup skew
of the timer, which holds the 0.4 ns setup uncertainty and the early clock
pins of the label clock gates.

=========  ======  =====  ===========  ===========  ============  ========
Clock      Corner  Sinks  Earliest,    Latest, ns   Spread, ns    Skew, ns
                          ns
=========  ======  =====  ===========  ===========  ============  ========
clk_core   slow    7,612  2.547        3.133        0.586         1.575
clk_core   fast    7,612  0.941        1.166        0.225         0.837
clk_reg    slow    83     0.537        0.642        0.105         0.446
clk_reg    fast    83     0.218        0.251        0.033         0.421
=========  ======  =====  ===========  ===========  ============  ========

The SRAM clock pins lie within the spread of the registers: 2.547 to
2.988 ns at the slow corner and 0.941 to 1.113 ns at the fast corner. The
SRAMs drive their read data after the falling edge, so the capture
registers at the read pins have half a cycle, and a balanced SRAM clock keeps
that half cycle whole. ``make flow-clocks-cases`` runs the report on the
placed layout, which has no trees, and requires it to fail.

7.10 Routing
------------

Global route uses met1 to met4 for signals and met3 to met4 for clock
trunks. The following table gives the share of each layer's capacity that
global route keeps back for pin access and detours. The channels hold few
cells, so few tracks go to pin access there, and the buses run on met3 and
met4.

=====  ==========
Layer  Kept back
=====  ==========
met1   5%
met2   5%
met3   0%
met4   0%
=====  ==========

The repairs of the global route stage add, size and move cells. The flow
then repairs antennas with a margin of 30% below the allowed ratios, and
requires that no routing cell edge is over capacity. Where the incremental
routes after the repairs leave overflow, all nets are routed again, without
timing, and the stage fails if any edge is still over. Detailed routing uses
met1 to met4, places filler cells, and repairs antennas again where it finds
them.

The stage after routing reads timing on extracted wires, the slow corner with
the kit's largest wire values and the fast corner with its smallest. It
changes the layout only where setup misses at the slow corner, hold misses at
the fast corner, or a slew or load limit is broken. It then repairs, routes
the changed nets again and places the fillers back.

The following table gives the figures of run 008.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup after placement, ideal clocks    -0.167 ns, within ingress port 3
Setup and hold after the tree          +0.878 ns and +0.101 ns
Global route                           no edge over capacity; met1 35.3%,
                                       met2 46.4%, met3 44.0%, met4 30.5% used
Antenna diodes                         126
Detailed route                         no violation, 2,669,549 um of wire,
                                       357,594 vias
Extracted, slow setup and fast hold    +0.551 ns and +0.074 ns, no limit
                                       broken, layout left unchanged after
                                       routing
Sign-off slack (``slack`` group)       setup +0.660 ns, hold +0.080 ns
Final cells                            36,552 and 12,890 well taps, 0.430 mm2
=====================================  =========================================

The following figure shows the routed layout of run 012, without the supply
grid (``make flow-picture-routed``).

.. figure:: layout.png
   :width: 100%

   Routed layout of run 012: SRAM grid, keep-out in the northeast corner,
   signal wires on met1 to met4.

7.11 Layout targets
-------------------

The layout runs through make targets, each of which redoes a stage only when
the content of its inputs has changed. The following table gives the targets
and what each leaves in ``build/flow`` or ``build/views``.

=========================  ===================================================
Target                     Result
=========================  ===================================================
``flow-place``             placed database and DEF (``3_place``)
``flow-cts``               clock trees and repaired timing (``4_cts``)
``flow-route``             global and detailed route, fillers (``5_route``)
``flow-eco``               repair on extracted wires (``6_1_fill``)
``flow-final``             ``6_final.odb``, ``.def``, ``.v``, ``.sdc`` and
                           ``.gds``, with the pin shapes copied from
                           datatype 16 to datatype 20
``flow-spef``              extracted wires for each corner
``flow-clocks``            clock report of section 7.9
``views``                  GDS, LEF abstract, Liberty for each corner, netlist,
                           SPEF for each corner and SDC in ``build/views``
``flow-picture-routed``    ``doc/layout.png``
=========================  ===================================================
