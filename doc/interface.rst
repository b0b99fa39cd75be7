.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and transfer rules of clos_im
.. ----------------------------------------------------------------------------

=====================================
Wynyard-IM input module: interface
=====================================

1. Overview
===========

``clos_im`` is one input module of the payload's three-stage Clos cell switch.
It accepts 64-byte cells on four ingress ports, holds them in four shared
buffers of 32 cells (one buffer per ingress port), and sends them on four
links, one to each central module, in the slots that the central modules
grant. Everything in this document is visible at the block's pins and is
sufficient to verify the block. All signals are active high unless the name
ends in ``_n``.

Cycle numbers count rising edges of ``clk_core``. A signal "in cycle n" is
driven after edge n and sampled at edge n + 1. Every output is driven
directly by a register, and every input is registered at the pins before it
is used, with one exception: ``ing<p>_valid`` and ``ing<p>_sop`` also feed
the register of ``ing<p>_ready``, which must fall in the cycle after word 15
is transferred.

2. Ports
========

The block has the following ports. The interface letter is used in section 3.

======================  =====  =====  ==========  ==============================================
Port                    Dir    Width  Clock       Function
======================  =====  =====  ==========  ==============================================
``clk_core``            in     1                  core clock, 75 MHz
``rst_core_n``          in     1      async       core reset
``clk_reg``             in     1                  register clock, 20 MHz
``rst_reg_n``           in     1      async       register-port reset
``ing<p>_valid``        in     1      clk_core    ingress word valid, p = 0 to 3
``ing<p>_sop``          in     1      clk_core    start of cell (word 0)
``ing<p>_data``         in     32     clk_core    ingress word
``ing<p>_ready``        out    1      clk_core    ingress port accepts a word
``lnk<k>_valid``        out    1      clk_core    link word valid, k = 0 to 3
``lnk<k>_sop``          out    1      clk_core    start of cell on the link
``lnk<k>_data``         out    32     clk_core    link word
``gnt_slot``            in     1      clk_core    first cycle of a 16-cycle slot
``gnt<k>_valid``        in     1      clk_core    grant for link k in this slot
``gnt<k>_dest``         in     3      clk_core    granted destination output module
``gnt<k>_class``        in     1      clk_core    granted class
``req_valid``           out    1      clk_core    request entry valid
``req_index``           out    4      clk_core    entry index ``{destination, class}``
``req_count``           out    8      clk_core    cells queued and not yet matched
``req_buffers``         out    3      clk_core    buffers holding one or more such cells
``reg_req``             in     1      clk_reg     register access request
``reg_we``              in     1      clk_reg     1 for a write
``reg_addr``            in     12     clk_reg     register address
``reg_wdata``           in     32     clk_reg     write data
``reg_ack``             out    1      clk_reg     access complete
``reg_rdata``           out    32     clk_reg     read data, valid with ``reg_ack``
``scan_en``             in     1      static      scan shift enable
``test_mode``           in     1      static      test mode
``scan_in``             in     8      see 7       scan chain inputs
``scan_out``            out    8      see 7       scan chain outputs
======================  =====  =====  ==========  ==============================================

The timing budgets at the pins are as follows, counted from the mean clock
arrival at the registers of the block.

==============================  ==========  ===========  ============
Ports                           Clock       Input delay  Output delay
==============================  ==========  ===========  ============
``ing*`` data, valid, sop       clk_core    5.3 ns
``ing<p>_ready``                clk_core                 7.3 ns
``gnt*``                        clk_core    7.3 ns
``lnk*``                        clk_core                 7.3 ns
``req_*``                       clk_core                 6.7 ns
``reg_*``                       clk_reg     20 ns        20 ns
``scan_in`` (shift mode)        see 7       10 ns
``scan_out`` (shift mode)       see 7                    10 ns
==============================  ==========  ===========  ============

3. Cell format
==============

A cell is sixteen 32-bit words, word 0 first. Words 1 to 14 are payload and
pass through the block unchanged. Word 0 is the header and word 15 the
CRC-32. The header has the following fields.

=======  ====================  ==========================================
Bits     At ingress            On a link
=======  ====================  ==========================================
31:20    label                 outgoing label
19:17    ignored               destination output module
16       ignored               class
15:8     flow field            flow field, unchanged
7:0      HEC                   HEC
=======  ====================  ==========================================

The HEC is a CRC-8 with polynomial x^8 + x^2 + x + 1, initial value 0x00, no
final inversion, computed over header bits 31 down to 8 in that order (bit 31
first). A received HEC is checked over all 24 bits, the ignored ones
included.

The CRC-32 uses the IEEE 802.3 polynomial 0x04C11DB7, initial value
0xFFFFFFFF, words taken in order and each word from bit 31 down to bit 0, no
bit reflection, and a final inversion of all 32 bits. At ingress word 15
holds the CRC-32 of words 1 to 14. On a link word 15 holds the CRC-32 of
words 0 to 14 as sent, inverted once more (so that it is the plain register
value) when the cell failed a stored check (section 5.4).

Reference values for tests: the CRC-8 of 0x123456 is 0x7C, the CRC-32 of
the single word 0x12345678 is 0x207575D4, and the CRC-32 of the fourteen
words 1, 2, ... 14 is 0x188C189E.

4. Ingress ports
================

4.1 Transfers
-------------

A word is transferred in a cycle where ``ing<p>_valid`` and
``ing<p>_ready`` are both high. A cell is sixteen transfers, the first with
``ing<p>_sop`` high. ``ing<p>_ready`` is driven by a register. It is low:

* while the core is in reset and until the port holds a free buffer slot;
* for exactly one cycle after the cycle that transfers word 15 of a cell;
* between cells while the port's buffer has no free slot.

It is never low between word 0 and word 15 of a cell. Once a slot is free,
or the core reset has been released, ``ready`` is high within four cycles.
With
``ing<p>_valid`` held high the port therefore accepts one cell every 17
cycles.

4.2 Checks and drops
--------------------

Each accepted cell is checked in this order, and a cell that fails a check
is dropped and counted once, in the counter of the first check it failed:

#. HEC of word 0;
#. label lookup: a label at or above the number of label entries
   (``LABEL_ENTRIES``, 40 in this release), or an entry whose valid bit is
   clear, is a label miss;
#. CRC-32 of words 1 to 14 against word 15.

A cell that passes all three is counted as accepted and queued for its
destination and class, which the label entry gives. The entry is read once,
in the cycle after word 0 is transferred. The stored header carries the entry's
outgoing label, destination and class, the received flow field and a
fresh HEC.

4.3 Framing
-----------

The port frames on ``ing<p>_sop``. The following cases are framing errors,
and each adds one to the port's framing-error counter:

* a word with ``sop`` high in the place of any of words 1 to 15 of a cell.
  The cut cell is discarded (not counted otherwise), and the word starts a new
  cell that takes the cut cell's buffer slot;
* a word with ``sop`` low where a cell should begin. The word is discarded.
  Each such word counts once (releases 1.0 to 2.0). From release 2.1 it
  counts only once the port has taken a cell start since the core reset
  ended (see below).

A discarded word is still a transfer: ``ing<p>_ready`` is high for it.

From release 2.1 each port holds a flag that the core reset clears and the
first word with ``sop`` high that the port takes after the reset sets. A
word with ``sop`` low where a cell should begin is discarded in every
release, but from release 2.1 it is counted only while the flag is set, so
that the rest of a cell that a core reset cut, or a word that the sender
issued before it saw the reset, adds nothing to the counter. A cut at any
word of any cell is counted, at word 1 of the first cell after a reset
too, since that cell's start has set the flag by then. The rule leaves a
blind window: a sender whose ``sop`` sticks low after a core reset sends
words that are never counted, and the port reads like an idle one until
its first cell start. The flags of the four ports are independent.

4.4 Capacity
------------

The buffer of port p holds exactly 32 cells. A cell takes a slot from its
word 0 until it is dropped or until its last word has been read for a link.
With no grants the port accepts 32 cells and then holds ``ready`` low. A
cell that has been accepted is never lost for lack of space.

5. Links, grants and requests
=============================

5.1 Slots and grants
--------------------

``gnt_slot`` marks cycle 0 of a slot. A slot is 16 cycles. The grants
``gnt<k>_valid``, ``gnt<k>_dest`` and ``gnt<k>_class`` are sampled only in a
cycle where ``gnt_slot`` is high, and ignored in every other cycle. A
``gnt_slot`` pulse is honoured only if at least 16 cycles have passed since
the last honoured one, or if it is the first since the core reset ended. A
pulse that is not honoured is ignored together with its grants.
``gnt_slot`` is sampled in every cycle, so a level held high is a pulse in
each cycle.

For each slot the block matches the valid grants to the four buffers. A link
and a buffer can be paired if the buffer's queue for the granted destination
and class holds an eligible cell (section 6.2 gives the cycle from which a
newly queued cell is eligible). Each link takes at most one buffer, and a
buffer is read for at most one link in a slot. The match serves as many
links as any pairing can serve. Where several largest matches exist, they
are decided link by link in order 0 to 3. Each link takes the first buffer,
in round-robin order starting after the buffer it took last (buffer 0 first
after the core reset), with which the links after it can still complete a
largest match. A link that takes no buffer keeps its round-robin position.
The whole match is made in one cycle.

For example, let queue (5, 0) hold cells in buffers 0 and 1 and queue (2, 0)
in buffer 0 only, with both links' positions at buffer 3. If link 0 is
granted (5, 0) and link 1 is granted (2, 0), link 0 takes buffer 1 and
link 1 takes buffer 0, although buffer 0 comes first for link 0, because
taking it would leave link 1 without a cell.

A valid grant that the match leaves without a buffer is counted in the
link's counter of grants that found no cell, and the link sends nothing in
that slot.

5.2 Link output
---------------

For a grant in a slot whose ``gnt_slot`` is in cycle 0, word 0 of the cell is
at the link pins in cycle 6 with ``lnk<k>_sop`` high, and words 1 to 15 in
cycles 7 to 21, all with ``lnk<k>_valid`` high. When link k is granted in
consecutive slots, its words follow without a gap. In every other cycle
``lnk<k>_valid`` and ``lnk<k>_sop`` are low and ``lnk<k>_data`` is 0. The
grant-to-first-word latency is therefore 6 cycles, and each link moves one
cell every 16 cycles.

Each buffer's queues are first in, first out: a link granted destination d
and class c from buffer b sends the oldest cell of that queue.

5.3 Link header
---------------

The block writes the grant's destination and class into bits 19:17 and 16 of
word 0, keeps the stored outgoing label and flow field, and recomputes the
HEC. Word 15 is the CRC-32 of words 0 to 14 as sent.

5.4 Stored checks
-----------------

As a cell is read, the block checks the stored HEC of word 0 and the stored
CRC-32 of words 1 to 14 against the stored word 15. A cell that fails either
is still sent in full, with word 15 inverted against the correct value, and
counted in the link's stored-check counter. It is also counted as sent.

5.5 Requests
------------

After each honoured ``gnt_slot`` in cycle 0, the block sends 16 request
entries in cycles 3 to 18, one a cycle with ``req_valid`` high, entry i in
cycle 3 + i with ``req_index`` = i. Index i is ``{destination, class}``
(destination in bits 3:1). Each entry gives, at that cycle:

* ``req_count``: the cells of that destination and class held in the four
  buffers, less those already matched to a link in this slot or an earlier
  one (the cells of a matched queue are counted down in cycle 3, and the
  match of the current slot is subtracted from the entry of cycle 3);
* ``req_buffers``: how many of the four buffers hold one or more such cells
  on the same reckoning.

A newly queued cell is counted from the cycle given in 6.2. Cycles 16 to 18 of
one slot are cycles 0 to 2 of the next: a slot's entries 13 to 15 overlap the
next slot's ``gnt_slot``. Because honoured pulses are at least 16 cycles
apart, a sequence always ends before the next one starts. Outside these
cycles ``req_valid`` is low and the other request outputs are 0.

6. Cycle-level rules
====================

6.1 Latency figures
-------------------

The block meets these figures, which the testbench measures.

================================  ===================================  ======
Figure                            Condition                            Value
================================  ===================================  ======
ingress cycles per cell           all four ports saturated              17
link cycles per cell              link granted every slot               16
grant latency                     ``gnt_slot`` to ``lnk<k>_sop``        6
buffer capacity                   no grants, cells per input            32
================================  ===================================  ======

6.2 Enqueue timing
------------------

Let word 15 of a cell be transferred at the ingress pins in cycle t. The
cell is queued (or dropped, and its slot freed) at edge t + 3. A queued cell is eligible for a grant whose
``gnt_slot`` is in cycle t + 2 or later, and is counted in every request entry
from cycle t + 4 on.

6.3 Requests that meet
----------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
label write in the cycle after word 0 of a cell    the cell uses the old entry, later cells the new
is transferred (the cycle the port reads it)
counter write and an increment, same cycle          the write wins, the increment is lost
increment of a counter at 0xFFFFFFFF               the counter stays at 0xFFFFFFFF (release 1.1;
                                                   release 1.0 wraps to 0)
cell queued and the last cell of that queue         both happen: the queue then holds the new cell only
dequeued, same edge
a dropped cell's slot and a read's slot freed,     both slots return to the free mask
same cycle
two links granted the same destination and class    each takes a different buffer, decided as in 5.1
grant without ``gnt_slot``                          ignored
``gnt_slot`` less than 16 cycles after the last     ignored with its grants
honoured one
register access during a core reset                 waits, and completes after the core reset ends
two register accesses                               never overlap: each ``reg_ack`` ends one access (7.1)
=================================================  =========================================================

7. Register port
================

7.1 Protocol
------------

The register port runs on ``clk_reg``. The requester raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four until it
samples ``reg_ack`` high. ``reg_ack`` is high for exactly one ``clk_reg``
cycle and ends exactly one access. For a read ``reg_rdata`` holds the data
in that cycle, and for a write it is 0. Outside the ``reg_ack`` cycle
``reg_rdata`` is 0.

``reg_req`` high in any cycle after the ``reg_ack`` cycle requests a new
access with the address and data of that cycle. The requester can therefore
keep ``reg_req`` high and present the next access in the cycle after
``reg_ack``, or drop ``reg_req`` and raise it later. The port never takes the
address and data of the ``reg_ack`` cycle as a new access. An access takes at
most 12 ``clk_reg`` cycles while the core runs, counted from the first cycle
with ``reg_req`` high to the ``reg_ack`` cycle, both included. ``clk_reg``
may stop in any cycle after ``reg_ack`` while ``reg_req`` is low.
``clk_core`` may stop while the block holds no cell, and an access then
waits until it runs again.

Every address is acknowledged. An address that holds no register reads 0 and
ignores writes. Outside a core reset every access is performed exactly once,
and a write has taken effect before ``reg_ack`` rises.

7.2 Register map
----------------

Addresses are word addresses. The map is as follows.

===============  ======  =================================================
Address          Access  Register
===============  ======  =================================================
0x000 to 0x07F   RW      label entries 0 to 127 of ingress port 0
0x080 to 0x0FF   RW      label entries of ingress port 1
0x100 to 0x17F   RW      label entries of ingress port 2
0x180 to 0x1FF   RW      label entries of ingress port 3
0x400 + 8p + i   RW      counter i of ingress port p (table below)
0x420 + 8k + i   RW      counter i of link k (table below)
===============  ======  =================================================

Entries at or above ``LABEL_ENTRIES`` read 0 and ignore writes. A label entry
has the following fields. Other bits read 0.

=======  ========================
Bits     Field
=======  ========================
31       valid
15       class
14:12    destination
11:0     outgoing label
=======  ========================

The counters are 32 bits and can be written. From release 1.1 a counter
stops at 0xFFFFFFFF, and an event that finds it there leaves it unchanged. A
register write sets any value, so a write of 0 starts a stopped counter again.
Telemetry samples the counters at a low rate and could not tell a counter
that wrapped from one that counted little, which is why release 1.1 stops
them. Release 1.0 counters wrap modulo 2^32.

===  ==========================  =========================================
i    Ingress port counter        Link counter
===  ==========================  =========================================
0    cells accepted              cells sent
1    HEC errors                  grants that found no cell
2    label misses                stored-check failures
3    CRC-32 errors
4    framing errors
===  ==========================  =========================================

A cell is counted as sent when its word 15 leaves the link, and an ingress
counter counts when the cell is queued or dropped, a framing error at edge
n + 3 for its word transferred in cycle n, and a grant that found no cell at
edge 3 of its slot (``gnt_slot`` in cycle 0). A register read sees a
count at most three cycles after its event. The fields of a label entry other
than valid are unknown until the entry is first written.

8. Resets
=========

The two resets are asserted asynchronously and released synchronously to
their own clock, two cycles after the pin rises.

================  =============================================================
Reset             Clears
================  =============================================================
``rst_core_n``    every buffer, queue and cell in progress, the label entries'
                  valid bits, all counters, the slot and request state, and the
                  access in progress on the core side of the register port
``rst_reg_n``     the register-clock side of the register port
================  =============================================================

While ``rst_core_n`` is low or not yet released, ``ing<p>_ready``,
``lnk<k>_valid``, ``lnk<k>_sop`` and ``req_valid`` are low, and
``gnt_slot`` and the grants are ignored. ``lnk<k>_data`` and the request
fields are 0, as whenever their valid is low. Label entries other than the valid
bit keep their values. A cell in progress at an ingress port is lost, and its
remaining words are discarded once the reset ends. Up to release 2.0 each
of them counts as a framing error. From release 2.1 none of them does,
since the core reset clears each port's framing flag (section 4.3). A
register access started while only the core is in reset waits and completes
after the release. An access that a core reset interrupts after its write has
taken effect is repeated once after the release, so writes are performed at
least once.

While ``rst_reg_n`` is low or not yet released, ``reg_ack`` is low and
``reg_req`` is ignored. An access that it interrupts is abandoned, and a
write may or may not have taken effect. If it takes effect, it writes the
requested data to the requested register and to no other. The core
continues to switch cells.

An access that the core completed before ``rst_core_n`` fell can still be
acknowledged: its ``reg_ack`` can rise at any of the first three ``clk_reg``
edges after ``rst_core_n`` falls. A read
acknowledged then returns the value read before the reset. A read that the
core reset interrupts is repeated after the release and returns the value at
that time. A read never returns a value that the register did not hold.

The first access after either reset ends may start in the first cycle after
the release.

9. Test mode
============

``test_mode`` and ``scan_en`` are low in functional operation. In test mode
the reset synchronizers pass the pin resets straight through, the SRAM chip
selects are held inactive, and with ``scan_en`` high every register shifts
along eight scan chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
are clocked by ``clk_core`` and chain 7 by ``clk_reg``, both at 20 MHz in
shift mode. In functional operation ``scan_out`` carries chain data that has
no meaning.

``test_mode`` rises only while both pin resets are low. To leave test mode,
both pin resets must be low before ``test_mode`` falls
and must stay low for at least four cycles of their own clock after it.
The framing flags of release 2.1 are scan registers, so shifting leaves
them at any value, and this sequence clears them with the rest of the
core.
