Chip rework after the first sign-off run
========================================

The chip's whole sign-off run ptr_full_1 left six checks open. This record covers the runs that chose the changes for the next pass: two RTL changes in the cluster unit, a clock pad buffer, gaps between abutting macros, the test_mode net's repair and a reworked ECO.

Selection path in the RTL
-------------------------

At sign-off the worst setup path ran from ``r_below_older`` through the charge comparison that picks the best member to all 32 entries' 36 field bits and back through an AND-OR tree to ``s_fields``, 1.2 mm across the west logic column, with a buf_1 fanout buffer at 366 fF in it (-1.755 ns). Two forms of the RTL were synthesized and taken through placement, the clock trees and global routing, each with the frozen flow:

- form A gathers each side's member fields from the registered picks while the comparison runs, and the decision then selects one of three 36-bit words;
- form B selects the 32 pick flags first, so that the decision drives 32 gates instead of 1,152.

Both were proved equal to the frozen RTL with a sequential equivalence check in Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``), which reports 36 unproven cells on a form with the two sides swapped. Unplaced, with no wire, the frozen netlist's selection path took 5.34 ns, form A's 4.50 ns and form B's 5.10 ns, since synthesis flattens form B back into much the same logic.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Logic cells (um2, no buffers)
     - Setup ns (slow)
     - TNS ns
     - Hold ns (fast)
   * - chip_groute_10
     - frozen
     - 25,461 (434,623)
     - -1.665
     - not kept
     - not kept
   * - chip_groute_d
     - form A
     - 27,244 (450,187)
     - -1.462
     - -35.67
     - -0.108
   * - chip_groute_e
     - form B
     - 25,498 (435,421)
     - -3.094
     - -42.76
     - -0.276
   * - chip_groute_d2
     - form A, clock pad buffer
     - 27,244 (450,187)
     - -1.413
     - -31.15
     - -0.055
   * - chip_groute_f
     - form A, mask kept step by step, clock pad buffer
     - 27,381 (450,349)
     - -1.404
     - -19.00
     - -0.026

Setup and hold are the flow's global-route timing (``flow/chip/stage_timing.tcl``, one corner a session). In chip_groute_d the selection path had left the top of the list (``s_fields`` -0.25 ns), and the worst path ran from the output queue's room flag through a 26-stage chain of and2 cells to ``before_oldest``: synthesis had mapped the five-level prefix OR of the head, which the frozen RTL had introduced for the same reason, back into a ripple. The mask of entries before the oldest is now kept step by step with the head (a shift in and a wrap), and an assertion in the RTL checks it against the oldest entry in every simulation; the cluster unit's test fails on a form without the wrap. Form A with that change is the RTL of the next pass; its function checks pass (bench 18 of 18, coverage, mutants), and the latency stays at 10 cycles in every lane.

Clock pad buffer
----------------

In chip_groute_d the clk pad's core pin drove the tree builder's 1 mm wire to the tree roots at 0.431 pF and 1.16 ns of slew, and the buffer at the wire's end took 1.43 ns; the early trunk to the lanes and the cluster unit leaves the pad directly and did not see that delay, so paths from the chip's flops into the cluster unit lost it as skew. A buf_16 under the pad now takes over the pad's net (``flow/chip/cts.tcl``): in chip_groute_d2 the pad drives 40 fF at 0.14 ns and the wire's end buffer takes 0.85 ns.

What stays at global route
--------------------------

In chip_groute_f, 57 endpoints miss setup. The worst is inside the calibration unit, a 16 by 6 multiplication and a three-operand subtraction in one cycle, mapped to about 45 levels (-1.404 ns); then paths inside the cluster unit from its arrival register (``q_*``) and window registers to the ghost and seed checks (-0.6 to -1.0 ns), and from the configuration unit's window registers into the cluster unit (-0.48 ns). These paths met timing or were not at the top in the frozen netlist's runs; synthesis maps the chip's flat logic anew with each change.

The next pass, run chip_f
-------------------------

Run chip_f took form A with the kept mask, the clock pad buffer, the macro gaps, the test_mode repair and the reworked ECO from synthesis to the ECO's final database (``make chip-final``, build folder build/chip_f). Detailed routing took 98 minutes and ended clean; its extracted setup was -2.01 ns (TNS -54.7), hold -0.61 ns. The ECO's first form stopped in its antenna round with DRT-0352: repair_antennas routes the diode nets without ``-allow_congestion``, and the detailed router refuses guides from a congested route. A fresh global route with ``-allow_congestion`` now follows each antenna repair (``flow/chip/eco.tcl``, ``flow/chip/route_opens.tcl``), and the second form ran through; its repair estimate ended at -0.152 ns before routing its edits.

The flow's extraction of 9_final then gave setup -4.059 ns (TNS -37.9 ns) at the slow corner and hold -0.052 ns at the fast one; shift mode met setup. The worst path runs from an entry's field flop to ``q_seed_ghost`` through a nand4_1 and a nor4_2 that each drive about 0.17 pF at 2.6 to 3.0 ns of slew, although their loads lie 30 um and 155 um away: their nets were routed with long detours in one of the ECO's later route steps. This was found at the end of the session and not traced further; the pass has had no GDS or sign-off run, and the last whole sign-off run remains ptr_full_1 on the frozen RTL.

Detours in the ECO's routes
---------------------------

The nets of chip_f's worst path were traced through the stage databases by their DEF wiring (the length of every segment against the span of the net's cells). In 8_route the nor4_2's net ran 230 um for a span of 157 um; in the ECO's func round it ran from x 345 um to x 692 um and back, about 900 um, and it kept that wiring to 9_final. The round had rerouted 1,748 nets, 82 of them longer than twice their span plus 50 um (65 mm of excess wire), and 79 of its 814 new nets the same, among them clock split nets of 282 um span routed over 2,456 um. The global router counts the routed wires as obstacles: its congestion report shows gcells of two to four free tracks in the west logic column, and the incremental route finished with 57 overflows.

Three ways of routing the ECO's nets were tried on chip_f's routed database, each in its own run of the func round:

.. list-table::
   :header-rows: 1

   * - Run
     - Guides of the rerouted nets
     - Result
   * - chip_f_eco_fresh
     - the incremental route, then a fresh global route of every net
     - 287 rerouted nets longer than twice their span plus 50 um (288 mm of excess wire); stopped after the func round
   * - chip_f_eco_box
     - the incremental route, then guides over each net's pin box, widened by two gcells, on every layer
     - the detailed router still had 2,325 violations after five passes (25 minutes); stopped
   * - chip_f_eco_i0
     - the incremental route with no reserve on any layer (the global-route stage keeps 0.2 and 0.1)
     - overflow 26; 77 rerouted nets over twice their span plus 50 um (58 mm); routed clean, three antenna rounds; setup -2.50 ns, TNS -13.9 ns by the flow's extraction after the func round

The third is the ECO's form now (``flow/chip/eco.tcl``). It removes few detours: the worst path after its func round runs from an entry's field flop to ``q_seed_ghost`` through a chain of a22oi_1 and o21ai_1 cells at 0.3 to 0.6 ns each. The ECO's own repair estimate does not see these wires until the next extraction, which is the weakness that remains.

Rebuffer chains at global route (run chip_g)
--------------------------------------------

chip_f's worst path at global route (-1.404 ns, calibration unit) held 40 buf_1 rebuffer cells in a row, 4.8 ns, strung by the global-route stage's setup repair. Placement and the clock-tree stage already removed such chains; the global-route stage now does too, through one shared procedure (``flow/chip/rebuffer_chains.tcl``). Run chip_g repeated chip_f from placement with that change: 153 chained buffers went, and global route gave setup -0.892 ns (TNS -17.26 ns) at the slow corner and hold -0.026 ns at the fast one. Its worst paths are the cluster unit's ghost and seed checks, about 60 gates deep, launched from the arrival registers 1.1 ns later than the capturing entry flops are clocked (the arrival registers hang behind a second clock gate on a leaf of the entry-fill tree).

chip_g's detailed routing ended its first pass clean after 47 minutes; the antenna round then put in 426 diodes, and the second pass stayed near 90 violations (shorts and spacing on Metal2, most of them against VDD in the configuration unit near x 900 to 920 um, y 1,660 to 1,730 um) for four slow passes of 25 minutes each. It reached 3 violations at 19:39 of the session, too late for an ECO, GDS and sign-off run in the session, so the sign-off run below is on chip_f.

The chip's sign-off run on the current RTL (ptr_full_2)
-------------------------------------------------------

chip_f's routed database went through the ECO in its present form (func round chip_f_eco_i0, then the shift round and the open-net routing) to run chip_final_f2, whose flow extraction gives setup -2.480 ns (TNS -16.6 ns) at the slow corner and hold +0.031 ns at the fast one, with shift met. Its GDS passed the density deck whole (GDS FINISH PASS), so ``flow/chip.mk`` now stops on any density marker. Whole sign-off run ptr_full_2 (``signoff run signoff/tully_ptr.toml --out build/signoff/ptr -j 12 --record``, about 53 minutes) ends SIGNOFF FAIL:

- pass (24): lock, design, size, placement, structure, antenna, crossings, grid, equiv, parasitics, corners, constrained, sdc, exceptions, lvs, bench, coverage, macros, power (78.56 mW), ir, mutants, gatesim (24 of 24), levels, goals;
- open, each in ``signoff/pending``: slack (setup -2.302 ns, 19 of 11,060 endpoints, -11.36 ns in all, from entry 24's field flops and the window registers to ``q_seed_ghost``, ``q_above`` and ``q_below``; hold met), electrical (26 pins at the slow corner), clocks (50 of 5,000 clock pins over 150 ps at the typical corner, up to 574 ps), drc (one M2.b at (1224.96, 2000.29) um; the density windows and well markers of ptr_full_1 are gone), routing (the bond pads on TopMetal2, a limit that misstates the requirements);
- fail: rtl. 350 registers' next states differ, all in the cluster unit's pick, used-entry, ghost and join logic, and 6 SRAM inputs. Synthesis merged ``u_cluster.before_oldest[0]`` into ``u_cluster.oldest_mark[0]`` (the netlist's flop of that name drives the net ``u_cluster.before_oldest[0]``): both reset to 0, load on a leaving entry, and load the same value, so they are equal in every state that reset reaches but not in the check's free start states. A run of the check alone with a ``[[retimed]]`` entry for the bit (rtl_check) gave the same 350 registers, so the entry was not kept. The row in ``signoff/pending`` lists the miss.

The project's own checks on chip_final_f2 and ptr_full_2: OUTLINE PASS (core 1723.68 x 2585.52 um, 56.66% after the trees, repair and ECO), SCAN PASS (5,057 and 5,056 cycles), IR PASS (VDD 0.296%, VSS 0.200% combined), PADS PASS (7.9 mA per core supply pad of 747), FLAT FAIL on setup only (-2.302 ns, equal to sign-off; ``flat_timing_final_f2.rst``).

A pass from an empty build (run chip_h)
---------------------------------------

The next session's machine held no build folder, so both levels were rebuilt from the committed files, stage by stage with the make targets that ``make signoff`` calls (lane, then the chip), with three changes:

- the cluster unit's before-oldest mask takes bit 0 from the mark of entry 0 (the reason is ptr_full_2's rtl report, above); the core unit tests (124 of 124) and the chip's function checks pass on it (run function_ptr_h: bench 18 of 18, coverage 99.29% of lines and 97.81% of branches, mutants 26 of 30 and 15 of 20 control mutants);
- placement puts each synchronizer's second stage beside its first: after global placement the configuration unit's receive-link toggles had their second stages 665 um from their first (the net that ptr_full_2 found at 403 fF); 51 synchronizers were paired;
- the global-route stage places antenna diodes on the global routes before detailed routing, and keeps buffer removal out of its incremental route (below).

The lane's rebuild (``make lane-gds lane-views lane-picture``, about 25 minutes) gave the same layout picture, and its whole sign-off run lane_full_6 gave SIGNOFF PASS with the figures of lane_full_5 (setup +0.305 ns, hold +0.037 ns, 2.503 mW); its run took 115 minutes at -j 4, most of it in compiling the gate-level benches.

The chip's stages, each judged by the flow's own timing at the slow corner (setup) and the fast one (hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement (chip_place_h)
     - ideal clocks: setup -3.67 ns, TNS -34.65 ns, the placement estimate before the trees
   * - clock trees with repair (chip_cts_h)
     - setup -0.47 ns, TNS -2.53 ns, hold +0.04 ns (placement parasitics); the cluster unit's gated trees end 4.2 to 4.4 ns down the tree, the ungated flops at 3.92 ns
   * - global route with repair (chip_groute_h)
     - setup -1.313 ns (TNS -18.83 ns), hold -0.111 ns, no overflow; 268 antenna diodes placed on the global routes
   * - detailed route (chip_route_h)
     - three router runs in 151 minutes at twelve threads: the first from 46,821 violations to none in 14 passes (81 minutes), a second after 292 antenna diodes, a third after one more; routed clean, no antenna violation left; flow extraction: setup -2.071 ns (TNS -59.90 ns), hold -0.248 ns

Two global-route runs stopped with GRT-0228 (a horizontal edge usage of 65535, then 65534: a count taken below zero) in the incremental route's update: once in the setup pass after the rebuffer chains' removal, once in the update after a setup repair that had removed 13 buffers. chip_g, with the same script, had not stopped. The setup repair inside the incremental route now keeps its buffers (``-skip_buffer_removal``), the chains are removed between two incremental rounds with a fresh global route, and should an update still stop on that error, a fresh global route stands in and the log says so; the third run went through without it.

The worst path at global route is inside the calibration unit of link B, from ``hit_1_charge[5]`` to ``hit_time[22]`` (the multiplication and three-operand subtraction of one cycle): two xnor2_1 cells drive 81 fF and 63 fF at 1.05 and 0.92 ns of slew, 2.1 ns of the path, and the last setup pass, which may not buffer, did not mend them. The cluster unit's window and ghost paths follow (``window_high[23]``, ``ev_ghost``).

The diodes placed on the global routes did not end the antenna rounds: after the first detailed route (81 minutes at twelve threads, 46,821 violations after the first pass, none after the fourteenth) the antenna check found 160 nets, and 292 more diodes went in, so the router ran a second time. Its last violations sat in the cluster unit at x 620 to 700 um, y 1,540 to 1,680 um, Metal2 shorts and spacing between entry field nets and repair nets. A larger margin on the global routes' antenna ratio is the next step; it was not tried here.

The flow's extraction of chip_h's routes gives setup -2.071 ns (TNS -59.90 ns) at the slow corner and hold -0.248 ns at the fast one, close to chip_f's routes (-2.01 ns, TNS -54.7 ns, hold -0.61 ns); shift meets setup. The worst path again runs from an entry's field flop (``g_entry[23].fields[1]``) to ``q_seed_ghost``, ``q_above[23]`` and ``q_below[23]``, through a chain of a22oi, a221oi and o21ai cells in which two o21ai_1 cells drive 106 fF and 49 fF at 1.58 and 0.77 ns of slew (2.4 ns of the path). These are the weak drivers that the ECO's func round sizes and buffers. The ECO (``make chip-final``) was started on these routes. Its func round put 705 buffers on weak drivers, input pads and clock nets, and its repair ended at an estimate of -0.820 ns setup and +0.030 ns hold (144 hold buffers) on the extracted wires, before routing its 1,666 touched nets. That route started from 15,169 router violations; the ECO's finish, a new stage after it and the sign-off run follow.

ECO, detours and sign-off of chip_h (runs chip_final_h, chip_detours_h, ptr_full_3)
------------------------------------------------------------------------------------

The ECO (``make chip-final``) on chip_route_h took 2 hours 20 minutes at twelve threads. Its func round (69 minutes) put 182 buffers on weak drivers, 23 on input pads and 500 on clock nets, resized 79 cells, added 60 repair buffers and 144 hold buffers, and routed 1,666 nets again: the router went from 15,169 violations to none, then two antenna rounds (16 and 8 diodes) each took it through a fresh global route and back to none. The shift round (63 minutes) added 12 hold buffers (shift hold -0.29 ns before it) and routed 140 nets, with one antenna round of 6 diodes. The flow's extraction of the result (run chip_final_h, 9_final of the ECO as it stood) gave setup -3.179 ns (TNS -26.38 ns) at the slow corner, hold +0.019 ns slow and +0.021 ns fast, shift met: TNS fell from -59.90 ns, but the worst path lost 1.1 ns against the routed database.

That worst path runs from ``g_entry[0].fields[2]`` to ``q_seed_ghost``; on it an o21ai_1 (``_42065_``) drives 269 fF at 2.58 ns of slew into a two-pin net of 63 um span, 2.1 ns of the path. In 8_route the same net carried 17.5 fF (the flow's extracted SPEF at the slow corner), after the func round 262 fF: the round had upsized its load (nand2_1 to nand2_2), so the net lost its wires, and the round's incremental route, which counts the routed wires as obstacles, sent it round the congested west logic column. Of the nets on the 50 failing paths, 13 had wire capacitance for more than twice their span plus 50 um.

A new stage after the open-net routing (``flow/chip/detours.tcl``, database 9_opens to 9_final) takes those nets off their wires, from the extracted routes of 9_opens, and routes them again after a fresh global route, in which the routed wires are not obstacles; the detailed router keeps every other wire. Run chip_detours_h: 13 nets, the router from 637 violations to none in five passes, no antenna violation, 14 minutes. The flow's extraction then gives setup -1.400 ns (TNS -21.72 ns) at the slow corner, hold +0.017 ns slow and +0.021 ns fast; shift setup +12.421 ns, hold +0.017 ns. The forwarded transmit clock's window has +0.682 ns setup and +1.988 ns hold at the slow corner, +0.943 ns and +2.266 ns at the fast one. Wire capacitance of the 13 nets at the slow corner, before and after (flow extraction):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Span um
     - Before fF
     - After fF
   * - ``_17743_`` (o21ai_1, the worst path)
     - 63
     - 262.9
     - 19.8
   * - ``net15175`` (buf_8)
     - 246
     - 135.5
     - 84.5
   * - ``_15026_`` (nand4_1)
     - 245
     - 147.7
     - 95.4
   * - ``net15498`` (buf_4)
     - 220
     - 182.2
     - 111.5
   * - ``_15021_`` (nor3_1)
     - 27
     - 23.9
     - 9.0
   * - ``net21521`` (buf_16)
     - 1,098
     - 604.7
     - 568.9
   * - ``net22745`` (buf_4)
     - 890
     - 433.4
     - 436.1
   * - ``net16927`` (buf_2)
     - 500
     - 385.0
     - 368.0
   * - ``_16858_`` (o21ai_1)
     - 192
     - 155.6
     - 168.2
   * - ``_04860_`` (nor2_2)
     - 294
     - 195.9
     - 307.4
   * - ``net16368`` (buf_4)
     - 931
     - 387.9
     - 537.9

The two nets of the cluster unit's ``above[17]`` and ``below[17]`` (nor4_2) were not read back. The fresh global route mended the worst detour but sent three nets on longer routes than before (``_04860_``, ``net16368``, ``_16858_``). The new worst path (-1.400 ns, ``window_high[1]`` to ``q_seed_ghost``) holds ``_41164_``, an o21ai_1 driving 173 fF at 1.67 ns of slew (1.3 ns of the path). Buffering such drivers after the detour stage, as the ECO's func round does for spans over 100 um, is the next step; it was not run.

The GDS of chip_detours_h passed the density deck and the main deck on its windows (GDS FINISH PASS), and the picture ``runs/tully_ptr.png`` is of it. Whole sign-off run ptr_full_3 (``signoff run signoff/tully_ptr.toml --out build/signoff/ptr -j 12 --record``, 95 minutes, with the flat timing and read-only probes of the flow database beside it) ends SIGNOFF FAIL:

- pass (25): lock, design, size, structure, antenna, crossings, placement, equiv, parasitics, corners, grid, bench (18 of 18), coverage, macros, power (78.46 mW), constrained, exceptions, sdc, ir, rtl (7 of 7), lvs (28 of 28), mutants, gatesim (24 of 24), levels, goals;
- open, each in ``signoff/pending``: slack (setup -1.207 ns, ``window_high[1]`` to ``q_seed_ghost``, 36 of 11,057 endpoints, -13.40 ns in all; hold +0.049 ns, met), electrical (slew on 22 pins up to 3.31 ns at ``_38917_/C1``; capacitance on 29 pins up to 688.9 fF at the configuration unit's ``cfg_margin[3]`` flop), clocks (55 of 5,000 clock pins over 150 ps at the typical corner, up to 667.9 ps at ``g_entry[10].fields[10]``), routing (the bond pads on TopMetal2, a limit that misstates the requirements);
- fail: drc, on its pending row alone: no marker is left outside the kit's cells, so the row (ptr_full_2's M2.b marker) had nothing to hold and is removed from ``signoff/pending``.

The project's own checks on chip_detours_h and ptr_full_3: OUTLINE PASS, SCAN PASS (5,057 and 5,056 cycles, 0.0% apart), IR PASS (combined VDD 0.293%, VSS 0.201%), PADS PASS (7.8 mA per core supply pad of 747), FLAT FAIL on setup only (-1.207 ns, equal to sign-off; ``flat_timing_final_h.rst``). The four-state simulation and the latency bench ran on this RTL in the same pass earlier (FOUR-STATE PASS; 10 cycles in each lane) and were not run again.


Mend and hold stages on chip_h (runs chip_mend_h0, chip_mend_h1, chip_hold_h0, chip_hold_h1)
----------------------------------------------------------------------------------------------

The misses that ptr_full_3 left on the detour stage's database (9_detours, run chip_detours_h) are mended in a stage of their own (``flow/chip/mend.tcl`` and ``flow/chip/mend_route.tcl``, 9_detours to 9_mended), on the flow's extraction of 9_detours at the slow corner:

- design rules: 81 drivers whose nets reach 90% of their Liberty capacitance limit or carry over 90% of the 2.507 ns slew limit;
- setup: 15 drive-1 and drive-2 cells on failing func paths (clk) that drive more than 45 or 90 fF;
- clock slew: 25 leaf clock nets whose flop clock pins see more than 0.16 ns at the slow corner (about 0.13 ns at the typical one).

A buffer or inverter among the drivers is resized to drive 8 (43 cells); every other driver gets a buf_8 beside it that takes over its net (53 buffers). Of the 25 clock nets, 17 drivers lay beyond 60 um of all their flops and moved to the flops' centre, and 12 new copies of a driver took the flops beyond 60 um of it; every one of the 25 nets routes again. The changed cells are legalized with the others locked: 125 cells, 245 nets without wires.

Run chip_mend_h0 routed those 245 nets after a global route on the routed database, as the detour stage does. That global route counts the routed wires as obstacles and routes only the nets that have none: it gave the 245 nets 376,293 um (about 1,500 um a net) after 50 rounds of overflow removal, and one clock net of four flops 300 um apart (``clock_split_428_net``) went east round the lanes and west into the pad ring. The flow's extraction read setup -3.850 ns and hold -2.331 ns at the slow corner, with 2.92 ns of wire delay on that clock net; the database was discarded.

Run chip_mend_h1 takes the guides from a global route of every net instead: the edited database is written with the 245 nets unrouted, every signal wire is then taken off in that session alone, and a global route of all nets with the global-route stage's layer adjustments (0.2 on Metal2 and Metal3, 0.1 above) writes the guides. A second session reads the edited database and the guides; the detailed router keeps the wires that are there and routes the 245 nets, from 8,605 violations to none in eight passes (the last, on stubborn tiles, took 21 minutes), and one antenna round put 16 diodes and routed clean. Both sessions took 66 minutes at twelve threads (the global route of every net under 3 of them). The flow's extraction then gives setup -1.127 ns (TNS -9.535 ns) at the slow corner, against -1.400 ns (TNS -21.72 ns) on 9_detours; shift setup +12.419 ns; the forwarded transmit clock's window unchanged (+0.682 / +1.988 ns slow, +0.943 / +2.266 ns fast). Read-only probes of the same database with the kit's extraction rules, scaled as sign-off scales them: no flop clock pin over 0.14 ns at the typical corner (55 over 150 ps in ptr_full_3), the worst 0.152 ns at the slow corner; at the slow corner 17 pins over the slew limit, the worst 3.40 ns on the net of ``_36516_`` (an inv_1 with seven loads over 725 um, which the antenna round gave two new diodes and 540 fF), and 3 pins over their capacitance limits.

Hold, though, was missed: -0.113 ns at the fast corner (TNS -1.995 ns) and -0.106 ns at the slow one, on short paths into the query registers and the input registers. The three moved drivers of the query clock tree (``clknet_5_1_0``, ``5_6_0`` and ``5_13_0`` of ``q_clk``) now take the long wire on their inputs, and ``clkbuf_5_13_0`` reads 0.369 ns at the fast corner, so ``q_time[15]``, whose D pin ``head_time[15]`` drives directly, captures late.

A hold round follows (``flow/chip/mend_hold.tcl``, 9_mended to 9_final): the ECO's hold repair on the extracted routes in func mode, with the ECO's func constraints, inside an incremental global route with no layer reserve. Run chip_hold_h0 (setup kept, -setup_margin 0) was stopped in its detailed route; run chip_hold_h1 lets hold come first (-allow_setup_violations, margin 0.04 ns), since the query registers sit on the setup paths that still fail and a hold miss is not mended by a slower clock. It put 84 delay cells (dlygate4sd3_1) on 82 endpoints and routed 167 nets, from 4,562 violations to none, then one antenna round of 2 diodes, 61 minutes. The flow's extraction: setup -1.596 ns (TNS -11.06 ns), hold -0.132 ns at the fast corner (TNS -0.329 ns) and -0.013 ns at the slow one. The remaining hold misses are new: three scan paths inside the cluster unit (``g_entry[30].fields[45]`` to ``g_entry[14].fields[43]``/SCD), whose capturing clock split net (``clock_split_66``) the round's detailed router rerouted, now 0.274 ns at the fast corner.

Sign-off run ptr_mend_1 (``signoff run signoff/tully_ptr.toml --only slack,electrical,clocks,parasitics,corners --out build/signoff/ptr_mend``, SIGNOFF FAIL as a partial run) on chip_hold_h1's database:

- clocks: every item passes, clock slew at the typical corner included (55 pins over 150 ps in ptr_full_3); the check fails only on its pending row, which has nothing left to hold;
- slack: setup -1.428 ns (``q_above[23]`` to ``q_skip``), 19 of 11,057 endpoints, -6.235 ns in all (36 endpoints and -13.40 ns in ptr_full_3); hold -0.105 ns at the fast corner on 3 endpoints and -0.062 ns at the typical one on 1, the scan paths above, in func and shift;
- electrical: slew over the limit on 27 pins at the slow corner (worst 3.413 ns on the net of ``_36516_``), capacitance on 8 (worst 539.3 fF at ``_36516_``, an inv_1, and 429.8 fF at ``place18017``), 5 at the typical corner and 2 at the fast one; 22 and 29 in ptr_full_3;
- parasitics and corners pass.

A last round that repeated the hold round with the ECO's design repair ahead of the hold repair (9_hold to 9_final) was tried twice and is not in the flow. Run chip_final_h2: the design repair found 11 slew, 6 fanout and 13 capacitance misses on the flow's estimate, resized 3 cells (``_36516_`` to inv_2, two buf_1 to buf_4) and put 8 buffers in 26 nets; the hold repair found 19 endpoints and put 23 delay cells; 34 cells and 66 nets, routed to no violation. Its antenna round then stopped the session inside repair_antennas, in the global router's reroute of the diodes' nets (a vector range error), and run chip_final_h3, with a fresh global route ahead of repair_antennas, stopped in the same place; neither wrote a database. The flow's final database is therefore chip_hold_h1's, with its hold misses, and its electrical misses stand.

The GDS of chip_hold_h1 passed the density deck (21 minutes) and the main deck on its windows, 0 markers (GDS FINISH PASS), and the picture ``runs/tully_ptr.png`` is of it. Sign-off run ptr_mend_2 (``--only placement,antenna,structure,crossings,size,equiv``, partial) on the same database: size, placement, equiv, structure, crossings and antenna pass. No whole sign-off run has been made on chip_hold_h1: drc, lvs, ir, power, the function checks and the rest were not run on it, and the project's own checks (scan shift, outline, IR, pad currents, flat timing) were not run again; the last whole run remains ptr_full_3 on chip_detours_h.

Excerpts. The flow's summary of chip_hold_h1 (``build/tully_ptr/reports/9_final/summary.rpt``, func mode)::

   fast: worst setup 0.943 ns, tns 0.000 ns; worst hold -0.132 ns, tns -0.329 ns
   slow: worst setup -1.596 ns, tns -11.061 ns; worst hold -0.013 ns, tns -0.013 ns
   tx_clk_fwd  setup 0.682 / hold 1.988 (slow), 0.943 / 2.266 (fast)

Sign-off run ptr_mend_1, its verdict lines::

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   11 of 19 items passed
   OPEN  slack        31 of 36 items passed
   PASS  corners      12 of 12 items passed
   FAIL  clocks       16 of 17 items passed   (fail pending/*: nothing fails under the pending row tully_ptr:clocks)
   figures: period_ns=8.333 setup_slack_ns=-1.4277 hold_slack_ns=-0.10492

Trim and rules stages on chip_hold_h1 (runs chip_trim_h1 to chip_trim_h4, chip_rules_h4, ptr_trim_1)
-----------------------------------------------------------------------------------------------------

Two stages follow the hold round, each on the flow's extraction of the stage before it and each routed along the guides of a global route of every net (``flow/chip/mend_route.tcl``); their shared procedures are in ``flow/chip/late.tcl``.

- The trim stage (``flow/chip/trim.tcl``, 9_hold to 9_trim) takes the delay cells off failing setup paths, puts a buffer beside every weak driver with negative setup slack (a drive-1 cell over 20 fF or a drive-2 cell over 50 fF gets a buf_4, over 60 fF a buf_8; a buf or inv of size 1 or 2 is resized to 4), leaves the scan-enable tree alone, and then runs design repair (buf_1, buf_2 and the delay cells barred) and hold repair at a 0.04 ns margin with setup kept.
- The rules stage (``flow/chip/rules.tcl``, 9_trim to 9_final) mends the slew and capacitance misses that the trim stage's routes leave (a buffer or inverter one size up, else a buf_8 or buf_16 beside the driver), clocks a register later by one or two delay cells in front of its clock pin where its D misses setup and its Q has room (useful skew), and repairs hold again.

Run chip_trim_h1, an earlier form of the trim stage that buffered only the weak drivers of the worst path, gave on the flow's extraction setup -1.058 ns (TNS -7.300 ns) at the slow corner and hold +0.037 ns at the fast one, and its GDS passed the density and main decks (GDS FINISH PASS). Sign-off run ptr_trim_1 on it (``--only slack,electrical,clocks,parasitics,corners``, partial):

- slack: setup -0.855 ns on 14 endpoints (TNS -3.43 ns), from ``g_entry[27].fields[0]`` to ``q_seed_ghost``; hold +0.064 ns, met (-0.105 ns in ptr_mend_1);
- clocks: 16 of 16 items pass;
- electrical: slew over the limit on 8 pins at the slow corner (worst 2.744 ns at ``lane_diode_378``, on a net of a lane's ``res_data[62]`` output), capacitance on 4 at the slow corner (``place19156`` 689.8 fF against 600 fF, ``r_pick_above[13]`` 338.7 fF, and flops of ``hit_ghost[5]`` and ``g_entry[13].fields[22]``) and on 2 at the typical one;
- parasitics and corners pass.

Runs chip_trim_h2 and chip_trim_h3 were stopped and left no database: in h2 a loop variable of the same name overwrote the output name, so the route session read the edits of h1; in h3 the script was edited while its session ran, and OpenROAD, which reads a script as it goes, stopped on a half-written line.

Run chip_trim_h4 is the trim stage as it stands: 5 delay cells out, 538 buffers and 328 resizes, 1,634 nets routed in 1,912 s at twelve threads and one antenna round of 4 diodes. Its extraction gave -1.32 ns, the worst path through ``fanout19700``, a buf_1 that the design repair had put at 683 fF and 4.46 ns of slew; the rules stage's design-rule mending takes that net. Run chip_rules_h4 then estimated, before its route, 9 nets mended (2 drivers resized, 7 buffers), 16 registers clocked later by 16 delay cells (``hit_time[19]`` to ``hit_time[23]`` of both calibration units, ``ev_ghost[0]`` and ``[1]``, ``q_seed_ghost``, ``q_skip``, ``r_join_above`` and ``r_join_below``), 36 hold buffers and no branch cells, for setup -0.61 ns and hold +0.04 ns on its own estimate. Its detailed route was in its last pass over 38 violations when the machine was shut down; the build folder did not survive, so chip_trim_h4 and chip_rules_h4 have no database and no extraction of their own, and neither stage has yet run through on a routed database to a sign-off run. The figures of chip_trim_h1 and ptr_trim_1 are from the logs and reports of that session, read before the shutdown.

A rebuild on a new machine and the window comparison (runs lane_full_7, chip_place_h2, chip_groute_h2, chip_place_s, chip_place_t, chip_groute_t)
----------------------------------------------------------------------------------------------------------------------------------------------------

The next session's machine held no build folder, so both levels were built again from the committed files. The lane (``make lane-gds lane-views lane-picture``, about 20 minutes at the flow's thread counts) gave the same layout picture, and its whole sign-off run lane_full_7 (``signoff run signoff/tully_lane.toml --out build/signoff/lane -j 4 --record``, 93 minutes) gave SIGNOFF PASS, 28 checks, with every figure in ``signoff.csv`` unchanged (setup +0.305 ns, hold +0.037 ns, 2.503 mW). The chip's flow as committed, from synthesis to global routing, repeated the earlier pass exactly: placement (chip_place_h2) at -0.407 ns slow setup, and global routing (chip_groute_h2) at -1.313 ns (TNS -18.834 ns) slow setup and -0.111 ns fast hold, the figures of chip_groute_h.

Synthesis leaves the chip's deepest logic to ABC, whose area script in the flow recovers area on every path up to the longest one it sees. A zero-wire timing of the synthesized netlist at the slow corner (OpenSTA with ideal clocks and no parasitics, slack against the 8.333 ns clock) showed the cluster unit's paths stretched to the limit: from the before-oldest mask through a 30-stage ripple of nor2b and buffer cells to ``r_join_above`` (-0.055 ns), ``ev_ghost`` (+0.028 ns) and ``q_skip`` (+0.318 ns). Two synthesis variants were read the same way:

- a delay target for ABC (``ABC_CLOCK_PERIOD_IN_PS`` of 6000 and 5000 ps) gave the same netlist to the byte: the area script has no ``{D}`` for the target to replace;
- the speed script (``ABC_AREA = 0``) took those paths to +2.2 ns and used 3,100 fewer cells for 0.7% more area, but left the window comparison's 17-stage borrow chain as a ripple of about 20 AOI cells: its placement (run chip_place_s) missed setup by 0.826 ns (TNS -2.179 ns) on ``window_low[0]`` to ``q_seed_ghost``, against -0.407 ns for the area script. It was stopped in its clock-tree stage.

That borrow chain begins the path that failed at sign-off in ptr_full_3 and ptr_trim_1, so the cluster unit's ``at_least`` now joins generate and propagate bits over a binary tree (tully-ptr specification, section RTL freeze). The change is proved equal to the unit before it (``scripts/equiv_rtl.sh``, 6,944 equivalence cells; the self-test leaves 64 unproven on a comparison that tells a > b), the core unit tests pass (124 of 124), and the chip's function checks pass on it (run function_ptr_t: bench 18 of 18, coverage 99.30% of lines and 97.81% of branches, mutants 27 of 30 and 15 of 20). With the area script, the new netlist's zero-wire slacks are +1.273 ns at ``r_join_above``, +1.813 ns at ``q_skip``, +2.074 ns at ``ev_ghost`` and +3.500 ns at ``q_seed_ghost``; the worst is now the centroid division into ``out_data`` (+0.213 ns). The core's outline does not move (1,723.68 x 2,585.52 um).

On the flow as committed, the new netlist's placement (chip_place_t) gives -0.040 ns slow setup on one endpoint (``u_cal_b.hit_time[23]``), and its global route (chip_groute_t) -0.806 ns (TNS -10.955 ns) at the slow corner and -0.105 ns (TNS -0.379 ns) hold at the fast one, against -1.313 ns (TNS -18.834 ns) and -0.111 ns (TNS -1.652 ns) on the old netlist. Its worst paths run from ``q_above[24]`` to ``ev_ghost[1]`` (-0.806 ns) and inside calibration unit B from ``record[19]`` to ``hit_time[23]`` (-0.795 ns).

The placement shows why the cluster unit's wires are long: its 5,894 named cells, 4,096 of them the hold line's entries, lie along the west logic column from y 726 to 2,608 um (10% to 90% of them between 888 and 2,366 um) in a column 523 um wide, so the window registers reach the 32 entries over about 900 um and the entries' flags gather to ``q_seed_ghost`` over as much. A placement region for the unit was not tried: this version of the global placer treats regions as hard fences with their own bin grids, and its timing-driven rebuffering has been reported to crash on them; a floorplan that puts the unit beside the lanes' outputs is the larger change that would shorten these wires.

Detailed routing of the new netlist (runs chip_route_t, ptr_route_t) and the bench's window-edge test
------------------------------------------------------------------------------------------------------

Detailed routing of chip_groute_t (``make chip-route``, 133 minutes at twelve threads, against 151 for chip_route_h) ended with no router violation after two antenna rounds (231 and 8 diodes). The flow's extraction reads setup -1.847 ns at the slow corner (-2.071 ns for chip_route_h) but TNS -709.4 ns (-59.90 ns), and hold -0.331 ns at the slow corner and -0.129 ns at the fast one. A partial sign-off run on the routed database (ptr_route_t: ``--only slack,electrical,clocks,parasitics,corners`` with a copy of the configuration that reads 8_route.odb, kept outside the repository) gives:

- slack: setup -1.685 ns, 768 of 11,059 endpoints, -580.2 ns in all, from ``u_cluster.in_valid[1]`` to ``g_entry[26].fields[19]``; hold -0.263 ns at the slow corner, -0.156 ns at the typical one and -0.083 ns at the fast one, on 34 scan paths into the cluster unit (``u_config.toggle_last[1]`` to ``u_cluster.in_data[2][15]``/SCD);
- electrical: slew on 33 pins at the slow corner, up to 3.217 ns at the enable of entry 31's fill clock gate, and capacitance on 36, up to 419.8 fF at ``place19323``;
- clocks: 117 of 5,000 clock pins over 150 ps at the typical corner, up to 283.5 ps at ``g_entry[13].fields[10]``;
- parasitics and corners pass.

The worst path is the hold line's fill path: from the input register's valid bits through the arrival order to the fill data of all 32 entries, where an o21ai_1 drives 149 fF at 2.23 ns of slew, an inv_1 134 fF, a nand2_1 132 fF, and a delay cell that the global-route stage's hold repair put on the D pin adds 1.16 ns. These weak drivers are what the ECO's func round buffers; at global route the same paths were within the -0.806 ns of chip_groute_t. The routed figures are before any post-route stage and so are not comparable with the final databases of the earlier RTL.

Mutant 28 of the chip's mutant run on the new RTL, a node of entry 29's window comparison tree stuck at 0, survived the bench (run function_ptr_t, 27 of 30). A bench test now sends pairs of results on adjacent strips whose second time lies inside the window by k or outside it by k + 1, for k from 0 to 610 in growing steps, at both ends of two windows (1,000 and 12,345), with a lone result first in about half of the trials so that the neighbour lands in every place of the hold line; it runs after the ghosts test, since the bench allows 12 runs. A first form with random times inside the window did not catch the mutant (function_ptr_w); the second did (function_ptr_w2: bench 18 of 18, coverage 99.30% of lines and 97.81% of branches, mutants 28 of 30 and 15 of 20). Seven survivors remain, none of them in the changed comparison: 25 and 102 (the cluster unit's clock enable and open flags), 27 (a lane's retire order), 91 (the sum stage's clock gate), 94 (calibration unit A's hit take), 99 (a lane's horizon idle count) and 105 (a lane's read flag); each still needs a better test.

The ECO's func round on the new netlist (runs chip_ecof_t, ptr_ecof_t)
----------------------------------------------------------------------

The ECO (``make build/tully_ptr/9_eco.odb``) was started on chip_route_t. Its func round put 549 buffers on weak drivers, input pads and clock nets (estimate then -0.87 ns, TNS -5.49 ns, against -1.847 ns and TNS -709.4 ns on the extraction before it: the fill path's weak drivers were the bulk), resized 17 cells and put 66 buffers for design rules, repaired setup to an estimate of -0.394 ns on 5 endpoints, put 91 hold buffers, and routed 1,234 nets again with two antenna rounds (25 and 1 diodes), to no router violation in 71 minutes; the open-net route after it found no net without wires. The shift round had started when it was stopped, so that the session could end between runs; 9_eco.odb was not written, and the next run of ``make chip-final`` redoes the whole ECO.

The func round's routed database (9_eco_func_routed.odb, run chip_ecof_t), timed by the flow's stage timing under another stage name (its extraction at one corner a session): setup -1.107 ns (TNS -9.358 ns) at the slow corner, hold -0.181 ns (TNS -1.845 ns) at the fast one and -0.044 ns at the slow one. A partial sign-off run on it (ptr_ecof_t, a copy of the configuration that reads that database, outside the repository):

- slack: setup -0.946 ns on 14 of 11,059 endpoints, -5.287 ns in all, the worst from ``u_fifo_a.rd_bin[0]`` to ``u_cal_a.hit_0_charge[3]``, no longer in the cluster unit; hold -0.140 ns at the fast corner on 20 endpoints and -0.106 ns at the typical one on 2, on the fill path from ``in_data[1][17]`` to ``g_entry[24].fields[17]``, in func and shift;
- electrical: slew on 13 pins at the slow corner (worst 3.037 ns at ``_39798_/B``) and capacitance on 28 (worst 363.4 fF at ``_35682_``), 9 at the typical corner;
- clocks: 47 of 5,000 clock pins over 150 ps at the typical corner, up to 562.1 ps at ``g_entry[8].fields[9]``;
- parasitics and corners pass.

For comparison, the earlier RTL's whole ECO (both rounds, chip_final_h) read -3.179 ns on the flow's extraction, and its detour stage's database -1.207 ns at sign-off (ptr_full_3). The later stages (the shift round, detours, mend, hold, trim, rules), the GDS and a whole sign-off run have not run on the new netlist.
