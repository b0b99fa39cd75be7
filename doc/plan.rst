.. ----------------------------------------------------------------------------
.. plan.rst  Specification of the Wynyard-IM input module
.. ----------------------------------------------------------------------------

==========================================
Wynyard-IM input module: specification
==========================================

1. Design
=========

Wynyard-IM is one of the eight input modules of the payload's 32-port cell
switch, a three-stage Clos network of eight input modules, four central
modules and eight output modules on one die. The module, ``clos_im``, has
four ingress ports and four links, one link to each central module. It checks
each incoming cell, holds it in the buffer of its ingress port, reports the
buffered cells to the central modules every slot, and sends a cell on a link
when the link's central module grants one for a destination and class. The
central modules' match decides what each link carries, and the input module
only chooses the buffer that serves each grant, as in the reverse scheduling
of Shared Buffer-Based Reverse Scheduling for Onboard Clos-Network Switch,
section 3.2, where only the central modules arbitrate.

The block is one level, laid out flat in sky130hd at 75 MHz, and is placed
on the die as one hardened macro. Its ports and registers are specified in
the interface document (Wynyard-IM input module: interface), which this
specification does not repeat.

The main figures are as follows.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Core clock                      75 MHz (13.333 ns), ss 1.60 V 100 C
Register clock                  20 MHz, asynchronous to the core clock
Cell                            16 words of 32 bits
Ingress rate                    one cell every 17 cycles per port
Link rate                       one cell every 16 cycles per link
Buffer                          32 cells per ingress port, 2 x 256 x 32 SRAM
Grant to first link word        6 cycles (limit 7)
Label entries per port          ``LABEL_ENTRIES`` = 40 (32 to 128 accepted)
Planned size                    about 36,000 placed cells, 8 SRAM macros
==============================  ==========================================

At 75 MHz one word a cycle is 2.4 Gb/s per port. A link moves 16 words in the
17 cycles that an ingress port takes for a cell, a speedup of 17/16 = 1.06.

2. Units
========

Each unit is one module in one file of ``rtl/``. The block contains the
following units.

==================  ======  ====================================================
Module              Copies  Function
==================  ======  ====================================================
``clos_im``         1       top level: units, reset synchronizers, scan ports
``ingress_port``    4       framing, HEC and CRC-32 checks, buffer writes,
                            enqueue or drop
``label_table``     4       ``LABEL_ENTRIES`` entries, lookup and register access
``queue_manager``   4       free mask, 16 linked-list queues, counts, read
                            sequencer of one buffer
``sram_bank``       8       SRAM macro, chip selects, read capture register
``request_grant``   1       grant registers, slot timing, request entries
``match_arbiter``   1       one-cycle match of four grants to four buffers
``read_crossbar``   1       bank select, 4 x 4 crossbar, select registers
``egress_port``     4       header rewrite, stored checks, CRC-32, link registers
``stats_counters``  1       32 counters of 32 bits
``reg_port``        1       register-clock side of the register port
``reg_bridge``      1       core side of the register port, address decode
``clock_gate``              wrapper of ``sky130_fd_sc_hd__sdlclkp``
``sync_cell``               two-stage synchronizer
``reset_sync``              reset synchronizer with test-mode bypass
``clos_im_pkg``             sizes, CRC functions
==================  ======  ====================================================

3. Pipeline
===========

3.1 Write path
--------------

Every ingress input is registered at the pins. Let a word be transferred at
the pins in cycle c. It is in the port's input register in cycle c + 1. Words
1 to 15 are loaded into the port's write registers (enable, address
``{slot, word}``, data) at edge c + 2, and the bank writes them at edge c + 3.
Word 0 is held. Its label is looked up in cycles c + 1 and c + 2, and the
header is rebuilt from the entry while the payload arrives.

The write registers are free in exactly one cycle per cell: the one after
word 15 is loaded. Let word 15 be transferred in cycle t. The rebuilt word 0
is loaded into the write registers at edge t + 3 and written at edge t + 4.
The checks finish in cycle t + 1, and the ingress port asserts either its
enqueue or its drop strobe from a register loaded at edge t + 2. The queue
manager links or frees the slot at edge t + 3. The slot is read at edge t + 5
at the earliest, after word 0 is in the bank.

The ingress port holds one free slot in hand, taken from the queue manager's
offer ahead of the next cell, so ``ing<p>_ready`` can be driven from a
register. The slot is used at the next word 0. A cut cell passes its slot to
the cell that cut it.

3.2 Read path
-------------

The grant-to-link path sets the latency. With ``gnt_slot`` at the pins in
cycle 0, the edges are:

======  =====================================================================
Edge    Action
======  =====================================================================
1       grants and ``gnt_slot`` registered at the east pins
2       match registered: for each link its buffer and queue, for each buffer
        its queue
3       the chosen bank samples the address of word 0, which comes from the
        head of the matched queue through the match register; the queue
        manager advances the head and loads its read sequencer
4       word 0 in the capture register at the bank's read pins
5       crossbar register of the link, after bank select and crossbar
6       link register, with the rewritten header
======  =====================================================================

Word w is addressed at edge 3 + w and leaves the link register at edge 6 + w.
The read sequencer issues the addresses of words 1 to 15 from its own slot
and word registers, and the slot returns to the free mask at edge 18, when
word 15's address has been issued. The next slot's match is registered at
edge 18 and addresses its word 0 at edge 19, so a buffer reads without a gap
in consecutive slots.

The crossbar takes its selection from registers of its own, loaded at edge 4
from the match delayed by two cycles, and holds it for 16 cycles. The match
of the next slot is registered at edge 18, while words 14 and 15 of the
current cell are still in the crossbar, so the match register can't drive
the crossbar. Each ``sram_bank`` flags its capture register as holding a
fresh word, and the crossbar takes the flagged bank of the selected buffer.

3.3 Match and requests
----------------------

The match arbiter reads a registered non-empty flag for each of the 16 queues
of each buffer, so the single-cycle match has no path through the queue
managers' pointers. It makes the largest match of interface section 5.1
without deciding the links one after another. There are 24 ways to assign
the four links to four different buffers. For each assignment the arbiter
counts the links whose assigned buffer holds an eligible cell, and keeps the
assignments with the highest count. It then compares every kept assignment
with every other, in parallel. Of two assignments, the one that comes first
is the one that, at the lowest link where they differ, serves that link
where the other does not, or serves it from a buffer earlier in the link's
round-robin order. Assignments that no link tells apart make the same match,
and the lower index stands in for them. The single assignment that comes
before all others gives the match, and each link's pointer moves to the
buffer it was given.

A chain of four link decisions would not fit the cycle, since each decision
would wait for the feasibility of the ones before it. The parallel
comparison added 1,149 synthesized cells to the block over the earlier
link-by-link arbiter (run 011). A formal equivalence check proves it equal to a statement of the
rule that decides link by link (section 10).

The request/grant unit builds entry i in the cycle before it is sent, from
the queue managers' registered counts less the match register, which holds a
match only in cycle 2. The queue managers count the matched cells down at
edge 3.

4. Queue manager
================

Each buffer holds 32 slots. Slots 0 to 15 are in bank 0 and slots 16 to 31 in
bank 1, at address ``{slot[3:0], word[3:0]}``. The queue manager keeps:

* a free mask of 32 bits;
* for each of the 16 queues (index ``{destination, class}``) a head, a tail, a
  count of 6 bits and a registered non-empty flag;
* a next pointer for each slot.

It offers the lowest free slot to its ingress port from a register. In one
cycle it takes up to one allocation, one free from a dropped cell, one free
from a read that issued its last address, one enqueue and one dequeue, in any
combination. When the dequeued queue holds one cell and a new cell is linked
to the same queue at the same edge, head and tail both take the new slot.
The rules that the protocol models (section 8) established are listed there.

A slot is written only between its allocation and its enqueue, and read only
after its enqueue, so the two SRAM ports never meet on one address. The bank
wrapper asserts this.

5. Memories
===========

Each buffer is two ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, eight in
all, each instantiated once inside ``sram_bank``. Port 0 only writes, with
all four byte masks set, and port 1 only reads. The macro samples its inputs
at the rising edge and gives read data after the falling edge, so the
capture register has half a cycle. It sits at the read pins of its bank.

From release 2.2 the wrapper clocks each port of its macro through a clock
gate of its own, enabled by that port's chip select, and the capture
register stays on the ungated clock (section 13.1).

The macro's Liberty is typical only, so timing derates it by 10% and every
figure that rests on it is an estimate. The memory release withdraws the
512 x 32 shape. The technology set-up generates the kit views from the
installed PDK, copies only the 256 x 32 views, and fails if any 512 x 32 view
reaches them.

The view limits the transition at the address and mask pins to 0.04 ns,
which no cell meets, and the set-up removes that limit. Its default limit of
0.5 ns binds only the macro's outputs in the timer, so releases 1.0 to 2.1
hold the macro's input pins to the design limit of 1.50 ns alone. Release
2.2 reads a second copy of the view, in which every signal input pin
(address, data, write mask, write enable and chip selects) carries the
0.5 ns limit as a pin limit of its own, and repair and sign-off hold those
pins to it (section 13.5). The clock pins are held by the clock slew
limits.

6. Clocks, resets and modes
===========================

The block has two clocks and two modes.

============  ============  ==========  ==========  ====================================
Clock         Port          ``func``    ``shift``   Reaches
============  ============  ==========  ==========  ====================================
core          ``clk_core``  13.333 ns   50 ns       everything but the register side,
                                                    every SRAM clock pin
register      ``clk_reg``   50 ns       50 ns       ``reg_port`` and the register side
                                                    of its synchronizers
============  ============  ==========  ==========  ====================================

The two clocks are asynchronous in both modes. Setup uncertainty is 0.4 ns
and hold uncertainty 0.05 ns, with 5% on-chip variation, for both clocks in
both modes. The register port's crossing rests on three ``clk_core`` cycles
being shorter than one ``clk_reg`` cycle in mode ``func``.

The register port crosses with a four-phase handshake. The register side
holds the access in registers and raises a request level, which the core
side synchronizes, performs once, and answers with a done level that holds
the read data stable. The register side synchronizes the done level, raises
``reg_ack`` for one cycle and drops the request. It starts no new access
until the done level has fallen, which the core drops only after it has
seen the request fall. The ``reg_ack`` cycle, whose address and data still
belong to the access that ends there, therefore never starts one.

The core side's request synchronizer and done level have no reset, so this
order holds through a core reset. Cleared by a core reset, the done
level would fall while the request was still high, and the register side
would acknowledge and load its next access while the core, just released,
started the old one again from a request level still in its synchronizer and
copied the changing address and data. The done level settles from the
request level within three core cycles of power-up. The reset clears only
the steps of an access in progress, which is therefore repeated after the
release unless its done level had already risen.

Address, data and read result cross in registers that have no reset and
change only while the other side ignores them. The register side loads the
access only while both levels are low, and the core side loads the read
result one cycle before it raises the done level. The core side copies an
access at most three ``clk_core`` cycles after the request level rises (two
synchronizer stages, then the copy), 40 ns at 75 MHz and 33 ns at 90 MHz.
That is before the next ``clk_reg`` edge, 50 ns after the rise, which is the
first at which the address and data can change, in a register reset or out
of one, so the core side never copies an access while it changes. A read
whose done level has reached the register side before a core reset is
acknowledged with the result read before the reset, which the reset leaves
in place.

Each reset is asserted asynchronously and released through a two-stage
reset synchronizer in its own domain. In ``test_mode`` the synchronizer
passes the pin reset. Interface section 8 states what each reset alone
clears.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds
both at 1 and shifts at 20 MHz on both clocks. The clock gates of the label
entries are ``sky130_fd_sc_hd__sdlclkp`` cells with ``scan_en`` on their test
enable. Scan uses eight chains, chains 0 to 6 on ``clk_core``, balanced, and
chain 7 on ``clk_reg``.

Up to release 2.1 the core clock reaches every SRAM clock pin ungated. In
release 2.2 it reaches them through 16 more gates of the same cell, one for
each macro port, with ``scan_en`` on their test enable (section 13).

7. Floorplan and power grid
===========================

.. include:: floorplan.rst

8. Protocol models
==================

.. include:: models.rst

9. Size and RTL freeze
======================

The RTL is frozen at the commit that declares it in the README. Later changes
to the RTL need a reason from a report, a review or a failing test. The
second review of the plan (design review, section 3) changed the match
arbiter and the register side of the register port after the freeze. The
outline did not change.

Release 1.0 is frozen as a whole: its RTL, bench, constraints and flow
rebuild its routed layout. Release 1.1, in which the counters stop
(interface section 7.2), is an ECO on that layout. Its RTL and bench
changes are patches in ``eco/`` that apply to a copy, the registers whose
cones changed are found by comparing the two synthesized netlists, and the
patched cones are copied into the routed database with every released cell
held in place (run 015). The counters' cones, 4,365 gates after synthesis,
add about 1,200 cells to the layout, all in the west band. The
frozen outline is 1,987.66 x 1,419.84 um (2.822 mm2), with a core of
1,976.62 x 1,408.96 um (2.785 mm2), derived in section 7.1 from the measured
cell area.

The label-table size was set from measured placements. Each label entry
costs about 250 placed cells over the four ports, and 40 entries bring the
placed design nearest the planned 36,000 cells. The following table gives
the counts of the placement runs (synthesis, then placement with repair
buffers and scan flops, without well taps).

=================  =================  =============  ========================
``LABEL_ENTRIES``  Synthesized cells  Placed cells   Free area used (placed)
=================  =================  =============  ========================
64                 37,400             41,956         not measured
32                 29,334             33,962         40.5%
40                 30,905             36,043         42.9%
=================  =================  =============  ========================

The counts at 64 and 32 entries came from trial placements made before
labels past the last entry were made to read zeros, a change that removed
about 1,300 synthesized cells at 40 entries. The frozen layout, with the
channel limits of run 007, places 35,730 cells (run 008).

10. Verification
================

The testbench (``tb/``) is self-checking. Its reference model is written from
this specification and the interface document, and predicts every link word,
every request entry, ``ing<p>_ready`` and every counter. The bench compares
all outputs in every cycle. It has twelve runs, which the following table
lists. In release 1.1 ``test=counters`` goes on into the checks of
``test=counter_stop``, which can also run alone, so that the sign-off bench
keeps its twelve runs. The bench's SRAM model flips an armed stored bit
whether the macro's clocks run or not, so a macro whose clock is stopped
keeps the fault as the array would.

======================  ===================================================
Run                     Purpose
======================  ===================================================
``test=workload``       all ports saturated, grants every slot, figures and
                        activity for power
``test=latency``        grant to first link word without contention
``test=capacity``       32 cells per input with no grants, drain and refill,
                        then 32 cells of one queue in each buffer
``test=errors``         HEC, label and CRC-32 drops under full load
``test=framing``        early start of cell, short cell, words without sop
``test=label_rewrite``  label entry rewritten while its cells wait
``test=stored_fault``   bit flipped in a bank, inverted CRC-32 on the link
``test=core_reset``     core reset alone, mid-traffic, mid-cell and across
                        counter writes, and swept in quarter-cycle steps
                        across register reads and writes
``test=reg_reset``      register reset alone, mid-access, mid-traffic and
                        across counter writes, and swept in core-cycle
                        steps across a label write
``test=collisions``     the cases of interface section 6.3, directed match
                        cases that only a largest match serves, and 1,584
                        slots over pairs of assignments, with and without
                        a grant on link 0
``test=counters``       register map, counter presets, which wrap in
                        release 1.0 and stop in release 1.1, writes against
                        counting, back-to-back accesses
``test=counter_stop``   release 1.1 only: every counter stopped, started
                        again by a write of 0, and written in the cycle of
                        one of its own events
``test=random``         random traffic, grants, errors and accesses, with
                        grants that link order alone would serve less well
======================  ===================================================

Both reset runs first write every label entry that carries no traffic with a
valid value of its own, so that every field of every entry is known. After
the power-up reset, after each directed reset and after the resets in and
out of test mode, the bench reads back all 160 label entries and all 32
counters, presented back to back, and compares them with the model. The
model holds what interface section 8 gives. A core reset clears every valid
bit and every counter and keeps the other fields, and a register reset
changes no register. The interface does not say whether an event in the last
cycles before a core reset is still counted after the release, and the model
takes such a count as lost.

A write that a register reset cuts leaves its register at the old or the
written value, with the increments since in a counter. A counter write that
a core reset cuts leaves either the count since the release, when the write
was made before the reset and cleared by it, or the written value, when it
was made after the release. The directed cases cut a counter write with the
core reset at two points of the access and with the register reset at three,
and each outcome is seen. A register reset that clears one label entry
(``tests/faults/label_cleared_by_reg_reset.patch``) passed the bench before
these readbacks, and now fails ``test=reg_reset`` at the readback after the
first register reset of the run (``make reg-reset-cut``).

The reset sweeps have known limits. They are not a full grid of reset time
against clock phase: the core-reset sweep covers the whole access at one
phase of the core clock and the window around ``reg_ack`` at the others, and
the fault of design review case 14 showed in only 4 of 75 steps of one
sweep. To keep the sign-off bench short, each of their 1,140 resets reads
back a share of the registers: the register-reset sweep the six entries
that it writes and the next 32 registers in turn, ending with a full
readback, and the core-reset sweep the next four registers in turn. With
``+full_readback`` every step of both sweeps reads back all 160 label
entries and all 32 counters, and ``make reset-readback`` runs both reset
runs so, side by side (5,592,113 and 375,265 core cycles, about a minute
with the simulator). It passes, and it is part of ``make check`` and of
the project's own checks. The
sweeps cut label reads and writes only, and run without cell traffic. A
write repeated after a core reset is not checked to be repeated only once.
The random run requires at least 5 slots that only a reassignment serves in
full, against 67 seen with seed 1 in its 12,000 cycles.

From release 1.1 a counter stops at 0xFFFFFFFF (interface section 7.2). The
model keeps every count without the stop and clips the range of values that
a read accepts at 0xFFFFFFFF, because a stopping counter holds the lesser of
its count since the last write and the stop. A read near the stop therefore
accepts exactly the values that the interface allows, and never a wrapped
one. ``test=counter_stop`` takes the 32 counters in turn. Each is written
0xFFFFFFFE and must read 0xFFFFFFFF after two of its events, then written 0
and must read 1 after one more. Each is then written in the same core cycle
as one of its own events, and every read must give the written value or one
more. The following table gives how each counter's event meets the write.

==========================================  ==========================================
Counters                                    Event against the write
==========================================  ==========================================
cells accepted, HEC errors, label misses    word 15 of one cell, swept in core-cycle
and CRC-32 errors of each port              steps from 3 cycles before ``reg_req``
                                            rises to 3 after ``reg_ack``
framing errors of each port                 a stray word in every cycle of the access,
                                            at each of the four register phases
cells sent and stored-check failures of     the grant of a queued cell, swept in the
each link                                   same steps
grants that found no cell of each link      a grant of an empty queue, swept in the
                                            same steps
==========================================  ==========================================

Each sweep takes 26 steps and must see both outcomes, the written value and
one more, which shows that it crossed the write. The following table gives
the results of the run with seed 1 on the release 1.1 RTL and on faulty
copies of it. The patches in ``eco/faults/`` apply to the patched copy.
The sign-off configuration of release 1.1 plants the first two and requires
``test=counters`` to fail on each.

=================================  ============================================
RTL                                ``test=counter_stop``
=================================  ============================================
release 1.1                        ``BENCH PASS``, 84,834 core cycles, 3 s with
                                   the simulator on four threads
release 1.0                        ``BENCH FAIL counter_stop: 64 errors``, every
                                   counter reads 0 after 0xFFFFFFFE and two
                                   events
``counters_wrap.patch``            ``BENCH FAIL counter_stop: 64 errors``, as
                                   release 1.0
``counter_event_wins.patch``       ``BENCH FAIL counter_stop: 92 errors``, a
                                   write lost to an event at every counter
``counter_write_and_event.patch``  ``BENCH PASS``
=================================  ============================================

A counter that takes both the write and the increment of the same cycle
passes the run. At the pins it reads like a counter whose write takes effect
one cycle earlier, which the interface allows, so no read tells the two
apart. The run was made at the default core period only. The sweeps keep
the register tick near the middle of a core cycle, since the two clocks drift
slowly against each other in simulation, and a sweep in which the tick moves
by a quarter cycle fails.

The bench prints the figures that the specification's limits hold.

==================================  ================================  =======
Figure line                         Meaning                           Limit
==================================  ================================  =======
``FIGURE ingress_cycles_per_cell``  worst port, all ports saturated    17
``FIGURE link_cycles_per_cell``     worst link, granted every slot     16
``FIGURE grant_latency_cycles``     ``gnt_slot`` to ``lnk<k>_sop``     7
``FIGURE buffer_cells``             least over the four inputs         32
==================================  ================================  =======

The mutants of sign-off's draw were all caught but two in run 012. The
following table gives the answer to each. Both are planted by patches in
``tests/faults/``.

=============  ===========================================  ==============================
Mutant         Change                                       Answer
=============  ===========================================  ==============================
26, all        In the comparison of assignment 12 with      directed case in
               assignment 0 that decides ``best[12]``,      ``test=collisions``
               link 1 is passed over when neither serves
               link 0 (``match_link1_skipped.patch``)
107, control   The enqueue queue register of ingress port   proof that no output of the
               2 loads in every cycle but the one after     port and its queue manager
               word 15 (``enqueue_load_inverted.patch``)    changes
=============  ===========================================  ==============================

Assignment 0 gives links 0 to 3 buffers 0, 1, 2 and 3, and assignment 12 gives
them buffers 2, 0, 1 and 3. Under mutant 26 the comparison that should
decide at link 1 decides at link 2, so assignment 12 can come first as well
as the rule's choice, and both are taken at once. The match proof on the
patched arbiter fails in Yosys (``Found 2 unproven $equiv cells``, at
``pick[1][0]`` and ``pick[2][1]``) and in the equivalence checker
(``make match-proof-mutant``, which passes only on that failure with a trace).
A bounded search from reset on a miter of the rule and the patched arbiter
(Yosys ``miter -equiv``, then ``sat -seq 4 -set-at 1 in_rst_n 0 -prove
trigger 0``, which printed ``SAT proof finished - model found: FAIL!``) gave
the slot in the following table, reached by one earlier slot that moves the
pointers. The pair sweep runs these two assignments with
link 0 ungranted, but never had link 1 pointing at buffer 0 while link 2
pointed away from buffer 1, which the slot needs.

======  ================  ======================  ===============
Link    Pointer (last     Buffers that hold the   Buffer by the
        buffer taken)     granted queue           rule
======  ================  ======================  ===============
0       1                 no grant                none
1       0                 0, 1                    1
2       3                 1, 2                    2
3       2                 1, 2, 3                 3
======  ================  ======================  ===============

The patched arbiter dequeues buffers 0 to 3 in that slot where the rule
dequeues buffers 1 to 3. The case "match: link 0 without a grant, link 1
decides before link 2" of ``test=collisions`` sets up this slot and checks it
against the model. The collisions run on the patched RTL passed before the
case was added, and now ends with ``BENCH FAIL collisions: 3605 errors``, the
first in the next request entry and on ``lnk1_data``. On the RTL it ends with
``BENCH PASS``. Sign-off's mutant check on this testbench
(``signoff run signoff/clos_im.toml --only design,bench,mutants``) catches
mutant 26 in ``test=collisions``, with 30 of 30 of the draw and 19 of 20 in
control logic caught, and all 16 bench items passed.

Mutant 107 changes a port of ``ingress_port``, since ``enqueue_queue`` follows
the label entry between cells, but only the queue manager reads that port and
only with ``enqueue_valid``. At the enqueue strobe the mutated register holds
the entry of the cycle in which word 15 was transferred, one cycle older than
the real one, and the two are the same because a new entry is taken only two
cycles after a word 0. The proof therefore takes the port together with its
queue manager (``tests/ingress_queues.sv``), whose ports are those that the
rest of the block sees of one buffer, with the label table's outputs and the
dequeue requests left free. ``make enqueue-proof`` pairs every net of the two
copies by name but the enqueue queue and the nets that carry it, and proves
the pairs equal by induction over six cycles (Yosys ``equiv_simple -seq 6``
and ``equiv_induct -seq 6``, 85 s). It prints ``Equivalence successfully
proven!`` for 1,255 pairs. The induction holds from every state in which the
paired registers agree, reset included. A copy that loads the queue
one cycle late fails the same proof with 17 unproven pairs (``make
enqueue-proof-cut``). The equivalence checker gave no answer on this pair
within its budget (Wynyard-IM tools, section 4.2). Sign-off's mutant check
still lists mutant 107 as a survivor, since its own proof does not decide it.

The project's own scripts cover what sign-off does not measure: the scan
shift simulation through every chain with the test-mode exit sequence, the
four-state reset simulation, the placed design against the floorplan
(utilization of the free area, keep-out, pin sides, macro orientations and
routing layers), insertion delay and skew, and the check that no 512 x 32
view reaches the generated kit.

The match arbiter is proved equal to a statement of its rule that decides
link by link (``tests/match_rule.sv``), for every grant, queue state and
round-robin position, by the equivalence checker (``make match-proof``). The
arbiter is synthesized for the check, and its netlist is proved equal both to
its own RTL and to the rule, register by register. The arbiter with its
preference reversed fails the proof (``make match-proof-cut``). The rule and
the arbiter were written by the arbiter's author and share the table of the
24 assignments, so the testbench's reference model, written apart from the
RTL, is the independent check of the rule itself. The checker's verdicts are
listed in Wynyard-IM tools, section 4.1.

11. The 90 MHz grade
====================

11.1 Grade and drop-in rules
----------------------------

Release 2.0 is a faster grade of the block, ``clos_im_90mhz``, for a switch
that runs its modules at 90 MHz (2.88 Gb/s a port). It is a drop-in
replacement for the 75 MHz macro of release 1.1, so the chip can swap one
abstract for the other without moving a wire. It keeps the function of
release 1.1, every port and its cycle behaviour, the register map, the
outline, the keep-out, the signal pins with their shapes and order, and the
met5 supply straps with their nets, pitch, offset and width. Only the core
clock in mode ``func`` changes, to 11.111 ns at ss 1.60 V 100 C with the
same uncertainty (0.4 ns setup, 0.05 ns hold) and 5% on-chip variation.
Scan shift and the register clock stay at 20 MHz.

Throughput and latency are counted in core cycles and do not change: 17
cycles a cell at ingress, 16 a cell on a link, 32 cells a buffer and 6
cycles from grant to first link word. Logic may move between pipeline
stages and across the grant and port registers, but no cycle is added.
Placement, the macro positions inside their columns, the clock tree, the
met4 straps and the routing are free, since the grade is a new layout.

The RTL of releases 1.0 and 1.1 stays as released. A change that the grade
needs is a patch of its own (``grade/``), applied to a copy that already
carries the counter patch of release 1.1, and every netlist of the grade is
proved equal to that copy.

The testbench of release 1.1 judges the grade at 11.111 ns with a patch of
the grade's own (``grade/grade_bench.patch``), applied after release 1.1's.
Release 1.1's bench held the 75 MHz clocks in four places, which the patch
derives from the two periods instead:

* The bench rounds each half period of the core clock to its 1 ps time
  step, so 11.111 ns ran as 11.112 ns, and the register ticks drifted
  0.016 ns against the core clock every four register cycles. The counter
  sweep fails once a register phase moves a quarter core cycle (2.78 ns),
  and a sweep of 30 steps drifted 3.2 ns. With ``+exact_period``, which
  every run of the grade names, each edge falls at its exact time, and a
  sweep drifts about 0.3 ns.
* The sweep's direction follows the drift, which the bench worked out from
  four register cycles against 15 core cycles. It now takes the nearest
  whole number of core cycles (18 at 11.111 ns).
* The watchdogs, set in core cycles at 13.333 ns, allow the same simulated
  time at any period (300,000 cycles of ``test=core_reset`` are 359,991 at
  11.111 ns).
* The stray-word stream of the framing counters' write lasts the longest
  access, 12 register cycles, counted at the core cycles a register cycle
  takes rounded up (4 at 13.333 ns, 5 at 11.111 ns).

The patch also adds a case at the end of ``test=capacity``, in which every
queue of each buffer takes two cells with a cell of every other queue
between them. The bench's random label draws follow the register timing,
and at 11.111 ns one queue of one buffer never held two such cells, so a
tail pointer that moved on the wrong enqueue went unseen. No check,
stimulus count, sweep step or readback is removed or loosened. At 13.333
ns the patched bench prints what release 1.1's prints, run by run, but for
the added case (``make grade-bench-compare``), and releases 1.0 and 1.1 keep
their bench unchanged.

11.2 Port budgets
-----------------

The central modules and the decoders move to the same grade, so each
budget at a core-clock port keeps its share of the period. It is the 75 MHz
budget times 75/90, rounded up to 10 ps. The same rule gives the grade the
budgets that are the specification's own: the ready output, and the scan
ports in mode ``func``, where ``scan_out`` still carries chain data. Their
10 ns at 75 MHz would leave a scan-out path 0.711 ns at 11.111 ns, less
than the 0.85 ns of clock-to-output and output buffer at ss. The budgets of
the grade are given in the following table.

===================================  ==========  ==========  ====================
Ports                                75 MHz      90 MHz      Clock
===================================  ==========  ==========  ====================
``ing*`` inputs                      5.3 ns      4.42 ns     ``clk_core``
``ing*_ready``                       7.3 ns      6.09 ns     ``clk_core``
``gnt*``                             7.3 ns      6.09 ns     ``clk_core``
``lnk*``                             7.3 ns      6.09 ns     ``clk_core``
``req_*``                            6.7 ns      5.59 ns     ``clk_core``
``scan_in[6:0]``, ``scan_out[6:0]``  10 ns       8.34 ns     ``clk_core``
``scan_in[7]``, ``scan_out[7]``      10 ns       10 ns       ``clk_reg``
``reg_*``                            20 ns       20 ns       ``clk_reg``
===================================  ==========  ==========  ====================

The rule applies to the -max budgets. Every -min budget keeps its value of
0, since hold does not depend on the period. In mode ``shift`` every port
keeps its 75 MHz budget, since shift runs at 20 MHz in both grades. Budgets
count from the mean clock arrival at the block's registers, as in section
6.

11.3 Clock arrivals
-------------------

The chip balances its tree against the block's mean clock arrival at its
port registers (integration notes, section 5.2), and a port budget counted
from the block's own mean cannot show a shift of that mean. The grade keeps
the arrivals of release 1.1 within 0.05 ns, as goals on the sign-off
figures of the mean arrival, which the following table gives.

==========  =====================  ==================
Clock       Corner                 Mean arrival
==========  =====================  ==================
clk_core    ss, 1.60 V, 100 C      2.546 +- 0.05 ns
clk_core    ff, 1.95 V, -40 C      0.953 +- 0.05 ns
clk_reg     ss, 1.60 V, 100 C      0.986 +- 0.05 ns
clk_reg     ff, 1.95 V, -40 C      0.364 +- 0.05 ns
==========  =====================  ==================

A later ff mean of 0.097 ns would turn the worst port hold of release 1.1
(+0.085 ns at ``ing2_data[3]``) into a miss in the chip. The window is safe
only where each port keeps at least 0.05 ns of slack of its own, so goals
hold the grade's worst setup and hold slack at 0.05 ns or more. Skew inside
the block may serve timing only at registers that are not port registers,
or within the sign-off limit of 0.5 ns around the mean at port registers.

11.4 Timing by class
--------------------

The grade is closed by endpoint class, each at its cause. The classes and
their expected slack at 90 MHz, from the 75 MHz layout less the 2.222 ns
that the period loses (1.111 ns on a half-cycle path), are the following.

=========================================  ==========  ===================
Class                                      75 MHz      90 MHz, expected
=========================================  ==========  ===================
Single-cycle match                         +0.655 ns   -1.57 ns
Match to the queue heads                   +2.365 ns   +0.14 ns
SRAM read data, half-cycle capture         +3.637 ns   +2.53 ns
Address and write buses to two banks       +4.537 ns   +2.32 ns
Crossbar gather from eight banks           +5.436 ns   +3.21 ns
=========================================  ==========  ===================

Figures on paths through an SRAM (the half-cycle capture and the buses)
rest on the macro's typical-only view and are estimates.

The counter stop logic of release 1.1, the CRC paths and the ports are
classes of their own, taken from the first placement of the grade. The
baseline run synthesizes the function of release 1.1 for 11.111 ns and
places it on the released floorplan. The match must still complete in one
cycle. Its answers, in order of cost, are an earlier clock at the grant
registers (capped by their role as port registers at 0.5 ns from the mean,
which alone cannot close the path), logic that reads what does not change
within the cycle computed a cycle early, and a shallower formulation of
the largest-match choice that gives the same result in every case. A term
computed a cycle early takes the next state of the queues, the enqueue at
the grant's edge included, and a port register that is moved or recoded
keeps each port's value in reset. The match registers cannot take a later
clock, since the match-to-heads path keeps about 0.14 ns. Any form of the
match is proved against the rule (section 10), and hold at the ports is
rechecked after any change at the grant registers.

11.5 Spare cells
----------------

As a new base layout, the grade carries spare cells for later metal-only
changes. They stand in clusters of inverters, buffers, two-input gates,
multiplexers and flip-flops with reset, about 1% of the placed cells in
all, on a grid over the standard-cell area such that every point of it
has a cluster within 200 um. The scan chains are stitched after a first
global placement, and the spares are added after the second, so that no
chain takes them. The spare flop is a plain flop with reset. Every input
is tied low through the tie cell of the cluster, so that no spare output
moves. The cell and utilization figures of the grade count them apart
from the function.

Each cluster holds one tie cell (``conb_1``), two inverters (``inv_2``),
two buffers (``buf_2``), a ``nand2_1``, a ``nor2_1``, an ``and2_1``, a
``mux2_1`` and a flop with reset (``dfrtp_1``). The clusters stand on a grid
of 7 x 6 points (282.4 x 234.8 um), each moved off the SRAMs, their 10 um
halos and the keep-out to the nearest free rows, and a point within 60 um
of a placed cluster is dropped. This gives 36 clusters (360 cells and
2,567.5 um2, 0.92% of the 38,927 function cells of the routed layout), with
every point of the rows within 186 um of a cluster (``make flow-spares``). The cells are named ``spare_x<column>y<row>_<role>``
(``spare_x3y2_inv0``) and each cluster's tie net
``spare_x<column>y<row>_lo``, so that a query on ``spare_*`` lists every
spare cell. Every spare but the flop is marked dont_touch, so that no
repair removes or resizes it.

A metal-only change uses a spare gate by cutting the via or wire that joins
the chosen input pin to the tie net, which stays on the unused inputs, and
routing the functional nets to the input and output pins in metal and via
layers alone. No cell is added, moved or resized. A spare flop is held in
reset and has no clock. To use it, its ``CLK`` pin is cut from the tie net
and joined to a leaf net of the ``clk_core`` tree whose clock slew headroom
covers the flop's pin and the new wire (integration notes, section 12.3),
which need not be the nearest leaf, its ``D`` and
``Q`` pins to the functional nets, and its ``RESET_B`` pin to the nearest net
of the core reset behind its synchronizer. The new clock pin adds its load
to the leaf buffer, which delays every register of that leaf slightly, and
the flop sees the leaf's arrival plus its new wire. The change is therefore
timed again on extracted wires, the registers of the changed leaf and every
path through the new cells included (setup at ss, hold at ff, recovery and
removal at ``RESET_B``), and signed off again. Where hold misses, delay can
come only from spare buffers or inverter pairs wired into the path.

A change lists the spare cells that it takes, and the floorplan and spare
checks then accept those cells, a flag flop joining a chain through its own
scan multiplexer included (section 7.8.1). The new wires run on met1 to
met4 and their vias, so the GDS keeps its base layers, ``met5``, ``via4``
and every cell definition. The router reaches each cell pin on ``li1``
through an ``mcon`` via of its own, so a pin that is joined or cut adds or
drops ``li1`` and ``mcon`` shapes in the top cell's via instances, and those
two layers are not kept. ``make flow-gds-compare`` lists every GDS layer
whose shapes differ from those of the released GDS (``GDS_OLD``), with the
shapes only in the old and only in the new, and fails when one of the kept
layers or a cell definition differs.

11.6 Power and drop
-------------------

Power at 90 MHz is expected near 187 mW (155.9 mW times 90/75), an
estimate, as every SRAM-based figure is. The sign-off drop assumes 14.4 mW
for each SRAM macro, 12 mW at 75 MHz scaled with the clock. The drop limit
stays the specification's 3% per rail. Release 1.1's grid would drop about
0.089% at that power, and the integration notes give the grade's figure and
the share that it leaves to the chip's grid.

11.7 Builds
-----------

Both grades build from one checkout. The grade's constraints stand in
``constraints/90mhz/`` and read the files that both grades share, its
layout settings in ``flow/config_90mhz.mk`` start from those of the 75 MHz
block, and its results go to a layout variant of their own, so that the
75 MHz releases rebuild to the figures of their release runs.

12. Release 2.1: framing errors after a core reset
==================================================

12.1 Change
-----------

Release 2.1 changes one counting rule of the ingress ports of the 90 MHz
grade (interface specification, sections 4.3 and 8). Each port holds a
flag, ``framing_armed``, that the core reset clears and the port's first
cell start sets. A word with ``sop`` low where a cell should begin is
discarded as before, but counted as a framing error only while the flag is
set. Up to release 2.0 the rest of a cell that a core reset cut counted up
to 15 errors on a healthy port. Ready, cut cells, every other counter and
check, the register map, latency and throughput do not change.

The flag is set from ``first_q``, the registered strobe of a cell's first
word (the D input of ``lookup_done``), and gates the input of the
``count_framing_error`` register. A cut at word 1 of the first cell after
a reset is counted in the cycle after ``framing_q`` only because the flag
rises in that same cycle. Set from ``lookup_done``, one stage later, it
would miss that count. The change is the patch ``eco/eco2_rtl.patch``,
applied to the grade's copy after the counter patch of release 1.1. The
rule has a blind window: a sender whose ``sop`` sticks low after a reset is
never counted. A 15-word allowance would close it, but needs a counter in
each port, which the spare cells cannot provide.

12.2 Metal-only change
----------------------

Release 2.1 is built on the routed layout of release 2.0 in metal and via
layers alone. No cell is added, removed, moved or resized, so the base
layers, the pins, the outline and the supply grid are release 2.0's, and
the abstract equals release 2.0's. The function is made from the spare
cells of section 11.5. A cluster has no OR gate, so each port takes five
cells of one cluster:

=============  ============  ==================================================
Spare          Cell          Use
=============  ============  ==================================================
``flop0``      ``dfrtp_1``   the flag, reset by the port's core reset
``nor0``       ``nor2_1``    set term with ``inv0``: ``first_q`` or the flag
``inv0``       ``inv_2``
``mux0``       ``mux2_1``    scan multiplexer ahead of the flag, on ``scan_en``
``and0``       ``and2_1``    count gate between ``framing_q`` and its register
=============  ============  ==================================================

Each port takes a cluster near its framing registers. A used cluster
keeps one inverter, two buffers and a ``nand2_1``, so a hold repair can use
the buffers, or the inverter with the ``nand2_1`` as a second inverter.

The driver of ``first_q`` is a small gate, and in some ports
``lookup_done`` and ``count_framing_error`` lie far apart. Where a branch
to the cluster would take that driver or the ``and2_1`` over a slew or
load limit of its Liberty model at ss, ``first_q`` is repeated through the
``buf0`` of further clusters (relays), and the port's cluster stands
near its framing error register. Where the driver cannot carry its other
loads and the wire to the first relay together, those loads move to the
relay's output, which carries ``first_q`` one buffer later, and the driver
keeps only ``lookup_done``'s ``D`` and that wire. A relay is listed with the
use ``relay``, and every path through a moved load is timed again at both
corners.

Every new path runs from register to register: the taps are registered
nets, never port nets, since a flop fed from an input pin would have to
meet the input hold that the repair met with delay cells, and a tap on a
port net would change the pin's load in the timing models. The flag joins
a ``clk_core`` scan chain through its multiplexer, between two neighbouring
registers of that chain, and its clock pin joins an ungated ``clk_core``
leaf whose slew stays within 150 ps at typical with the flop on it. Only
the nets that the change connects or cuts are routed again: every other
net is held as it is while the changed nets are routed, and their wires are
spliced into the layout. Antennas on the new wires can be repaired only by
a change of layer, since a diode is a cell. The layout's record lists the
layers whose shapes differ from release 2.0's, the clusters, leaves and
chains used, and the nets routed again.

12.3 Verification
-----------------

The grade's bench judges release 2.1 at 11.111 ns with a patch of its own
(``eco/eco2_bench.patch``), applied after the grade's, and its reference
model follows the rule of the release. The cases run at the end of
``test=framing``, since the sign-off bench takes at most 12 runs, and alone
as ``test=framing_flags``. Each reads the framing counter of every port
through the register port. The following table gives the cases, each on
every port.

=========================================  ====================================
Case                                       Framing errors counted
=========================================  ====================================
core reset in the middle of a cell         none of the cell's remaining words
strays before and after the first cell     only those after it
start after a reset
cut at word 1 of the first cell after      the cut, after each of three resets
each reset
``sop`` held low for 48 to 63 words        none, then strays after a cell
after a reset
six resets, a different set of ports       strays only at the ports started
started after each
four short resets while strays flow        none until a cell, then its strays
scan shift in test mode, then the exit     none until a cell after the exit
sequence of section 9
=========================================  ====================================

The RTL of release 2.0 fails 15 of these cases with the same bench (``make
eco2-flag-cases``). The cut at word 1 with no stray ahead of it counts the
same under both rules. Three fault patches must fail ``test=framing`` in
the sign-off run: the rule of release 2.0, a flag that never sets, and a
flag set from ``lookup_done``, which misses only the three cuts at word 1.

The final netlist is proved equal to the resynthesized RTL of release 2.1,
and every own check of the grade runs on release 2.1's layout and views:
the abstract against release 2.0's, the timing models, the reset runs, the
scan shift through all chains with their new lengths, the four-state reset
check and the clock leaf table with the new loads. The spare check and the
chain trace read the list of spare cells that the change used.

13. Release 2.2: gated SRAM clocks
==================================

13.1 Gates
----------

Release 2.2 is a new base layout of the 90 MHz grade with the function of
release 2.1 and less power. Each ``sram_bank`` clocks the two ports of its
macro through clock gates of its own (``clock_gate``, a
``sky130_fd_sc_hd__sdlclkp_1``, which the layout sizes up to
``sdlclkp_4``). A port's clock pin rises only at the end
of a cycle that selects the port. The eight banks hold 16 gates, which the
following table gives for one bank.

================  =========  ================  ===========  ==============
Gate              Macro pin  Enable            Test enable  Chip select
================  =========  ================  ===========  ==============
``u_write_gate``  ``clk0``   ``write_select``  ``scan_en``  ``csb0``, kept
``u_read_gate``   ``clk1``   ``read_select``   ``scan_en``  ``csb1``, kept
================  =========  ================  ===========  ==============

The chip selects stay connected, and both selects are held off in test
mode as before. The read capture register stays on the ungated core clock
and loads in every cycle. The change is the patch ``lp/lp_rtl.patch``,
applied to the copy after the patches of release 2.1. Every pin, its cycle
behaviour, the register map, latency, throughput and the drop-in rules of
section 11.1 are those of release 2.1, and the abstract is compared with
release 2.0's.

13.2 Power
----------

On the bench's workload the SRAM macros draw 143.0 mW of the grade's
185.8 mW (run 021). Of that, 115.2 mW is the 14.4 mW per macro that the
limits add (section 11.6), which no design change moves, and 27.6 mW is
the energy of the macro view's clock pins, which the view charges on every
edge whether the port is selected or not.

Each buffer writes in at most 16 of 17 cycles and is not read more often
than it is written. Every access falls in one of its two banks, and at
most 1.88 of a buffer's four macro clock pins are therefore enabled in a
cycle, or 47.1% of the pins. The clock-pin share then falls to at most 13.0 mW, and the
totals to at most 171.2 mW for the block and 128.4 mW for the macros. The
goals of the release are a power of at most 176 mW and a macro power of at
most 131 mW.

``make lp-gate-activity`` counts the rising edges at each macro clock pin
in the workload run at 11.111 ns, with a monitor bound into every bank
beside the bench. It fails when the edges at a pin differ in number from
the cycles that select its port, or when the 16 pins are enabled in more
than that share of their cycles. The following table gives its counts on
the RTL of release 2.2, over the 2,516 core cycles after the release of
the core reset.

=========================  ===========  ==========  =======
Banks                      Write edges  Read edges  Enabled
=========================  ===========  ==========  =======
bank 0 of each buffer      1,280        1,280       50.9%
bank 1 of each buffer      0            0           0.0%
all 16 pins                5,120        5,120       25.4%
=========================  ===========  ==========  =======

No buffer of the workload takes a slot above 15, and bank 1 stays idle. In
the 1,031 cycles in which every link is granted in every slot, 48.4% of the
pins are selected, more than the bound, because the buffers then drain the
cells stored before the grants begin. Over the run each cell is written
once and read once, and power is taken over the whole run. On the RTL of
release 2.1 every pin rises in every cycle, and ``make
lp-gate-activity-case`` requires the count to fail on each of the eight
banks.

13.3 Macro clock window
-----------------------

The gate delays each macro clock against the tree. A late macro clock cuts
both the half-cycle read capture (+2.5 ns at ss) and hold at the macro's
address, data and select pins. The address and write buses kept +0.269 ns
of hold at ff in run 018. Against the 0.05 ns goal, the gated macro clock
may therefore arrive at most about 0.2 ns later than in release 2.0 at ff,
and up to about 2 ns earlier before the macro's input setup runs out. The
tree taps each gate early enough that its output reaches the macro pin no
later than the clock reaches the registers of the tree's leaves. Macro
input hold at ff is the binding check. The gate's enable is timed to the gate's own clock pin,
which is earlier than the macro's, and is expected to keep about +2.2 ns at
ss.

13.4 Stopped clocks and test mode
---------------------------------

While a port's clock is stopped the macro holds its read output at the
last word read. The capture register loads that word again in every cycle,
and ``read_valid`` marks a fresh word. The crossbar never takes a held
one.

In test mode both selects are held off, so the array is never written or
read in scan capture, whatever the gates' test enable does in shift. In
shift ``scan_en`` opens every gate, and the macros then see clock edges
with both chip selects off.

13.5 Base layers
----------------

As a new base layout, release 2.2 takes in the following fixes of the base
layers:

* every port buffer stands within 50 um of its pin and is fixed before
  global placement;
* the timing model check drives every input through the hand-off driving
  cell on both sides, the model and the flat layout, and holds every port
  group within 0.020 ns;
* the clock pin of every spare flop joins an ungated ``clk_core`` leaf
  before the tree is built, with its data input tied and its reset held
  off;
* every SRAM signal input pin is held to a transition of 0.5 ns, the
  macro view's default, by the set-up's copy of the view (section 5), so
  that the layout repairs the address and write buses, which fan out to
  two banks, to it.

The spares are otherwise those of release 2.0 (section 11.5): about 1% of
the placed cells, every type within 200 um of every point of the rows, out
of the scan chains, and counted apart from the function.

13.6 Verification
-----------------

The bench of release 2.1 judges release 2.2 unchanged at 11.111 ns with
exact edges. Two fault patches in ``lp/faults/`` must fail it in the
sign-off run, each in the run that the following table gives.

============================  ==============================  ===================
Fault                         Change                          Run that must fail
============================  ==============================  ===================
``gate_enable_late``          every gate enabled from its     ``test=workload``
                              select registered one cycle
``gates_swapped_one_bank``    bank 1 of buffer 2 gates        ``test=capacity``
                              ``clk0`` by ``read_select``
                              and ``clk1`` by
                              ``write_select``
============================  ==============================  ===================

A late enable loses the first access of every burst of writes or reads.
The swapped bank holds slots 16 to 31 of its buffer, which only the
capacity run fills among the runs that pass on release 2.2.

The bench's SRAM model takes an armed stored-bit fault whatever its
clocks do, so ``test=stored_fault`` and ``test=counters``, which arm it
with the block idle and every macro clock stopped, see the flipped bit as
on release 2.1.

13.7 Builds
-----------

Release 2.2 builds from its own patched copy, settings and layout variant
(``90mhz_lp``), and releases 1.0 to 2.1 still rebuild to the figures of
their release runs. The following table gives the targets of the release.

=================================  ============================================
Target                             Result
=================================  ============================================
``make lp-sources``                patched copy of the RTL and bench
``make lp-synth``                  synthesis of the copy, with the 16 gates
                                   kept
``make lp-gate-activity``          enabled cycles of the 16 macro clock pins
``make lp-gate-activity-case``     the same count on release 2.1's RTL, which
                                   must fail
``make lp-route``                  the layout to GDS
``make lp-bank-timing``            read capture, macro input hold and gate
                                   enable of every bank beside release 2.0's
``make lp-power``                  power by consumer beside release 2.0's
``make views-2.2``                 the hand-off views
``make own-checks-lp``             the own checks of the layout and views
``make lp-check-placed``           the layout through placement with the
                                   floorplan and spare checks, the placed
                                   netlist's equivalence and the early
                                   sign-off run (in CI)
``make sram-pin-slews``            the worst SRAM input transition of every
                                   release at ss from its sign-off run, with
                                   every pin of 2.2 held to 0.5 ns
``make sram-pin-slew-case``        a 1.0 ns edge planted at an SRAM address
                                   pin of 2.2, which the timer must report
                                   over its limit
=================================  ============================================
