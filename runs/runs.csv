run,date,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001-baseline-place,2026-12-19,place (route estimate),0.266,,,5279,,,36043,committed tree; overflow in north band and write and read channels; ingress logic in the channels
002-channel-limits P1,2026-12-19,place (route estimate),,,,2553,,,,all channels 15%; 13 tracks at adjustment 0.1
002-channel-limits P2,2026-12-19,place (route estimate),,,,2081,,,,graded limits 5 to 20% and density 0.60; 1 track at adjustment 0.1
003-vertical-split Q3,2026-12-19,place (route estimate),,,,1011,,,,south band 32.56 um and write channel 64.8 um; 24 at 0.15/0.15/0.1/0.1
004-first-route,2026-12-20,detailed route,0.878,,0.100,220,6,,,slack after tree and repair; 6 met1 spacing faults at the keep-out edge
005-keepout-write-channel R2,2026-12-20,GDS,0.561,0,0.095,12,0,,,keep-out gap and write channel 71.7 um; extracted slack; sign-off electrical failed on one slew
006-overflow-sources,2026-12-20,global route,,,,12 to 271,,,,trials R3 to R10; repairs inside global route raised 5 tracks to 152
007-overflow-closure R28,2026-12-20,global route,,,,1,,,,keep-out corner limits and row 1 read face on the grid; marker count in the database
008-first-gds,2026-12-20,GDS,0.551,0,0.074,0,0,429645,36552,extracted slack; sign-off slack electrical clocks pass (setup 0.660 hold 0.080); placed and routed netlists equivalent
009-signoff,2026-12-20,sign-off,0.650,0,0.096,0,0,427997,36598,whole sign-off PASS on the frozen design
010-mutants,2026-12-20,sign-off (function checks),,,,,,,,counter tests catch the repeated-write mutant; 19 of 20 control mutants
011-largest-match,2026-12-20,GDS,0.533,0,0.096,0,0,,,largest-match arbiter (32046 synthesized cells); density limit 30% east of C1's upper half; sign-off slack electrical clocks pass
012-review-signoff,2026-12-20,sign-off,0.655,0,0.085,0,0,439906,36565,whole sign-off PASS after the second review; largest match; handshake kept through a core reset
013-closing,2026-12-20,sign-off,0.655,0,0.085,0,0,439906,36565,whole sign-off PASS with the die-area goal; pending list empty; mutant 26 caught by a directed match case; views with their checks
014-release,2026-12-20,sign-off (release),0.655,0,0.085,0,0,439906,36565,release 1.0 from a clean clone of 3174d7f: make signoff with --release; SIGNOFF PASS 31 passed with record
015-eco1,2026-12-20,sign-off (ECO of release 1.1),0.655,0,0.085,45,0,445281,39429,counter stop as an ECO on the routed layout of 1.0: 3704 cells added and 2515 removed and 0 moved; overflow is the incremental global route's and detailed routing cleared it; cells counted in the routed layout; SIGNOFF PASS clos_im_eco1 31 passed with record
016-release,2026-12-20,sign-off (release of 1.0 and 1.1),0.655,0,0.085,45,0,445281,39429,release 1.1 from a clean clone of bf59c04: make signoff with --release; SIGNOFF PASS clos_im 31 passed and clos_im_eco1 32 passed with record; figures of runs 014 and 015
017-grade-baseline,2026-12-20,place and tree (route failed),-1.404,,0.100,9,,,,90 MHz grade: function of release 1.1 synthesized for 11.111 ns on the released floorplan; match -1.404 and CRC -3.883 at placement and +0.525 and +0.408 after the tree's repair; 9 gcell edges over at the keep-out's south edge
018-grade-closure,2026-12-20,sign-off (90 MHz grade),0.070,0,0.094,0,0,448157,39292,no met1/met2 route reserve; port buffers after repair; spare cells (360); tree with release 1.1's families and a looser slew aim; root delays to release 1.1's arrivals; SIGNOFF FAIL clos_im_90mhz 26 passed: bench coverage mutants gatesim fail in the locked bench at 11.111 ns (pending)
019-release,2026-12-20,sign-off (release of 1.0 1.1 and 2.0),0.070,0,0.094,0,0,448157,39292,release run from a clean clone of e0ab938: SIGNOFF PASS clos_im 31 and clos_im_eco1 32 with record (figures of runs 014 and 016); SIGNOFF FAIL clos_im_90mhz 27 passed with record and all 19 goals; bench coverage mutants gatesim fail in the locked bench at 11.111 ns (pending); own checks pass but the grade's slow model check
020-grade-bench,2026-12-21,bench and model checks (90 MHz grade),,,,,,,,grade bench patch: exact core clock edges (+exact_period); watchdogs as simulated time; sweep direction and stray count from the two periods; two cells for every queue in test=capacity (kills mutant 108); sign-off bench gatesim coverage (100%) mutants (30/30 and 19/20) and faults pass at 11.111 ns; same lines as release 1.1's bench at 13.333 ns but the added case; model check at the model's input condition (0.004 ns worst); clock leaf table (worst 3.2 ps headroom)
021-release,2026-12-21,sign-off (release of 1.0 1.1 and 2.0),0.070,0,0.094,0,0,448157,39292,release run from a clean clone of fbd8d21: SIGNOFF PASS clos_im 31 and clos_im_eco1 32 (figures of runs 014 and 016) and SIGNOFF PASS clos_im_90mhz 32 with record and all 19 goals; bench coverage (100%) mutants (30/30 and 19/20) and faults pass at 11.111 ns; own checks of all three pass; clock leaf table rebuilt equal
022-eco2-layout,2026-12-21,metal-only layout (release 2.1),0.064,0,0.093,0,0,448157,39292,release 2.1 on release 2.0's routed layout from five spare cells of one cluster per port with first_q relayed through spare buffers (ports 0 and 3 two each and port 2 its own cluster's buf0 with _46861_/A moved to the relay): 57 nets rerouted and no cell added or moved; router 0 violations and 0 antenna; sign-off frozen routing antenna slack clocks electrical drc and lvs pass (port 2's driver 46.6 of 48.53 fF and 1.416 of 1.486 ns at ss); goals error on the bench and die area figures that the run left out; own checks pass but reset-readback (2.0 bench model)
023-eco2-signoff,2026-12-21,sign-off (release 2.1),0.064,0,0.093,0,0,448157,39292,sign-off of release 2.1 with record on an empty build: first try failed gatesim on the final netlist in the scan case of the flag cases (register pins carry chain data while the chains shift); the bench patch stops the register-pin checks from the shift until the exit's register reset; SIGNOFF PASS clos_im_90mhz_eco2 31 passed with 24 of 24 goals (nets_rerouted 57 and cells added removed moved resized 0) and 3 of 3 faults; clock leaf table of 2.1
024-release,2026-12-21,sign-off (release of 1.0 1.1 2.0 and 2.1),0.064,0,0.093,0,0,448157,39292,release run from a clean clone of 9592f60 in 73 minutes: SIGNOFF PASS clos_im 31 and clos_im_eco1 32 (figures of runs 014 and 016) and clos_im_90mhz 32 (figures of run 021) and clos_im_90mhz_eco2 32 with record and 24 of 24 goals (figures of run 023); own checks of all four pass; clock leaf tables of 2.0 and 2.1 rebuilt equal; final DEFs equal to run 023 build; CI on a clean clone with an empty home folder 8 min 35 s
025-lp-layout,2026-12-21,GDS (release 2.2),0.132,0,0.101,0,0,448963,38429,base layout of release 2.2 with the 16 SRAM macro clocks gated by their chip selects: port buffers and gates fixed at their pins before global placement and port nets kept out of the repairs; spare flops clocked from clk_core before the tree; gates tapped a tree level ahead of their leaves (every macro clock 0.058 to 0.118 ns ahead of the registers' mean at ff) and sized up to sdlclkp_4 on the built tree; root delays clkbuf_16 and clkbuf_4 for the grade's arrival windows; macro input hold +0.358 ns at ff against +0.269 ns in 2.0; slacks from run 026
026-lp-signoff,2026-12-21,sign-off (release 2.2),0.132,0,0.101,0,0,448963,38429,sign-off of release 2.2 with record: SIGNOFF OPEN clos_im_90mhz_lp 27 passed and 21 of 21 goals (power 166.0 mW and macro power 122.3 mW against 185.8 and 143.0 mW); bench test=stored_fault and test=counters with their gate-level runs and coverage and mutants open in tb/pending since the locked bench's SRAM model takes stored-bit faults only at a write clock edge; both gate faults caught; clock leaf table worst 122.4 ps (27.6 ps headroom); own checks pass; a first try on the sdlclkp_1 layout ended in the fault check when other runs took the memory
027-release,2026-12-21,sign-off (release of 1.0 1.1 2.0 2.1 and 2.2),0.132,0,0.101,0,0,448963,38429,release run from a clean clone of c8a839d in 165 minutes: SIGNOFF PASS clos_im 31 and clos_im_eco1 32 and clos_im_90mhz 32 and clos_im_90mhz_eco2 32 with the figures of runs 014 016 021 and 023; SIGNOFF FAIL clos_im_90mhz_lp 28 passed with 21 of 21 goals and the figures of run 026 (failed: bench and gatesim test=stored_fault and test=counters and coverage and mutants on the locked bench SRAM model); own checks of all five pass; tables and pictures rebuilt equal; CI on a clean clone with an empty home folder 14 min 41 s beside it
028-lp-input-slew,2026-12-22,sign-off (release 2.2),0.208,0,0.094,0,0,450049,39096,release 2.2 laid out again with every SRAM signal input pin held to 0.5 ns by the kit set-up's copy of the macro view with pin limits: worst SRAM input 0.401 ns against 1.025 ns (356 of 440 pins over 0.5 ns before); root delays chosen again (buf_12 for clk_core and a clkbuf_4 tree driver behind the clkbuf_4 for clk_reg) after the first route missed three arrival goals and had 6 ct.1_b faults; SIGNOFF PASS clos_im_90mhz_lp 31 with 21 of 21 goals and the locked SRAM model (bench coverage and mutants pass; pending list empty); 165.2 mW; releases 1.0 to 2.1 miss 0.5 ns at their SRAM inputs (1.043 1.061 1.101 and 1.101 ns); CI case of a name that matches nothing fails lp-check-placed
029-release,2026-12-22,sign-off (release of 1.0 1.1 2.0 2.1 and 2.2),0.208,0,0.094,0,0,450049,39096,release run from a clean clone of 35d4c3c in 170 minutes: SIGNOFF PASS clos_im 30 and clos_im_eco1 31 and clos_im_90mhz 31 and clos_im_90mhz_eco2 31 and clos_im_90mhz_lp 31 with record and the figures of runs 014 016 021 023 and 028 (lock not applicable there since the clone stood apart from the locked limits; signoff --only lock on a clone of the same commit beside them passes for all five); own checks of all five pass; tables and pictures rebuilt equal; SRAM input transition table rebuilt equal and its planted-edge case fails; a first try on fd426a9 stopped in release 1.0's finish on a log shared with release 2.2's; CI on a clean clone with an empty home folder 16 min 25 s
