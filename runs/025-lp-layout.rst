.. ----------------------------------------------------------------------------
.. 025-lp-layout.rst  Base layout of release 2.2 with gated SRAM clocks
.. ----------------------------------------------------------------------------

Run 025: layout of release 2.2
==============================

Cause
-----

Release 2.2 is a new base layout of the 90 MHz grade (variant
``90mhz_lp``) whose RTL gates each SRAM macro port's clock by its chip
select (specification, section 13). The macros drew 143.0 mW of the
grade's 185.8 mW (run 021), 27.6 mW of it in their clock pins on every
edge. The layout must also take in three base-layer fixes: port buffers at
the pins, spare flops on the clock tree, and a clock tree that taps each
gate early enough for the gated macro clock to lead the registers.

Settings
--------

The variant starts from the grade's settings and adds its own
(``flow/config_90mhz_lp.mk``):

* Once the chains are stitched, ``flow/fixed_cells.tcl`` buffers every
  signal port (``buf_4`` on inputs, ``buf_2`` on outputs) and fixes each
  buffer and each of the 16 SRAM clock gates on the free row site nearest
  its pin, ahead of global placement. The buffer, and the net between it
  and its pin, are kept out of the repairs. ``scan_en`` already drives the
  root buffer of its tree alone, and that ``buf_16`` is fixed at the pin.
* The spare flops' clock pins join ``clk_core`` when the clusters are
  placed, with the data pin tied low and the reset held off by the tie
  cell's high output (``SPARE_FLOP_CLOCK``).
* After the tree is built, ``flow/post_cts_lp.tcl`` moves each gate's
  clock pin from its leaf net to the net that feeds the leaf buffer, one
  level earlier, before the timing repair.
* The root delays of the grade were chosen anew for this tree
  (``CLOCK_DELAY_CELLS``).

Trials
------

The first route put every gate where the tree builder balanced it, with
the gated macro clock up to 0.048 ns after the registers' mean arrival at
ss and 0.020 ns at ff, and the half-cycle read capture 0.26 ns worse than
in release 2.0. Tapping each gate a level earlier moved every macro clock
ahead of the mean, by 0.06 to 0.12 ns at ff and 0.27 to 0.36 ns at ss in
the final layout, and at least 0.053 ns ahead of release 2.0's macro
clocks at ff.

The register clock's tree came out two levels deep, and its mean arrival
at the port registers was 1.075 and 0.424 ns at ss and ff in sign-off,
over the grade's windows (0.936 to 1.036 and 0.314 to 0.414 ns). The
retapped gates load the upper tree, and clk_core read 2.606 ns at ss,
over 2.596 ns. Each root delay cell was then timed on the built tree
(placement estimates), as in run 018:

==========  ==========  ==================  ===================
Clock       Cell        ss, ff estimate     ss, ff in sign-off
==========  ==========  ==================  ===================
clk_reg     clkbuf_2    1.034, 0.424 ns     1.075, 0.424 ns
clk_reg     clkbuf_4    0.917, 0.372 ns     0.961, 0.375 ns
clk_core    buf_4       2.400, 0.964 ns     2.606, 0.966 ns
clk_core    clkbuf_16   2.343, 0.949 ns     2.563, 0.958 ns
==========  ==========  ==================  ===================

The sign-off figures of the last row are those of the final layout (run
026), where clk_reg reads 0.960 and 0.374 ns; the other rows' come from
sign-off runs of earlier layouts of this run.

The final netlist then showed hold buffers between 49 ingress data pins
and their fixed buffers, which the repair of the tree stage had put on the
pin nets. The nets between the ports and their buffers are now kept as
they are, and the hold buffers stand behind the port buffers. That layout
passed every check and goal of sign-off but the bench items of section 1
of run 026.

Its clock leaf table then put all 16 gated macro clock nets at the top,
driven by the wrapper's ``sdlclkp_1`` at 135 to 145 ps at tt, the worst
5.3 ps short of the 150 ps limit. An ``sdlclkp_4`` fixed at each pin before
placement gave another placement and a tree 0.1 ns later at ss, out of the
arrival window for every root delay cell (2.441 ns at best on estimates,
against 2.343 ns). The gates are therefore sized up on the built tree,
before the timing repair, and legalized where they stand, which leaves the
tree and its arrivals as they were.

Results
-------

The layout routes without overflow or router violations. The following
table gives the worst setup slack at ss and hold slack at ff of each
endpoint class at placement, after the tree and on the flow's own
extraction of the final layout (``make lp-classes``), in ns.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Class                           Placed ss   Placed ff   Tree ss     Tree ff     Final ss    Final ff  
==============================  ==========  ==========  ==========  ==========  ==========  ==========
single-cycle match              -0.441      +0.250      +0.396      +0.252      +0.050      +0.264
match to queue heads            +1.479      +0.197      +1.518      +0.213      +1.098      +0.212
counter stop logic              +0.948      +0.243      +0.774      +0.227      +0.559      +0.218
SRAM clock gate enables         +3.184      +0.329      +2.965      +0.590      +2.123      +0.581
SRAM read data, half-cycle      +2.272      +6.009      +3.156      +5.856      +2.543      +5.852
address and write buses         +3.056      +0.260      +3.403      +0.339      +2.917      +0.358
crossbar gather                 +3.199      +0.193      +4.166      +0.198      +3.280      +0.196
CRC paths                       -2.701      +0.223      +0.314      +0.165      +0.104      +0.192
input ports                     +1.075      +0.053      +0.665      +0.100      +0.066      +0.099
output ports                    +0.213      +0.234      +0.204      +0.216      +0.117      +0.186
other                           +0.176      +0.124      +0.237      +0.150      -0.046      +0.145
==============================  ==========  ==========  ==========  ==========  ==========  ==========

The SRAM classes keep the window of specification section 13.3. Macro
input hold at ff keeps at least +0.358 ns in every bank, against +0.269 ns
in release 2.0, and the gate enables keep +2.123 ns at ss. The table of
every bank is ``doc/sram_clocks_2.2.csv`` (``make lp-bank-timing``). On
the flow's extraction the register bridge's read result misses setup by
0.046 ns at ss, where sign-off's extraction gives the block +0.132 ns
of setup slack (run 026).

Unchecked
---------

The power of the SRAM macros rests on their typical-only view. The tree
builder made 907 clock buffers where release 2.0's made 689, with smaller
leaf clusters. Tried on release 2.2's placement without the spare flops on
the tree it still made 865; without balancing the gate branches it made
698 with 781 ps of skew. The cause was not found, and the tree's extra
0.7 mW stands.
