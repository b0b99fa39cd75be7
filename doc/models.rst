.. ----------------------------------------------------------------------------
.. models.rst  Protocol models of the queue manager
.. ----------------------------------------------------------------------------

The order in which the queue manager allocates, links, drops, dequeues and
frees slots is the block's main protocol. It is checked by two Murphi models
in ``model/``, which the model checker Rumur (Debian package ``rumur``)
translates to C. ``make model`` runs them outside CI. Each model holds one
buffer with its ingress port, its queue manager and its read sequencer. The
message model lets these units exchange requests with any delay and in any
order. The pipeline model follows the registers of sections 3.1, 3.2 and 4
edge by edge.

8.1 Models
----------

The two models are described in the following table.

=====================  ======================================================
Model                  Contents
=====================  ======================================================
``queue_messages.m``   The ingress port, the queue manager, the match and the
                       read sequencer are separate units. Slot requests,
                       offers, links, drops, matches, dequeued heads and
                       frees are messages. A unit takes them in the order
                       sent by one other unit and in any order between
                       units. Each slot carries a protocol state
                       (section 8.4), and a message that the state of its
                       slot does not expect stops the check.
``queue_pipeline.m``   One rule firing is one clock edge. The state is the
                       RTL's registers: the ingress port's framing counter,
                       slot register and ready, input register, outcome
                       register and write registers, the free mask and offer
                       register, the head, tail, count and non-empty flag of
                       each queue, the next table, the match register, the
                       read sequencer and the buffer contents. The inputs of
                       each cycle (ingress word, verdict of the checks on a
                       finished cell, grant) are chosen freely.
=====================  ======================================================

8.2 Sizes
---------

Both models hold the smallest buffer in which a slot in hand, a cell being
written and a queued or read cell can meet, and two queues, so that links
and dequeues can fall on one queue or on different ones. A cell of n words
stands for the sixteen of the design. In the pipeline model the ingress port
then takes n + 1 cycles for a cell and a slot lasts n cycles. The runs use
the following sizes.

========================  =====  ======  =====  ========================
Run                       Slots  Queues  Words  Command
========================  =====  ======  =====  ========================
``queue_messages``        3      2       2      ``make -C model``
``queue_pipeline``        3      2       3      ``make -C model``
``queue_messages_large``  4      2       3      ``make -C model large``
``queue_pipeline_large``  4      2       4      ``make -C model large``
========================  =====  ======  =====  ========================

The pipeline model needs three words or more. With two words a read frees a
slot every two cycles, closer together than any cell of the design allows,
and the model then reaches a case that the design cannot (section 8.7).

8.3 Properties
--------------

Every run checks the following properties. A run fails on any error, on a
deadlock, on a cover point that is not reached, and when it runs past its
limit of 300 s.

=====================  ======================================================
Property               Check
=====================  ======================================================
one owner per slot     Each slot is counted once over the free mask, the
                       ingress port's slot and outcome registers, the lists
                       of the queues, the read sequencer and, in the message
                       model, the messages in flight.
first in, first out    The list of each queue, walked from its head, equals
                       a reference queue that is appended at the link and
                       popped at the dequeue.
data                   Each buffer word holds an identity bit of the cell
                       that wrote it, which flips at every start of cell in
                       that slot. A read must find its word written and
                       from its cell. The model clears the words of a
                       freed slot, so a read after the free fails.
bank ports             The bank does not write and read one slot at one
                       edge (pipeline model).
no deadlock            From every reachable state the buffer can drain.
                       The message model also fails on a state without a
                       successor that changes it. In the pipeline model
                       the clock always advances, so the drain property
                       alone covers deadlock there.
reach                  Each cover point in the table below is reached.
=====================  ======================================================

The cover points show that the runs reach the cases in which requests meet.

====================  =======================================================
Model                 Cover points
====================  =======================================================
``queue_pipeline.m``  start of cell, start of cell that cuts a cell, grant
                      that finds no cell, match while word 0 of the head is
                      written, one-cell queue dequeued and linked at one
                      edge, longer queue dequeued and linked at one edge,
                      read free and drop at one edge, read free and take at
                      one edge, drop and take at one edge, start of cell
                      waiting for a slot, one queue holding every slot
``queue_messages.m``  link and match waiting on a one-cell queue, drop and
                      read free waiting together, slot request waiting for a
                      free slot, two links waiting in order, next head
                      dequeued during a read
====================  =======================================================

8.4 Slot states of the message model
-------------------------------------

The message model gives each slot one of the following states. A message
that names a slot in any other state stops the check.

============  ================================  ==============================
State         Entered when                      Next message expected
============  ================================  ==============================
free          reset, drop taken, free taken     offer to the ingress port
offered       the queue manager offers it       taken by the ingress port
in hand       the ingress port takes it         start of cell
filling       start of cell, or a cut           words, a cut, link or drop
linking       link sent                         link taken by the queue
                                                manager
dropping      drop sent                         drop taken by the queue
                                                manager
queued        link taken                        dequeue at the head of its
                                                queue
dequeued      dequeue                           head taken by the read
                                                sequencer
reading       head taken                        words, then the free with the
                                                last word
freeing       free sent                         free taken by the queue
                                                manager
============  ================================  ==============================

8.5 Rules for the RTL
---------------------

Writing the models required the following decisions. Each is a rule that
the RTL must follow. The pipeline model checks rules 1 to 9 at the timing of
section 3, in which word 15 of a cell is transferred in cycle t and
``gnt_slot`` is in cycle 0 of a slot. The message model checks rule 9 for
any delay and assumes rule 10.

#. The offer register is loaded at each edge with the lowest slot of the
   free mask less the slot taken at that edge. A slot freed at an edge is
   offered from the next edge on. The ingress port takes the offer only
   while it holds no slot, which is while ``ing<p>_ready`` is low.
#. At each edge the free mask loses the slot taken and gains the slot of a
   drop and the slot of a read that issued its last address. The logic must
   take all three at once, although the design does not produce them in one
   cycle (section 8.7).
#. A start of cell in mid-cell keeps the slot register. It neither frees
   nor takes a slot.
#. When a queue that holds one cell is dequeued and linked at one edge, head
   and tail both take the new slot, the count stays 1 and the next table is
   not written. With two or more cells the head takes the next pointer of
   the old head, and the next pointer of the old tail takes the new slot.
#. The non-empty flag of a queue is loaded at each edge from the count after
   that edge's link and dequeue. The match reads only these flags, not a
   link of the same edge.
#. A cell linked at edge t + 3 has its word 0 written at edge t + 4, and its
   first read is at edge t + 5 at the earliest. This one edge is the whole
   margin. The word 0 write must not be delayed, and no path may make a
   linked cell eligible for a ``gnt_slot`` earlier than cycle t + 2.
#. The write registers take word 0 only in the cycle after the last word is
   loaded, in which no payload word can arrive.
#. A read frees its slot at the edge at which the bank samples the address
   of its last word (edge 18), and the next dequeue of that buffer is one
   edge later at the earliest.
#. A read sends no free before the address of its last word has been
   issued.
#. The links and drops of one ingress port reach the queue manager in the
   order of their cells.

The message model writes word 0 before it sends the link, because that is
the only order that is safe for any delay. The RTL links one edge before the
write and relies on rule 6 instead.

8.6 Runs
--------

The following runs were made with two checker threads. The seconds are wall
time as the make target prints it, and they vary with the load of the
machine. The state and rule counts of a passing run do not vary.

========================  ===========================  ====  =========  ===========  =======
Run                       Command                      Pass  States     Rules fired  Seconds
========================  ===========================  ====  =========  ===========  =======
``queue_messages``        ``make -C model``            yes   50,320     161,584      1.2
``queue_pipeline``        ``make -C model``            yes   47,426     181,372      2.7
``queue_messages_large``  ``make -C model large``      yes   2,593,952  10,565,088   93.7
``queue_pipeline_large``  ``make -C model large``      yes   1,838,690  7,185,652    113.6
========================  ===========================  ====  =========  ===========  =======

Every cover point of section 8.3 was reached in each passing run, and
``make -C model faults`` reported each of the four seeded faults of
section 8.7 with its expected error.

8.7 Counterexamples and directed tests
--------------------------------------

Each counterexample below comes from a seeded fault or a size that make
reproduces, and ``make -C model faults`` passes only when each seeded fault
is reported with its expected error. The command in the table shows one of
them failing on its own. The following table lists them.

===  ====================================================  =================================  ======================
No.  Command                                               Checker's report                   Test
===  ====================================================  =================================  ======================
1    ``make -C model queue_pipeline FAULT=1``              read of undefined value in         ``test=collisions``
                                                           successor
2    ``make -C model queue_pipeline FAULT=2``              every slot has one owner failed    ``test=errors``
3    ``make -C model queue_pipeline FAULT=3``              write and read meet on one slot    ``test=collisions``
4    ``make -C model queue_messages FAULT=1``              every slot has one owner failed    ``test=capacity``
5    ``make -C model queue_pipeline SET=WORDS=2``          two frees and an allocation at     none
                                                           one edge
===  ====================================================  =================================  ======================

**1. One-cell queue dequeued and linked at one edge.** The fault gives the
queue its new head from the next table, which is finding 6 of the design
review (Wynyard-IM input module: design review, section 1). The queue holds
cell A alone, and the match for it is registered at the edge before cell B
of the same queue is linked. At the edge of the link A is dequeued, and the
head takes the next pointer of A, which was not yet written. In the design
the new slot would be lost. The directed test keeps the queue for
destination d and class c of buffer p at one cell A. Word 15 of cell B, for
the same destination and class, is transferred at port p in cycle 0 of a
slot whose grant for (d, c) picks buffer p, so that B is linked at edge 3 as
A is dequeued. The test repeats this with word 15 in cycles -2 to 2. A must
be sent in that slot and B in the next slot granted (d, c) from buffer p,
both intact, and port p must then accept 32 cells with no grants.

**2. A drop and a read free at one edge.** The fault keeps only the read's
free when both meet. A cell of queue 0 is read, and the cell that follows it
into the buffer fails its checks. Its drop lands on the edge at which the
read frees its slot, the dropped slot is lost, and the checker finds a slot
without an owner. In the design the read frees its slot at edge 18. The
directed test fills buffer p with 31 cells, grants one of them, and sends at
port p a cell with a bad CRC-32 whose word 15 is transferred in cycle 15 of
that slot, so that its drop is at edge 18. The test repeats this with word
15 in cycles 13 to 17. With no further grants, port p must then accept
exactly two more cells.

**3. A cell matched at the edge that links it.** The fault lets the match
see a link of the same edge. The cell is then dequeued at edge t + 4, and
the bank reads word 0 at the edge that writes it. The directed test links a
cell to an empty queue with word 15 in cycle t and sends a grant for it
with ``gnt_slot`` in cycles t + 1, t + 2 and t + 3 in three runs of the
case. The grant in cycle t + 1 must find no cell and be counted, and the
later grants must send the cell with its rewritten header.

**4. A free sent one word early.** The fault sends the read's free with the
address of the word before the last. The checker stops when the slot has two
owners, the read sequencer and the free in flight. In the design a free one
address early can't be seen at the pins, because a freed slot is written
five edges after its offer at the earliest. The nearest directed test keeps
port p full with ``ing<p>_valid`` high and grants one cell, so that the freed
slot is offered, taken and written at once. The cell sent and the cell that
reuses the slot must both arrive intact later, and the bank wrapper's
assertion must hold.

**5. Two frees and an allocation at one edge.** With cells of two words the
pipeline model reaches a drop, a read free and a take at one edge, and the
assertion that forbids this fails. A take at the edge of a drop needs a free
two edges earlier. That free can't be another drop, and at three words or
more it can't be a read, because read frees are then at least three edges
apart. The three therefore can't meet in the design. The free mask takes
them all the same (rule 2). The case listed for three requests in section
6.3 of the interface document can't be produced at the pins, and
counterexample 2 is the nearest case that can.

8.8 What the models leave out
-----------------------------

The models leave out the following. Each item either has no path into the
queue manager's state or is covered by the testbench.

* The other three buffers, the match across buffers and its round-robin
  pointers, and the other links.
* The HEC, the label lookup and the CRC-32. The verdict on a cell is a free
  choice when its last word is in the input register.
* Words without start of cell, which reach the queue manager only as a
  framing count.
* Core reset and test mode.
* The counts of the request entries, the crossbar and the egress ports.
* The grant register at the pins. In the pipeline model the grant arrives
  in the cycle in which the match is computed.
* Slots longer than n cycles. ``gnt_slot`` comes every n cycles, and a slot
  without a grant stands for a longer gap.
* Data other than the identity bit of each cell.
* In the message model, stale non-empty flags. The flags change with the
  queue, and the match has one request outstanding at a time. The pipeline
  model checks the registered flags at their real timing.
* Sixteen words and 32 slots. The reasoning in section 8.7 carries the
  timing results to sixteen words.
