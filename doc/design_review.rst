.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan's review and their fixes
.. ----------------------------------------------------------------------------

=========================================
Wynyard-IM input module: design review
=========================================

1. Findings
===========

The plan of the input module was reviewed against the requirements before
design work began. The review worked concrete cases through the plan, and
each finding below was shown by a failing case, checked against the SRAM
views and the plan, and fixed in the plan. No requirement was eased. Section
numbers refer to the specification (Wynyard-IM input module: specification)
and to the interface document (Wynyard-IM input module: interface).

The findings, their fixes and the test or run that covers each are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The outgoing label was not stored. Word 0 was written as received,
       with the incoming label, and only the destination and class
       survived as the queue index, so the egress port had no outgoing
       label to write. A second lookup at send time could return an entry
       rewritten while the cell waited.
     - serious
     - The ingress port holds word 0 until its lookup completes and writes
       it with the outgoing label and a fresh HEC in the cycle that the
       17-cycle cell period leaves free. The egress port checks the stored
       HEC and CRC-32 and rewrites destination, class and HEC
       (specification 3.1, interface 4.2 and 5.3).
     - ``test=label_rewrite``, ``test=stored_fault``
   * - 2
     - There was no framing rule. A start of cell at word 9 of the cell
       that held the last free slot left that slot never freed, and a core
       reset after word 6 left the port nine words out of phase, so that
       every later cell failed its HEC.
     - serious
     - The port frames on start of cell. A start of cell in mid-cell ends
       the cut cell as a framing error and passes its slot to the new cell.
       Words without start of cell where a cell should begin are
       discarded. Both cases are counted (interface 4.3).
     - ``test=framing``, ``test=core_reset``, each checking a capacity of
       32 cells afterwards
   * - 3
     - The east band below the keep-out was enclosed by the quarter-turned
       macro field. Its only connections to the north band were a 7.9 um
       gap and the 60 um channels between macros, which needed 567 of
       their 619 tracks.
     - serious
     - The macros stand in a 3 x 3 grid without its northeast place, with
       column C below the keep-out. The east region joins the rest of the
       block through the read channel and the space above column C
       (specification 7).
     - track budget per channel (specification 7), global routing with no
       overflow, CI's check of the placed design
   * - 4
     - Quarter-turned macros had horizontal met4 supply bars, parallel to
       the met5 straps, so no regular strap pattern could reach them and
       CI's unconnected-supply check would fail.
     - serious
     - Macros take the orientations N, FS, FN and S only, so the met5
       straps cross their vertical met4 bars.
     - CI's check of the placed design (macro orientation) and its
       unconnected-supply check, signoff's grid and macros checks
   * - 5
     - The macro's address pins are not on its data faces. The read address
       uses the east face and the east end of the write-data face, and the
       write address uses the west face.
     - moderate
     - A map of pin faces from the LEF sets the channel sizes and the
       placement of the read-address and write-address registers.
     - track budget per channel (specification 7), global routing with no
       overflow
   * - 6
     - A queue that held one cell and was dequeued and linked at the same
       edge lost the new cell. The head took a stale next pointer, the new
       slot (slot 9 in the case worked) leaked, and the capacity fell to
       31.
     - moderate
     - Head and tail both take the new slot (specification 4 and
       section 8.5, rule 4). The pipeline model applies every event of a
       cycle at one edge.
     - ``make -C model`` (``queue_pipeline``, and seeded fault 1 with
       ``make -C model faults``), ``test=collisions``
   * - 7
     - Two frees and one allocation could land on one free list in the
       same cycle (a dropped cell and a completed read while a new cell
       starts), and a slot was lost.
     - moderate
     - A free mask of 32 bits takes two frees and one allocation in a
       cycle. The pipeline model shows that with the slot in hand a drop
       and a read free do meet in one cycle, but not together with an
       allocation (specification 8.7).
     - ``make -C model`` (``queue_pipeline``, and seeded fault 2 with
       ``make -C model faults``), ``test=errors`` with CRC-32 errors under
       full load and a capacity of 32 cells afterwards
   * - 8
     - Request entries sent in slot cycles 0 to 2 could not leave out the
       slot's own match, so a central module could grant a cell already
       taken and leave a link idle.
     - moderate
     - The entries go out in slot cycles 3 to 18, from the counts less the
       registered match (interface 5.5).
     - ``test=workload``, ``test=random``, which compare every entry with
       the reference model in its cycle
   * - 9
     - The crossbar select, taken from the match register, changed before
       the last two words of the current cell, so words 14 and 15 came
       from the next slot's buffer.
     - moderate
     - The crossbar and the link valid take their selection from registers
       of their own, loaded two cycles after the match (specification 3.2).
     - ``test=workload``, with a link moving between buffers in
       consecutive slots
   * - 10
     - Leaving test mode without a reset ran the block from the scanned
       state. Free and queued slots overlapped, and SRAM writes could fire.
     - moderate
     - The pin resets clear the synchronizer flops in every mode. Both
       resets are asserted before ``test_mode`` falls and held for four
       cycles of their own clock after it (interface 9).
     - scan shift simulation with the test-mode exit sequence, followed by
       a functional run
   * - 11
     - The north band of the first floorplan held 28,100 of 34,400 cells,
       at about 69% after repair, while the channels were nearly empty.
     - moderate
     - Logic is split between the west band and the east region, and
       placement density is planned per region and kept at 65% or less.
     - CI's check of the placed design (utilization), global routing with
       no overflow
   * - 12
     - The 32-bit counters wrap only after about 900 s of traffic, so the
       wrap could not be tested, and a counter write that met an increment
       had no stated outcome.
     - minor
     - Counters can be written, a write wins over an increment in the same
       cycle, and counters wrap modulo 2^32 (interface 6.3 and 7.2).
     - ``test=counters``, which presets a counter to 0xFFFF_FFFE

2. Cases found sound
====================

The review also worked the following cases through the plan and found no
fault in them.

* the limit of 32 cells per buffer with a registered ready
* slot reuse against the two SRAM ports, and back-to-back slots on one
  buffer
* the grant-to-link latency of 6 cycles
* the field widths of the request port
* label misses at 32 and at 128 label entries, and the register map at
  4 x 128 entries
* the free area and outline figures, and the pins per edge
* the half-cycle read with the typical-only SRAM model derated by 10%,
  which leaves about 5.4 ns
* the link output budget
* 12 mW per macro for the power grid, against the 2.9 mW that the macro's
  Liberty gives at 75 MHz

3. Second review
================

A second review of the plan, made after the first layout, worked three more
cases through it. Each was then tested on the design as it stood, with the
directed test named below, before any change. The following table gives the
cases, what the design did, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 34 24 38

   * - No.
     - Case
     - Design as it stood
     - Outcome and test
   * - 13
     - The match served links 0 to 3 in order, each taking the next buffer
       in its round-robin order. With queue (5, 0) in buffers 0 and 1 and
       queue (2, 0) in buffer 0 only, link 0 granted (5, 0) took buffer 0,
       and link 1 granted (2, 0) then found no cell, although link 0 could
       have read buffer 1. The plan left the link order and the pointer
       update unstated, so the RTL and the reference model could disagree.
     - failed: the grant was counted as finding no cell
     - Fixed. The match is the largest one over the slot's grants, decided
       link by link in round-robin order, and a link that takes no buffer
       keeps its position (interface 5.1, specification 3.3). The arbiter
       still matches in one cycle and is proved equal to the link-by-link
       rule. ``test=collisions`` runs this case and others that only a
       reassignment serves in full, and ties that the round-robin
       positions decide.
   * - 14
     - A register reset that clears the register side's address and data
       while the core copies them could write mixed bits to a wrong label
       entry, and a core reset that clears the read data while its
       completion crosses could acknowledge a read with zeros.
     - held for a register reset and for the read data, which cross in
       registers without reset. Failed for a core reset: it cleared the
       done level while the request was still high, the core repeated the
       acknowledged access after the release, and the repeat's done level
       acknowledged the next access with the wrong data or lost its write.
     - Fixed. The core side's request synchronizer and done level have no
       reset, so the done level falls only after the core has seen the
       request fall (specification 6). Interface 8 states the outcomes: an
       interrupted write changes only its own register, and a read returns
       a value that the register held. ``test=reg_reset`` sweeps a register
       reset across a label write in core-cycle steps, and
       ``test=core_reset`` sweeps a core reset across reads and writes in
       quarter-cycle steps.
   * - 15
     - The handshake did not say whether ``reg_req`` must fall between
       accesses. A requester that keeps it high and presents the next
       access after ``reg_ack`` could hang a four-phase port, or have the
       next write lost.
     - held outside resets. The specification required the requester to
       drop ``reg_req``, which the plan did not, and the core-reset window
       of case 14 acknowledged accesses that were not open.
     - Fixed. ``reg_ack`` ends exactly one access, and ``reg_req`` high in
       any later cycle starts the next (interface 7.1). The fix of case 14
       keeps the acknowledge cycle from starting an access. Every register
       access of the bench now either keeps ``reg_req`` high into the next
       one or drops it, at random, and ``test=counters`` makes 24 accesses
       back to back.
