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

4. Review of the 90 MHz grade
=============================

4.1 Findings of the plan's review
---------------------------------

The plan of the 90 MHz grade (specification, section 11) came with five
findings of the plan's own review, numbered 13 to 17 there. The following
table gives them with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P13
     - A free clock tree breaks the drop-in at the ports. The chip balances
       its tree against release 1.1's mean arrivals, and port budgets count
       from the block's own mean, so sign-off cannot see a shift. An ff
       mean 0.097 ns later turns the worst port hold of release 1.1
       (+0.085 ns, ``ing2_data[3]``) into -0.012 ns in the chip.
     - serious
     - The mean arrivals at the port registers stay within 0.05 ns of
       release 1.1's, as goals of the grade's sign-off configuration on
       sign-off's figures (specification 11.3).
     - goals of the grade's sign-off runs (runs 018 and 019)
   * - P14
     - Supply pins are not compared. Sign-off's ``pins`` item covers signal
       pins only, and a grid with VDD first in each 27.20 um pitch passes
       it and shorts every chip VDD strap to VSS.
     - serious
     - The met5 supply pins (nets, pitch, offset, width) are kept and
       compared with release 1.1's abstract by the project's own check.
     - ``make views-compare-abstract`` and its bad copies (a moved strap,
       VDD and VSS swapped, a moved signal pin) in
       ``make views-compare-abstract-cases``
   * - P15
     - The useful-skew answer had the wrong sign. The grant register
       arrives late (2.841 ns against 2.505 ns at the match register), so a
       later clock adds to the loss. An earlier one helps, but port
       registers are held within 0.5 ns of the mean, and the match
       registers cannot go later with +0.14 ns on match-to-heads.
     - serious
     - The plan says an earlier clock at the grant registers, capped, and
       that skew alone cannot close the path.
     - first placement at 90 MHz with the class table (run 017); the grade
       closed with no skew at the grant registers (run 018)
   * - P16
     - The scan ports keep a 10 ns budget in mode ``func``. At 11.111 ns a
       scan-out path gets 0.711 ns against about 0.85 ns of clock-to-output
       and output buffer at ss.
     - serious
     - The specification's own budgets (ready, scan ports in ``func``)
       are derived again for 11.111 ns: 6.09 ns and 8.34 ns.
     - sign-off timing of the grade (output ports +0.470 ns on the flow's
       extraction, run 018)
   * - P17
     - The locked 3% drop would let the grade take the share that release
       1.1's integration notes left to the chip (2.93%).
     - moderate
     - Not adopted as a tighter limit, since 3% per rail is the
       specification's limit for this block. The integration notes give
       the grade's drop and the share left to the chip.
     - integration notes, section 11

4.2 Review of the grade's plan
------------------------------

A reviewer who had no part in the plan read the requirements and section
11 of the specification only, and worked each suspected fault as a case
with numbers. The following table gives the findings, what was done, and
the test or run that covers each. Findings that rest on figures the two
documents did not give are marked as examples in the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - G1
     - Section 11.4 offered an earlier clock at the grant registers of
       about 0.8 ns. They are port registers, held within 0.5 ns of the
       mean, and at 0.5 ns the match would still be 1.07 ns short. Moving
       them also moves the mean that the chip balances against.
     - serious
     - Fixed in the plan: the cap is the sign-off limit of 0.5 ns, and
       skew is not counted on. The grade closed without skew at the grant
       registers, with the tree bounded to 0.1 ns of skew.
     - clocks check and the arrival goals (runs 018 and 019)
   * - G2
     - Nothing showed that the grade keeps release 1.1's cycle behaviour.
       The bench allows a grant latency of up to 7 cycles, and a grade
       patch that added a register stage after the grant registers would
       pass it.
     - serious
     - The grade carries no RTL patch: its RTL is release 1.1's, which the
       design description of the grade names file by file, so every
       netlist is proved against release 1.1's RTL. The grade's sign-off
       configuration holds the measured grant latency to exactly 6 cycles
       as goals.
     - equivalence of every netlist of the grade, latency goals (runs 018
       and 019)
   * - G3
     - Logic moved behind a port register could change its value in reset,
       such as a ready output that is high while the queue manager is in
       reset.
     - moderate
     - Not applicable: no logic moved across the port registers. The rule
       stands in the plan for a later change.
     - four-state reset check and both reset runs on the grade's copy
   * - G4
     - Logic computed a cycle early from the registers' outputs misses a
       queue that becomes non-empty at the edge of the grant.
     - moderate
     - The plan now states that a term computed early takes the next
       state of the queues. The grade computes nothing early.
     - not applicable to release 2.0
   * - G5
     - The 0.05 ns arrival window is safe only where every port keeps at
       least 0.05 ns of its own slack.
     - moderate
     - Fixed: goals hold the grade's worst setup and hold slack, ports
       included, to 0.05 ns or more at every corner.
     - goals of the grade's sign-off runs
   * - G6
     - Budgets times 75/90 assume that the chip's wires between blocks
       shrink with the period. An interface that was exactly closed at
       75 MHz with 1.6 ns of chip wire would be 0.2 ns short (example).
     - moderate
     - Not adopted in the block: the budgets are the locked limits of the
       grade. The integration notes ask the chip to time each interface
       with its own wires at 11.111 ns.
     - integration notes, section 11
   * - G7
     - The grade seemed to have no locked limits file, so every scaled
       budget would fail against the 75 MHz limits.
     - moderate
     - Not a fault: the grade's locked limits file holds the period and the
       scaled budgets, and its configuration includes it.
     - lock check of the grade's sign-off runs
   * - G8
     - The drop limit is not split between block and chip, and the chip's
       grid current rises by 90/75 without any wire moving.
     - moderate
     - As P17: the 3% limit stands. The integration notes give the grade's
       drop and current, so that the chip reruns its own drop.
     - integration notes, section 11
   * - G9
     - No check tied the grade's abstract to release 1.1's, so a pin one
       track off would pass every check of the grade.
     - moderate
     - Fixed as P14, with a frozen table against release 1.1's routed
       layout keeping ports, pins, pin order and outline.
     - frozen check; ``make views-compare-abstract``
   * - G10
     - The outline is fixed and no area budget was given, so delay-mapped
       synthesis could push the utilization past the floorplan's target.
     - moderate
     - The synthesized and placed cell counts and the utilization of the
       grade are recorded beside release 1.1's and held by the floorplan
       check.
     - ``make flow-check`` (CI) and runs 017 and 018
   * - G11
     - The SRAM-based slacks in the class table were not marked as
       estimates.
     - minor
     - Fixed in the plan.
     - specification 11.4
   * - G12
     - The plan did not say whether hold (min) budgets are scaled.
     - minor
     - Fixed in the plan: every -min budget keeps its 75 MHz value of 0.
     - sign-off's sdc check
   * - G13
     - A grade change in a file that both grades share would change the
       75 MHz rebuild.
     - minor
     - Every setting of the grade stands in its own files (constraints
       folder, flow settings and hooks), which read the shared ones.
     - record check of releases 1.0 and 1.1 in the release run
   * - G14
     - Placing spare cells "after global placement" did not by itself keep
       the spare flops out of the chains, since the chains are stitched
       after a first global placement.
     - minor
     - Fixed in the plan: the chains are stitched after the first global
       placement, the spares are added after the second, and the spare
       flop is a plain flop with reset.
     - ``make flow-spares`` (no spare on a chain) and the scan shift
       simulation of every chain

5. Review of release 2.2
========================

A reviewer read the requirements and the whole plan, with the SRAM macro's
views and release 2.0's clock leaf table, and worked cases through section
13 of the specification. No serious fault was found, and no requirement
was eased. The following table gives the findings, what was done, and the
test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - L1
     - A 135 ps clock slew bar does not give the spare-flop room it was
       set for. Of release 2.0's 304 ungated ``clk_core`` leaves, 91 pass
       150 ps with a flop of the nearest cluster hung on them, and 90 of
       those were already at or below 135 ps
       (``clknet_leaf_55_clk_core``, a ``buf_4``, goes from 81.3 ps to
       206.7 ps with a cluster 163 um away).
     - moderate
     - The slew bar is dropped. Every spare flop's clock pin joins an
       ungated ``clk_core`` leaf before the tree is built, with its data
       tied and its reset held off, so the tree balances and times it and
       a later metal-only change keeps the tree whole.
     - sign-off clocks and slack of release 2.2 with the 36 spare flops as
       sinks (run 026); the spare check's cases of a spare flop on a gated
       leaf and with a tied clock (``make own-checks-lp``)
   * - L2
     - The plan had the direction of the macro input hold wrong. A gated
       macro clock that arrives late cuts both the half-cycle read capture
       and hold at the macro's address, data and select pins. The address
       and write buses kept +0.269 ns of hold at ff (run 018), so a macro
       clock more than about 0.2 ns later at ff fails the 0.05 ns goal.
     - moderate
     - Window stated (specification, section 13.3). The tree taps each
       gate a level ahead of its leaf, so that every macro clock arrives
       before the registers' mean, and macro input hold at ff is named as
       the binding check.
     - ``make lp-bank-timing`` (``doc/sram_clocks_2.2.csv``: read capture,
       macro input hold and gate enable of all eight banks at ss and ff,
       beside release 2.0's)
   * - L3
     - The enabled clock-pin rate was overstated. A buffer cannot be read
       more often than it is written, so at most 1.88 of four pins are
       enabled (47.1%), not 1.94, and the clock-pin share is at most
       13.0 mW (171.2 mW and 128.4 mW expected).
     - minor
     - Figures corrected in the plan. The power run's enabled share of
       each macro clock pin is compared with the bench's own count.
     - ``make lp-power`` (``doc/power_2.2.csv``) beside ``make
       lp-gate-activity``

The reviewer found the following sound: the Liberty's 9.589 pJ per clock
edge under every select, 27.6 mW for the 16 pins at 90 MHz and 115.2 mW of
assumed macro power, consistent with 143.0 mW of 185.8 mW; reads and
writes cycle by cycle with gated clocks, a bank switch at a cell boundary,
and the held macro output, which always comes with ``read_valid`` low; the
two fault patches, which fail the bench; scan shift with the selects held
off, capture with the gates closed, the exit from test mode, and a core
reset in mid-traffic, which cannot cut a clock pulse because the gate's
latch is closed while the clock is high; the gate enable's setup of about
+2.2 ns at ss; room for the port buffers within 50 um on each edge; the
spare reach of 200 um with release 2.0's recipe; and every drop-in item.
