.. ----------------------------------------------------------------------------
.. floorplan.rst  Outline, SRAM grid, channels, pins and power grid
.. ----------------------------------------------------------------------------

The block is a rectangle of 2,116.46 x 1,512.32 um. The eight SRAMs stand in
a grid of three columns and three rows, and the northeast corner is kept free
for the die's process and total-dose monitor. The ingress ports and label
tables sit in a west band beside their pins, and the queue managers, match
arbiter, crossbar and egress ports sit in an east region below the keep-out
and above column C. The channels between the SRAMs hold the registers at the
SRAM pins and carry the buses between the two regions. Signals route on met1
to met4, and the supply grid uses met1, met4 and met5, with its pins on the
met5 straps.

Figures given as measured come from the placement run of the netlist whose
SHA-256 begins with ``38dc0667`` (``make flow-place flow-report flow-check``,
37,400 synthesized cells).

7.1 Outline
-----------

The outline follows from the utilization target: the cells take 45% of the
core area that the SRAMs, their halos and the keep-out leave free. The cell
area is the one measured after placement, with the buffers of repair and the
scan flops, and without well taps. The core area is then::

    core = (cells / 0.45 + SRAMs + halos) / (1 - keep-out share)

with the width 1.4 times the height for the outline. Both core sizes are
whole sites (0.46 um) and rows (2.72 um), and the core lies 5.52 um inside
the outline in x and 5.44 um in y. The present outline was derived from the
0.612 mm2 of cells that an earlier netlist measured, and the present netlist
measures 0.623 mm2, which lies within the tolerance of section 7.8. The
outline is derived again from the measured cell area when the RTL is frozen.
The following table gives the figures of the present outline.

===================================  =========================================
Item                                 Value
===================================  =========================================
Outline                              2,116.46 x 1,512.32 um, 1.3995 : 1
Core                                 2,105.42 x 1,501.44 um (4,577 sites,
                                     552 rows), 3.161 mm2
SRAMs                                8 x 479.78 x 397.50 um, 1.526 mm2
Halos                                10 um around each SRAM, 0.144 mm2
Keep-out inside the core             417.77 x 372.64 um, 0.156 mm2
Free area                            1.336 mm2
Cells after placement (measured)     60,648 cells, 0.623 mm2
Utilization of the free area         46.6% (target 45%)
===================================  =========================================

The first outline, 1,976.62 x 1,408.96 um with channels of 80 and 60 um,
assumed 0.43 mm2 of cells. The synthesized netlist, with scan flops and the
buffers of placement repair, needs about 0.62 mm2. The following table
compares the two outlines, each placed from the same netlist by the same
flow (the first in a comparison run with its own core sizes and channels).

=================================  ==========================  ==========================
Figure                             First outline               Present outline
=================================  ==========================  ==========================
Core, um                           1,976.62 x 1,408.96         2,105.42 x 1,501.44
Read and write channels, um        78.6 and 57.9               120.0 and 92.4
Column channels, um                59.8                        79.6
Utilization of the free area       63.1%                       46.6%
West band and east region density  80.0% and 75.4%             59.4% and 59.0%
Route estimate over capacity       15.7% of the die, at most   0.8% of the die, at most
                                   319%                        111%
Worst setup slack, slow corner     -1.330 ns                   +0.282 ns
=================================  ==========================  ==========================

7.2 Keep-out
------------

The keep-out is the northeast fifth of the outline's width by a quarter of
its height: x from 1,693.17 um and y from 1,134.24 um to the outline's
corner. It holds no cell, signal wire or supply strap. The layout makes it a
hard placement blockage and a routing obstruction on every routing layer
(li1 to met5), snapped outward to the site and row grid (x from 1,692.80 um).
The rows under it are cut at its west edge, and so is the row just below it,
whose upper rail would otherwise run along the keep-out's south edge. The
supply straps stop at its edges.

7.3 SRAM grid
-------------

The SRAMs stand in three columns, A, B and C from west to east, and three
rows, 0, 1 and 2 from south to north. Column C has rows 0 and 1 only, below
the keep-out. The SRAM instances are found by their master and placed by the
buffer and bank indexes in their names. Bank 0 of each buffer takes the west
or south place of its pair. The following table gives the places of the run.

======  ====  =====  ===========  =======  =======  =============================
Buffer  Bank  Place  Orientation  x, um    y, um    Read data (``dout1``) faces
======  ====  =====  ===========  =======  =======  =============================
0       0     A2     N             255.30  1073.00  north band
0       1     B2     N             814.66  1073.00  north band
1       0     A1     FS            255.30   583.10  read channel
1       1     B1     FS            814.66   583.10  read channel
2       0     A0     N             255.30    65.60  read channel
2       1     B0     N             814.66    65.60  read channel
3       0     C0     N            1374.02    65.60  read channel
3       1     C1     FS           1374.02   583.10  read channel
======  ====  =====  ===========  =======  =======  =============================

The places are the lower left corners of the SRAMs in outline coordinates.
Every SRAM keeps its drawn orientation or a mirror of it (N, FS, FN or S),
never a quarter turn, so its met4 supply bars stay vertical and the met5
straps cross them. Rows 0 and 2 face their read data north and row 1 faces
it south, so the channel between rows 0 and 1 is the read channel of
buffers 1, 2 and 3. The SRAMs are fixed, and no rows lie within 10 um of
them, which makes the halo.

The top edge of each row lies 0.8 um above a multiple of 6.9 um, where SRAM
columns were seen to route. An SRAM is placed flush with the core edge
instead where the rows beside it would be narrower than 14 um, since such
rows get no well taps. No SRAM of the present outline needs that.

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
wires along each channel follow from the data flow. The write bus of a buffer
(data 32, address 8, two selects) runs from its ingress port in the west
band to both of its banks. The read data of every bank (32 bits and a fresh
flag) runs to the crossbar in the east region, and the read address runs
back from the queue managers. The following table gives the budget of each
channel. Track counts are the channel's size over the track pitch (met1
0.34 um, met2 0.46 um, met3 0.68 um, met4 0.92 um), before the rails and
straps take their share.

==============  ========  ====================  ======================================  ==========
Channel         Size, um  Face pins             Wires along it                          Tracks
==============  ========  ====================  ======================================  ==========
South band      60.16     126 (south faces of   write buses of buffers 2 and 3 (84),    met3 88,
                          A0, B0, C0)           read address 7 to 4 of row 0 (8):       met1 177
                                                about 92
Read channel    120.00    204 (north faces of   read data of six banks (198), read      met3 176,
                          row 0, south faces    address bit 0 (3): about 200 at         met1 353
                          of row 1)             column C
Write channel   92.40     210 (south faces of   write buses of buffers 0, 1 and 3       met3 135,
                          row 2, north faces    (126), read address 7 to 4 (12):        met1 271
                          of row 1)             about 138
North band      36.38     68 (north faces of    read data of buffer 0 (66), read        met3 53,
                          A2, B2)               address bit 0 (1): about 67             met1 107
Column A-B      79.60     39 (east faces of A,  face pins to the horizontal channels,   met2 173,
                          west faces of B)      and the buses that pass between         met4 86
                                                them
Column B-C      79.60     26 (east faces of     face pins, and the read addresses and   met2 173,
                          B0, B1, west faces    buses between the east region and the   met4 86
                          of C)                 south band and read channel
==============  ========  ====================  ======================================  ==========

At its busiest point each horizontal channel needs met1 beside met3, and
the register port's buses to the label tables and statistics come on top
wherever they run. The first plan's read channel of 80 um (117 met3 tracks)
could not hold the read data of six banks, and its global route estimate
overflowed most at column C of that channel, so the read channel was widened
to 120 um and the write channel to 90 um. Rounding the row tops to the
6.9 um grid gives the write channel 92.40 um. With column channels of 60 um
the route estimate still overflowed on 2.9% of the die, along the column B-C
channel, which carries the traffic between the east region and the channels
west of it, so both column channels were widened to 80 um.

The placer fills channels as densely as the open regions unless told
otherwise. During global placement each channel and band is therefore a
partial placement blockage with at most 40% density. The limits are removed
before legalization, which would count the well taps under them as faults.

7.5 Regions and density
-----------------------

The logic is planned in regions by the data flow, and the density of each is
kept at 65% or less. The regions are not fences: the placer groups the units
by their connections, and the check of section 7.8 measures each region.
Fences were not used, because repair buffers join no fence and most
combinational cells carry no unit name. The following table gives the regions
and their densities in the run.

==================  ================================  ============================  ========
Region              Extent                            Planned contents              Measured
==================  ================================  ============================  ========
West band           x 5.52 to 245.30 um, full height  ingress ports at their pins   59.4%
                                                      in port order, label tables
East region         x from 1,863.80 um below the      match arbiter, queue          59.0%
                    keep-out, and the space above     managers, request/grant
                    column C from x 1,304.44 um       unit, crossbar, egress
                                                      ports, link, grant and
                                                      request registers
Channels and bands  between the SRAMs                 capture registers at the      23.6%
                                                      read pins, write registers
                                                      at the write pins, register
                                                      port
==================  ================================  ============================  ========

In the run 92% of the label tables' named cells (registers and clock gates)
lie in the west band. Of the queue managers, match arbiter, request/grant
unit, egress ports and statistics counters 99% or more lie in the east
region, and of the crossbar 90%. The statistics counters, which count the
events of both ingress and egress, settled above column C rather than in the
south band. The ingress ports spread from their pins toward their banks,
since their write registers follow the banks.

7.6 Pins
--------

Every signal pin is on met2 (south edge) or met3 (east and west edges), at
least 20 um from a corner. Within a bus bit 0 comes first in the order of the
edge. The following table gives the edges, in order from north to south and
from west to east.

======  ==================================================  =====  ====================
Edge    Ports, in order                                     Layer  Span, um
======  ==================================================  =====  ====================
West    ``ing0_*`` to ``ing3_*``, port 0 northmost, each    met3   y 25.5 to 1,486.8
        port a quarter of the edge: ``valid``, ``sop``,
        ``data``, ``ready``
East    ``gnt0_*`` to ``gnt3_*`` (``valid``, ``dest``,      met3   y 23.5 to 1,110.8,
        ``class``), ``gnt_slot``, ``req_valid``,                   below the keep-out
        ``req_index``, ``req_count``, ``req_buffers``,
        ``lnk0_*`` to ``lnk3_*`` (``valid``, ``sop``,
        ``data``)
South   ``reg_req``, ``reg_we``, ``reg_addr``,              met2   x 21.9 to 328.2
        ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
        ``clk_reg``, ``rst_reg_n``
South   ``scan_en``, ``test_mode``, ``scan_in``,            met2   x 902.3 to 1,044.0
        ``scan_out``
South   ``clk_core``, ``rst_core_n``                        met2   x 1,060.5 to 1,065.6
======  ==================================================  =====  ====================

The core clock enters at the middle of the south edge, so its tree starts
central to the SRAM grid. The register port and its clock sit under the
south-west corner, beside the label tables that it writes.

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

In outline coordinates the met5 VSS straps lie at y = 19.04 + 27.20 k um and
the VDD straps at y = 32.64 + 27.20 k um (k = 0 to 54). The met5 straps are
the block's supply pins, and the chip's met5 straps land on them at the same
pitch and offsets. The met4 pitch leaves a strap of each net in every 40 um
span of rows, so the rows of a column channel always reach both nets, and
the met5 pitch puts a strap of each net across every horizontal channel.

Each SRAM has its supply (``vccd1``, ``vssd1``) on vertical met4 bars along
its east and west edges. The core met5 straps cross every SRAM and are joined
to these bars by met4 to met5 vias, and no core met4 strap runs over an SRAM.
No strap runs in the keep-out. After the grid is built, and again after
legalization, the flow checks that every supply pin of every instance is on
its net and that every strap, rail and placed cell reaches the met5 pins, and
it stops on a fault.

The static drop allowed is 3% of the supply on each rail (54 mV at 1.8 V),
with 12 mW for each SRAM, and it is the whole budget of this block. The grid
was estimated in the run at the slow corner with 12 mW for each SRAM, the
cells at the default activity (396 mW in all) and every met5 strap a source:
the worst drop was 0.25% on each rail.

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
                     channels within 10% of 80 um (columns), 120 um (read) and
                     90 um (write)
SRAM edges           top edges 0.8 um above a multiple of 6.9 um (within
                     0.05 um), or at the core edge
SRAM halo            no cell within 10 um of an SRAM
utilization          cells without taps, fill and decap over the free area;
                     at most 47% (45% plus 2 points) once
                     ``FLOORPLAN_FROZEN`` is 1, reported before
region density       reported for each region of section 7.5
pins                 sides and order of section 7.6, signal pins on met1 to
                     met4
routing layers       ``MIN_ROUTING_LAYER`` met1, ``MAX_ROUTING_LAYER`` met4,
                     rails and straps on met1, met4 and met5 only, supply pins
                     on met5
clock gates          every ``sky130_fd_sc_hd__sdlclkp`` cell of the netlist is
                     placed
scan chains          eight chains, each traced from ``scan_in[i]`` through the
                     scan data pins of its flops to a ``scan_out`` port, with
                     only buffers and inverters between flops
===================  =========================================================

``make flow-check-cases`` builds two bad layouts from the placed DEF with
``tests/cases/bad_floorplan.tcl``, one with an SRAM turned a quarter (R90)
and one with ``ing0_data[0]`` moved to the east edge, and requires the check
to fail each on its own rule.

7.9 Placement results
---------------------

The following table gives the figures of the run after placement, with
ideal clocks and placement parasitics. The setup figure does not yet include
the clock tree, and the drop does not include the workload.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Placed cells                        60,648, and 17,838 well taps
Cell area                           0.623 mm2, 46.6% of the free area
Worst setup slack, slow corner      +0.282 ns, from
                                    ``buffer[1].u_labels.entry[63].dest[0]``
                                    to ``scan_out[0]``
Worst register to register path     +1.142 ns, from
                                    ``u_request_grant.entry_index[1]`` to
                                    ``u_request_grant.req_count[6]``
Global route estimate               45.0% of the met1 to met4 tracks used,
                                    0.8% of the die over capacity, at most 111%
Static drop estimate                0.25% on each rail
Scan chains                         8, of 1,318 or 1,319 flops on the core
                                    clock and 83 on the register clock
==================================  ===========================================

The worst path ends at a scan output, whose output delay of 10 ns is timed
against the core clock's functional period in the flow's constraints. The
route estimate leaves out the ideal core clock, which the tree will carry.
Its remaining overflow, 426 gcell edges, lies mostly where the column B-C
channel meets the read channel, and at the east end of the south band.
