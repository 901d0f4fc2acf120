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
