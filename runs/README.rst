Runs
====

One line for each run that decided something. Slack is in ns at the slow corner for setup and the fast corner for hold, mode func, on clk. Area is the standard-cell area of the level in um2 (chip: its own cells, without the lanes).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - lane_place_1
     - tully_lane
     - detailed placement, ideal clock
     - -0.274
     - -9.85
     - 0.051
     - 0
     - not run
     - 166,009
     - lane_place.rst
   * - lane_place_2
     - tully_lane
     - detailed placement, ideal clock
     - +0.483
     - 0
     - 0.076
     - 0
     - not run
     - 159,889
     - lane_place.rst
   * - lane_route_1
     - tully_lane
     - GDS and whole sign-off run
     - +0.305
     - 0
     - 0.037
     - 0
     - 0
     - 173,141
     - lane_first_route.rst
   * - chip_place_1
     - tully_ptr
     - detailed placement, ideal clocks
     - -1.489
     - -25.5
     - -0.378 (no hold repair)
     - 0
     - not run
     - 407,000
     - chip_place.rst
   * - chip_place_2
     - tully_ptr
     - detailed placement, ideal clocks
     - -4.314
     - -13.1
     - -0.878 (no hold repair)
     - 0
     - not run
     - 601,809
     - chip_place.rst
   * - chip_cts
     - tully_ptr
     - clock tree and global route
     - -1.819 (registers, at global route)
     - not recorded
     - +0.011
     - 0
     - not run
     - 601,809
     - chip_cts.rst
   * - chip_place_3
     - tully_ptr
     - detailed placement, ideal clocks, final RTL
     - +0.051
     - 0
     - -0.602 (no hold repair)
     - 0
     - not run
     - 603,058
     - chip_place.rst
   * - chip_cts_2
     - tully_ptr
     - clock tree on chip_place_3
     - -3.618 (registers -1.208)
     - -26.637
     - +0.026
     - not run
     - not run
     - 603,058
     - chip_cts.rst
   * - chip_cts_3 to chip_cts_6
     - tully_ptr
     - clock tree on chip_place_3, early trunk and levelled gates
     - -0.645 (chip_cts_6)
     - -3.275
     - +0.050
     - not run
     - not run
     - 603,058
     - chip_route.rst
   * - chip_cts_8
     - tully_ptr
     - clock tree on the freeze RTL
     - -0.670
     - -18.143
     - +0.050
     - not run
     - not run
     - not recorded
     - chip_route.rst
   * - chip_groute_8
     - tully_ptr
     - global route with setup and hold repair
     - -2.248
     - -90.053
     - -0.089
     - 0
     - not run
     - not recorded
     - chip_route.rst
   * - groute_8
     - both
     - flat timing on chip_groute_8 and the routed lane
     - -1.751
     - -53.612
     - -0.053
     - not run
     - not run
     - not recorded
     - flat_timing_groute_8.rst
   * - chip_route_8
     - tully_ptr
     - detailed routing, not ended
     - not timed
     - not timed
     - not timed
     - 0
     - 436 router violations after nine passes
     - not recorded
     - chip_route.rst
   * - chip_route_9
     - tully_ptr
     - detailed routing of chip_groute_8, extracted
     - -2.249
     - -81.650
     - -0.145
     - 0
     - 0 router violations, 1 antenna net
     - not recorded
     - chip_route.rst
   * - chip_groute_10
     - tully_ptr
     - re-placed, new chain order, global route with setup and hold repair
     - -1.665
     - -73.035
     - -0.023
     - 0
     - not run
     - not recorded
     - chip_route.rst
   * - chip_route_10
     - tully_ptr
     - detailed routing of chip_groute_10, extracted
     - -1.785
     - -59.633
     - -0.188
     - 0
     - 0 router violations
     - not recorded
     - chip_route.rst
   * - chip_final_10a
     - tully_ptr
     - timing ECO on chip_route_10 (func and shift rounds), extracted
     - -1.926
     - -64.378
     - 0.031
     - 0
     - 0 router violations; 464 nets left without wires (found by sign-off trial ptr_pre)
     - not recorded
     - chip_route.rst
   * - chip_final_10
     - tully_ptr
     - chip_final_10a with the ECO's own nets routed, GDS; flow extraction
     - -1.973
     - -67.833
     - -0.188
     - 0
     - 0 router violations; density deck: 4 Metal2 and 2 Metal3 windows under 25%
     - not recorded
     - chip_route.rst
   * - lane_full_3
     - tully_lane
     - whole sign-off run, SIGNOFF PASS
     - +0.305
     - 0
     - 0.037
     - 0
     - 0
     - 173,141
     - signoff.csv
   * - lane_full_4
     - tully_lane
     - whole sign-off run, SIGNOFF PASS (step of make signoff)
     - +0.305
     - 0
     - 0.037
     - 0
     - 0
     - 173,141
     - make_signoff.rst
   * - ptr_full_1
     - tully_ptr
     - whole sign-off run on chip_final_10
     - -1.755
     - -54.09
     - -0.161
     - 0
     - density windows (M2Fil.h 4, M3Fil.h 2) and well spacing at abutting macros (NBL.c 4, NBL.d 4, NW.b1 4)
     - 699,120
     - make_signoff.rst
   * - final
     - both
     - flat timing on lane_full_4 and ptr_full_1
     - -1.755
     - -54.084
     - -0.161
     - not run
     - not run
     - not recorded
     - flat_timing_final.rst
   * - chip_groute_f
     - tully_ptr
     - form A RTL with the kept mask, clock pad buffer, macro gaps; global route with setup and hold repair
     - -1.404
     - -19.002
     - -0.026
     - 0
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_route_f
     - tully_ptr
     - detailed routing of chip_groute_f, extracted
     - -2.01
     - -54.71
     - -0.61
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - chip_final_f
     - tully_ptr
     - timing ECO on chip_route_f with the incremental route at the stage reserve; flow extraction
     - -4.059
     - -37.9
     - -0.052
     - 57 in the ECO route
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - chip_f_eco_fresh
     - tully_ptr
     - ECO func round on chip_route_f with a fresh global route after the incremental one; stopped
     - not extracted
     - not extracted
     - not extracted
     - 646 congested gcells
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_f_eco_box
     - tully_ptr
     - ECO func round on chip_route_f with guides over each net's pin box; stopped in detailed routing
     - not extracted
     - not extracted
     - not extracted
     - not run
     - 2,325 router violations after five passes
     - not recorded
     - chip_rework.rst
   * - chip_final_f2
     - tully_ptr
     - timing ECO on chip_route_f, incremental route with no reserve (func round chip_f_eco_i0, then shift), GDS; flow extraction
     - -2.480
     - -16.611
     - 0.031
     - 26 in the func round
     - 0 router violations; density deck clean (GDS FINISH PASS)
     - not recorded
     - chip_rework.rst
   * - chip_groute_g
     - tully_ptr
     - chip_groute_f with rebuffer chains removed after the global-route repair
     - -0.892
     - -17.262
     - -0.026
     - 0
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_route_g
     - tully_ptr
     - detailed routing of chip_groute_g (182 minutes, 426 antenna diodes); not extracted, no ECO yet
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - lane_full_5
     - tully_lane
     - whole sign-off run on the bench with the power-on step, SIGNOFF PASS
     - +0.305
     - 0
     - 0.037
     - 0
     - 0
     - 173,141
     - signoff.csv
   * - ptr_full_2
     - tully_ptr
     - whole sign-off run on chip_final_f2, SIGNOFF FAIL (24 pass; open slack, electrical, clocks, drc, routing; rtl fails)
     - -2.302
     - -11.361
     - 0.059
     - 0
     - one Metal2 space (M2.b) at (1224.96, 2000.29) um; density and well spacing clean
     - 722,510
     - chip_rework.rst
   * - rtl_check
     - tully_ptr
     - sign-off rtl check alone, with a [[retimed]] entry for u_cluster.before_oldest[0]; result unchanged (350 registers), entry not kept
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - final_f2
     - both
     - flat timing on lane_full_5 and ptr_full_2
     - -2.302
     - -11.361
     - 0.037
     - not run
     - not run
     - not recorded
     - flat_timing_final_f2.rst
   * - function_ptr_h
     - tully_ptr
     - lock, design, bench, coverage and mutants on the current RTL: bench 18 of 18, coverage 99.29% lines and 97.81% branches, mutants 26 of 30 and 15 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - lane_full_6
     - tully_lane
     - rebuilt from an empty build folder, whole sign-off run, SIGNOFF PASS with lane_full_5's figures
     - +0.305
     - 0
     - 0.037
     - 0
     - 0
     - 173,141
     - signoff.csv
   * - chip_place_h
     - tully_ptr
     - placement from an empty build folder, current RTL, synchronizer stages side by side; ideal clocks
     - -3.67
     - -34.65
     - not run
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_cts_h
     - tully_ptr
     - clock trees with repair on chip_place_h, placement parasitics
     - -0.47
     - -2.53
     - 0.04
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_groute_h
     - tully_ptr
     - global route with repair, no buffer removal inside the incremental route, 268 antenna diodes on the global routes
     - -1.313
     - -18.834
     - -0.111
     - 0
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_route_h
     - tully_ptr
     - detailed routing of chip_groute_h, three router runs (292 and 1 antenna diodes after the first), 151 minutes at twelve threads; flow extraction
     - -2.071
     - -59.901
     - -0.248
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - rtl_h
     - tully_ptr
     - sign-off rtl check alone on chip_groute_h's database: every item passes but the stale pending row, which was then removed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_final_h
     - tully_ptr
     - ECO on chip_route_h (func and shift rounds, 2 h 20 min at twelve threads), routed clean; flow extraction
     - -3.179
     - -26.384
     - 0.019
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - chip_detours_h
     - tully_ptr
     - detour stage on chip_final_h: 13 detoured nets on failing paths routed again after a fresh global route (14 minutes); flow extraction
     - -1.400
     - -21.719
     - 0.017
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - ptr_full_3
     - tully_ptr
     - whole sign-off run on chip_detours_h, SIGNOFF FAIL (25 pass; open slack, electrical, clocks, routing; drc fails on its stale pending row only)
     - -1.207
     - -13.402
     - 0.049
     - 0
     - no marker outside the kit's cells
     - 726,450
     - chip_rework.rst
   * - chip_mend_h0
     - tully_ptr
     - mend stage on chip_detours_h, 245 nets routed after a global route on the routed database (discarded); flow extraction
     - -3.850
     - -20.008
     - -2.101
     - 6
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - chip_mend_h1
     - tully_ptr
     - mend stage on chip_detours_h, 245 nets routed along the guides of a global route of every net (66 minutes); flow extraction
     - -1.127
     - -9.535
     - -0.113
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - chip_hold_h1
     - tully_ptr
     - hold round on chip_mend_h1, 84 delay cells (61 minutes); flow extraction
     - -1.596
     - -11.061
     - -0.132
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - ptr_mend_1
     - tully_ptr
     - sign-off run on chip_hold_h1, --only slack, electrical, clocks, parasitics, corners (partial): clocks pass whole, slack and electrical open
     - -1.428
     - -6.235
     - -0.105
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - ptr_mend_2
     - tully_ptr
     - sign-off run on chip_hold_h1, --only placement, antenna, structure, crossings, size, equiv (partial): 6 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_final_h2, chip_final_h3
     - tully_ptr
     - last round on chip_hold_h1 (design repair and hold repair), routed clean, then stopped inside repair_antennas both times; no database, not in the flow
     - not run
     - not run
     - not run
     - not run
     - 0 router violations before the stop
     - not recorded
     - chip_rework.rst
   * - final_h
     - both
     - flat timing on lane_full_6 and ptr_full_3
     - -1.207
     - -13.402
     - 0.037
     - not run
     - not run
     - not recorded
     - flat_timing_final_h.rst
   * - chip_trim_h1
     - tully_ptr
     - trim stage (first form, weak drivers of the worst path only) on chip_hold_h1, routed; GDS FINISH PASS; flow extraction; database lost with the machine
     - -1.058
     - -7.300
     - 0.037
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - ptr_trim_1
     - tully_ptr
     - sign-off run on chip_trim_h1, --only slack, electrical, clocks, parasitics, corners (partial): clocks pass whole, hold met, setup and electrical open
     - -0.855
     - -3.43
     - 0.064
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_trim_h2, chip_trim_h3
     - tully_ptr
     - trim stage, stopped: h2 wrote its edits under another run's name, h3's script was edited while it ran; no database
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_trim_h4
     - tully_ptr
     - trim stage as committed on chip_hold_h1: 538 buffers, 328 resizes, 1,634 nets routed (32 minutes); flow extraction; database lost with the machine
     - -1.32
     - not recorded
     - not recorded
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - chip_rules_h4
     - tully_ptr
     - rules stage on chip_trim_h4: own estimate -0.61 ns setup, +0.04 ns hold before routing; cut off in its detailed route by the machine's shutdown, no database
     - not run
     - not run
     - not run
     - not run
     - 38 router violations when cut off
     - not recorded
     - chip_rework.rst
   * - lane_full_7
     - tully_lane
     - whole sign-off run on the lane rebuilt from an empty build folder: SIGNOFF PASS, 28 checks, figures equal to lane_full_6
     - +0.305
     - 0
     - 0.037
     - 0
     - pass
     - 173,141
     - chip_rework.rst
   * - chip_place_h2
     - tully_ptr
     - placement from an empty build folder on the committed flow and the RTL before the window comparison's change; ideal clocks
     - -0.407
     - -1.752
     - not run
     - 0
     - not run
     - 611,687
     - chip_rework.rst
   * - chip_groute_h2
     - tully_ptr
     - clock trees and global route on chip_place_h2, equal to chip_groute_h
     - -1.313
     - -18.834
     - -0.111
     - 0
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_place_s
     - tully_ptr
     - placement trial with ABC's speed script (ABC_AREA = 0); stopped in its clock-tree stage
     - -0.826
     - -2.179
     - not run
     - 0
     - not run
     - 613,802
     - chip_rework.rst
   * - chip_place_t
     - tully_ptr
     - placement with the window comparison as a tree (current RTL); ideal clocks
     - -0.040
     - -0.040
     - not run
     - 0
     - not run
     - 609,960
     - chip_rework.rst
   * - chip_groute_t
     - tully_ptr
     - clock trees and global route on chip_place_t
     - -0.806
     - -10.955
     - -0.105
     - 0
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_route_t
     - tully_ptr
     - detailed routing of chip_groute_t, two antenna rounds (231 and 8 diodes), 133 minutes at twelve threads; flow extraction
     - -1.847
     - -709.4
     - -0.129
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - ptr_route_t
     - tully_ptr
     - sign-off run on chip_route_t's routed database, --only slack, electrical, clocks, parasitics, corners (partial): parasitics and corners pass
     - -1.685
     - -580.2
     - -0.083
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_ecof_t
     - tully_ptr
     - the ECO's func round on chip_route_t: 549 weak-driver, pad and clock buffers, 66 rule buffers, 91 hold buffers, 1,234 nets routed (71 minutes); shift round stopped; flow extraction
     - -1.107
     - -9.358
     - -0.181
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - ptr_ecof_t
     - tully_ptr
     - sign-off run on chip_ecof_t's database, --only slack, electrical, clocks, parasitics, corners (partial): parasitics and corners pass
     - -0.946
     - -5.287
     - -0.140
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_final_t
     - tully_ptr
     - the ECO's shift round, open nets, detour, mend, hold, trim and rules stages on chip_ecof_t as committed (under two hours at twelve threads); flow stage timing; shift hold -0.332 ns
     - -0.206
     - -0.232
     - 0.022
     - 0
     - 0 router violations
     - not recorded
     - chip_rework.rst
   * - ptr_full_t
     - tully_ptr
     - whole sign-off run on chip_final_t, stopped after 34 minutes (drc, power, IR, levels not judged): shift hold open at -0.221 ns (fast), one slew pin at 2.567 ns; clocks, LVS, gatesim, mutants pass
     - +0.035
     - 0
     - 0.062
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_fan_t
     - tully_ptr
     - trial outside the repository: kit fanout limit and no buf_1, buf_2 or delay cells in design and setup repair from placement on; global route, flow stage timing; not adopted
     - -1.246
     - -24.063
     - 0.068
     - not recorded
     - not run
     - not recorded
     - chip_rework.rst
   * - chip_cross_t
     - tully_ptr
     - crossing hold stage on chip_final_t: 9 delay cells on 8 shift hold branches, one buf_2 to buf_8, 17 nets routed (4 minutes); flow stage timing; shift hold +0.024 ns
     - -0.199
     - -0.219
     - 0.025
     - 0
     - 0 router violations
     - 725,176
     - chip_rework.rst
   * - ptr_cross_t
     - tully_ptr
     - sign-off run on chip_cross_t's database, --only slack, electrical, clocks, parasitics, corners (partial): all pass, only the open list's rows failed
     - +0.041
     - 0
     - 0.063
     - not run
     - not run
     - not recorded
     - chip_rework.rst
   * - ptr_full_c
     - tully_ptr
     - whole sign-off run on chip_cross_t, SIGNOFF OPEN (29 pass; open: routing, the top-layer row only), 53 minutes; IR combined, pad currents, scan shift and outline pass on it
     - +0.041
     - 0
     - 0.063
     - 0
     - 0 markers (863 rules and density)
     - 725,176
     - chip_rework.rst
   * - final_c
     - both
     - flat timing on lane_full_7 and ptr_full_c: FLAT PASS, every path into and out of the lanes with slack
     - +0.041
     - 0
     - 0.037
     - not run
     - not run
     - not recorded
     - flat_timing_final_c.rst
   * - antenna_strict_c
     - tully_ptr
     - the GDS of chip_cross_t under the strict antenna deck (``scripts/antenna_strict.sh``, one thread, 1,744 s): ANTENNA PASS, 0 markers
     - not run
     - not run
     - not run
     - not run
     - 0 antenna markers
     - not recorded
     - make_signoff_clean.rst
   * - clean_1
     - both
     - ``make signoff`` from a clean checkout of a24035c, stopped in the trim stage and run again in the same folder at 34008b5 (5de82d9 from the mutant proofs on): every chip database bit for bit that of chip_cross_t, GDS identical; lane SIGNOFF PASS twice; chip SIGNOFF OPEN on routing:top_layer alone; 13 of 14 steps passed, script_selftests failed (flat timing's self-test looked for build/signoff/lane_full)
     - +0.041
     - 0
     - 0.063
     - 0
     - 0 markers
     - 725,176
     - make_signoff_clean.rst
   * - clean_1b
     - both
     - the script_selftests step of clean_1 alone, with flat timing's self-test given the sign-off outputs of make signoff (commit 99caf64): pass, 362 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - make_signoff_clean.rst
   * - proofs_free
     - tully_ptr
     - ``tests/mutants/check.py`` with free macro read words and the hold line bound of ``tests/mutants/line_bound.py`` (one thread, 16 min): survivors 25, 94, 99 and 105 PROVEN, selftest 5 of 5 refuted, bound 2 of 2 proven, its selftest 2 of 2 refuted
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - mutant_proofs.rst
   * - corr_1
     - tully_ptr
     - clean_1's final database timed by the flow with each standard-cell Liberty against sign-off's 100 worst endpoints: 0.1.4 reads -0.199 ns (mean -0.184 ns apart), 0.1.3 equals sign-off on all 100 setup and 100 hold endpoints
     - +0.041
     - not recorded
     - +0.063
     - not run
     - not run
     - not recorded
     - flow_signoff_correlation.rst
   * - m5_1
     - tully_ptr
     - clean_1's final database with the 43 signal ports on the pad cells' Metal5, GDS and ``signoff --only routing,lvs``: routing passes all but the pending row, LVS 28 of 29 (the lane's own sign-off not in the trial's folder)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - port_pins.rst
   * - pv8
     - tully_ptr
     - placement with the cluster unit in a region: refused by the global placer at 114%
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not recorded
     - chip_regions.rst
   * - fp_2
     - tully_ptr
     - global route with the hit path's units in the middle band and the receivers by their pads; worst the calibration walk multiply
     - -2.285
     - -55.97
     - -0.095 (slow)
     - 0
     - not run
     - not recorded
     - chip_regions.rst
   * - pv12
     - tully_ptr
     - placement with the FIFOs and scheduler, and calibration and configuration, in two regions; worst the scheduler's room logic
     - -1.870
     - -11.99
     - not recorded
     - not run
     - not run
     - not recorded
     - chip_regions.rst
   * - fp_3
     - tully_ptr
     - global route with the receive FIFOs in a region (``CHIP_REGIONS=1``, as trial pv13 at placement); 5.40 m of route
     - -1.761
     - -15.32
     - -0.057 (slow)
     - 1
     - not run
     - not recorded
     - chip_regions.rst
   * - fb_1
     - tully_ptr
     - detailed route of the recipe: platform Liberty, ports on Metal5, antenna repair with 30% margin, free placement; global route -0.849 ns (TNS -9.84, no overflow), detailed route clean in 79 minutes with three antenna rounds
     - -0.674
     - -6.78
     - -0.107
     - 0
     - 0 (router)
     - not recorded
     - chip_route_fb.rst
   * - fb_lane_1
     - tully_lane
     - the lane rebuilt with the platform Liberty, whole ``signoff run`` at three jobs without ``--record``: 28 checks pass, and record fails only because setup slack moved from +0.3054 to +0.1282 ns (bench of commit 910e703, with the old reset step)
     - +0.128
     - 0
     - +0.028
     - 0
     - pass
     - 172,400
     - chip_route_fb.rst
   * - handoff_4
     - both
     - ``make handoff`` on clean_1's databases: 53 files and a manifest
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - handoff.rst
   * - bus_plan_1
     - tully_ptr
     - ``scripts/bus_plan.py`` on clean_1's database and SPEF: 18 tables, self-test 7 of 7
     - +3.462 (worst bus)
     - not recorded
     - +0.071 (worst bus)
     - not run
     - not run
     - not recorded
     - ``doc/bus_plan.rst``
   * - ci_fast_1
     - both
     - ``bash .ci/run`` in a fresh clone with an empty HOME, the function runs and mutant proofs in the background at ``-j 9``: 14 passed, 0 failed, 20 min 54 s (before: about 2 h, run ci_check)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ci_time.rst
   * - fp_j6
     - tully_ptr
     - function_ptr alone at ``-j 6``: 2,256 s, 4,160 CPU s, the mutant build waits for the bench build
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ci_time.rst
   * - fl_j9
     - tully_lane
     - function_lane alone at ``-j 9`` on six cores: 1,215 s, 3,601 CPU s, three bench builds at once
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ci_time.rst

   * - eq_1
     - tully_ptr
     - ``route_opens.tcl`` and ``mend_route.tcl`` with the shared procedures on clean_1's inputs: ``9_opens`` and ``9_rules`` equal to clean_1's
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - late_stages_shared.rst
   * - eq_2
     - tully_ptr
     - trim, rules, crossing hold, mend, detours and hold before and after the shared procedures, same inputs, platform Liberty: every output equal
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - late_stages_shared.rst
   * - cell_counts_1
     - both
     - ``scripts/cell_counts.tcl`` on clean_1's final databases: lane 11,048 placed cells without fill, chip level 43,276, 87,468 in all
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - cell_counts.rst
   * - bench_lane_1, bench_ptr_1
     - both
     - ``signoff --only lock,design,bench`` with the board-like reset: lane 15 of 15, chip 18 of 18, sustained_mhits 16.667
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (weaknesses)
   * - coverage_lane_1, coverage_ptr_1
     - both
     - ``signoff --only lock,design,coverage`` with the board-like reset: lane 100% lines, 98.519% branches; chip 99.295% and 98.054%; missed lines as before
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (weaknesses)
   * - tb_run_1, latency_1, four_state_1
     - tully_ptr
     - ``bash tb/run.sh`` 12 of 12, ``make latency`` 10 cycles in every lane, four-state 206 ports none unknown, all with the board-like reset
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (weaknesses)
   * - ci_final_1
     - both
     - ``bash .ci/run`` on commit 7144e13 in a fresh clone beside the lock, empty HOME, on a loaded machine: 14 passed, 0 failed, 22 min 51 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ci_time.rst
   * - gatesim_lane_1
     - tully_lane
     - ``signoff --only gatesim`` on the lane's signed-off database with the board-like reset, random starts included: 24 of 24
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (weaknesses)
   * - gatesim_ptr_1
     - tully_ptr
     - ``signoff --only gatesim`` on clean_1's database with the board-like reset: 11 of 24; from random starts the lanes' queue pointers stay unreset (assertion "queue count above 16")
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (weaknesses)
   * - gatesim_ptr_2
     - tully_ptr
     - the same with test_mode raised for 2 ns only in runs started from random values: 24 of 24
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (weaknesses)
   * - ci_final_2
     - both
     - ``bash .ci/run`` on commit 254bfa3 in a fresh clone beside the lock, empty HOME, beside the chip's ECO at low priority: 14 passed, 0 failed, 21 min 10 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ci_time.rst
   * - tb_pre
     - tully_ptr
     - tb/run.sh with stall_pairs and slow_core on the scheduler of dce2185: 12 of 14, both new runs fail (4 of 8 pairs after the stall; up to 12 pairs a burst lost at 40 MHz)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - scheduler_order.rst
   * - tb_fix
     - tully_ptr
     - the same on a652d14: 14 of 14, 16.667 M hits/s with random strips, on one strip and in lane 1; 40 MHz bursts lose nothing beyond the counted drops
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - scheduler_order.rst
   * - function_ptr_1
     - tully_ptr
     - signoff --only lock,design,bench,coverage,mutants on a652d14 before the new bench cases: bench 18 of 18, 99.30% lines, 98.06% branches, mutants 28 of 30 and 18 of 20, survivors 3, 25, 99 and 105
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - scheduler_order.rst
   * - lane_so_1
     - tully_lane
     - the lane's whole sign-off with --record in make signoff on a652d14 (clean_2): SIGNOFF PASS, 28 checks, setup +0.128, hold +0.028, 2.474 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - signoff.csv
   * - clean_2
     - tully_ptr
     - make signoff on a652d14 from an empty build folder, the chip's chain resumed on 3ac16a6 from the saved ECO func database and run to GDS (GDS FINISH PASS); the flow's own figures for every stage are in clean_2.rst
     - -0.19
     - -0.20
     - +0.04
     - 0
     - 0 (router)
     - not recorded
     - clean_2.rst
   * - lane_so_2
     - tully_lane
     - whole sign-off on 3ac16a6 beside the chip's routing: ERROR in bench, the bench's compile not ended after 60 minutes; stopped by hand
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ci_time.rst
   * - tb_split_1
     - bench
     - the bench with a process per test and no unrolled loops: compile 2 min 56 s at -O1 with three jobs, largest file 11 MB against 99 MB; the twelve run logs equal the old bench's
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ci_time.rst
   * - lane_so_3
     - tully_lane
     - whole sign-off with --record on 422f191: SIGNOFF PASS, 28 checks, bench 15 of 15, mutants 30 of 30 and 20 of 20, lines 100%, branches 98.52%, setup +0.128, hold +0.028, 2.474 mW (figures equal lane_so_1's)
     - +0.128
     - 0
     - +0.028
     - not run
     - 0
     - not recorded
     - signoff.csv
   * - ptr_timing_2
     - tully_ptr
     - signoff --only timing on clean_2's 9_final: setup -0.186 on the FIFO B crossing into u_scheduler.in_flight, shift hold -0.132 at u_config.word[0], slew 2.529 ns at a nor3_1
     - -0.186
     - -0.199
     - -0.132 (shift)
     - not run
     - not run
     - not recorded
     - clean_2.rst
   * - ptr_so_2
     - tully_ptr
     - whole sign-off of clean_2 on 422f191 (no --record): SIGNOFF FAIL, 28 checks pass (drc, lvs, routing, bench 18 of 18, gatesim 24 of 24, lines 99.30%, branches 97.82%, mutants 29 of 30 and 18 of 20, IR VDD 0.94%, 79.1 mW); slack and electrical fail as in ptr_timing_2, record against clean_1's figures
     - -0.186
     - -0.199
     - -0.132 (shift)
     - 0
     - 0
     - not recorded
     - README (status)
   * - crossing_x1
     - tully_ptr
     - the changed crossing-hold stage on a copy of clean_2's 9_rules, then signoff --only timing: setup +0.003, no slew miss, shift hold -0.132 at u_config.word[0] and [1] left
     - +0.003
     - 0
     - -0.132 (shift)
     - not run
     - 0 (router)
     - not recorded
     - clean_2.rst
   * - crossing_x2
     - tully_ptr
     - the crossing-hold stage of f19e480 (ten unique shift paths an endpoint) on a copy of clean_2's 9_rules, then signoff --only timing: 18 delay cells on 17 branches, setup +0.003, hold +0.031 (shift), no slew miss
     - +0.003
     - 0
     - +0.031 (shift)
     - not run
     - 0 (router)
     - not recorded
     - clean_2.rst
   * - ptr_so_3
     - tully_ptr
     - whole sign-off with --record of the layout of f19e480 (make chip-gds reran the crossing-hold stage and the GDS), from a checkout of f19e480: 29 checks pass, levels fails (the lane run it found, lane_rel_1, had read changed chip bench files), so the lanes counted no power (69.2 mW)
     - +0.003
     - 0
     - +0.031 (shift)
     - 0
     - 0
     - 736,040
     - clean_2.rst
   * - ptr_so_4
     - tully_ptr
     - whole sign-off with --record of the same layout, with the lane's run lane_so_3 of 422f191: SIGNOFF PASS, 30 checks (drc, lvs, routing, levels, bench 18 of 18, gatesim 24 of 24, mutants 29 of 30 and 18 of 20, IR VDD 0.94%, 79.10 mW), 3,600 s at eight jobs; wrote runs/signoff.csv
     - +0.003
     - 0
     - +0.031 (shift)
     - 0
     - 0
     - 736,040
     - clean_2.rst
   * - antenna_so25
     - tully_ptr
     - scripts/antenna_strict.sh on the GDS of f19e480 (3,739 s): ANTENNA FAIL, 20 markers, 10 at a ratio of 222 on two nets at the pins of u_out_queue.u_ram_out16, 10 between 200 and 220
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - clean_2.rst
   * - lane_rel_1
     - tully_lane
     - signoff run --release on the lane of 422f191 (1,171 s): SIGNOFF PASS, 29 checks, record within 2%; the chip's bench files, which the lane's bench reads, changed to 492b86e's during the run
     - +0.128
     - 0
     - +0.028
     - not run
     - 0
     - not recorded
     - README (status)
   * - lane_rel_2
     - tully_lane
     - signoff run --release on 4753b03 (the lane of 422f191, the chip's bench files of 492b86e and 453a374), 1,129 s at three jobs: SIGNOFF PASS, 29 checks, record within 2%
     - +0.128
     - 0
     - +0.028
     - not run
     - 0
     - not recorded
     - README (status)
   * - ci30
     - both
     - bash .ci/run on commit 4753b03 in a fresh clone beside the lock, empty HOME, beside the chip's detailed route: 14 passed, 0 failed, 25 min 32 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ci_time.rst
   * - tb30_pre
     - tully_ptr
     - tb/run.sh with later_head, later_head_reserved and later_head_read on the scheduler of 422f191: 11 of 12, the stall run fails; every try of the three loses the pair with no counter
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - scheduler_order.rst
   * - tb30_fix
     - tully_ptr
     - the same on 492b86e: 12 of 12, 16.667 M hits/s; 40 MHz bursts drop 4,421 of 12,800 hits (4,147 on 422f191), none lost beyond the counted drops
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - scheduler_order.rst
   * - fn30
     - tully_ptr
     - signoff --only lock,design,bench,coverage,mutants on 492b86e before the later_head cases: bench 18 of 18, mutants 28 of 30 and 16 of 20, new survivors 3 and 106 in the scheduler's new rule
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - scheduler_order.rst
   * - fn30b
     - tully_ptr
     - the same with the later_head cases (453a374): bench 18 of 18, 99.32% lines, 97.86% branches, mutants 29 of 30 and 17 of 20, survivors 25, 94, 99 and 107
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - scheduler_order.rst
   * - line_bound_30
     - tully_ptr
     - tests/mutants/line_bound.py on 492b86e: 2 of 2 proven (31 s); --selftest 2 of 2 broken copies refuted (593 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - scheduler_order.rst
   * - logic30
     - tully_ptr
     - signoff --only crossings,structure,size,equiv,rtl on chip_30's global-route database: crossings fails on the names u_fifo_a.rd_bin[3] and u_fifo_b.rd_bin[3], which synthesis no longer merges with rd_gray[3]; the rest pass. logic30b: crossings passes without them (4753b03)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - commit 4753b03
   * - gatesim30
     - tully_ptr
     - signoff --only gatesim on the synthesis netlist of 492b86e (chip_30's 1_synth.v): 24 of 24, from three random starts and all ones, 549 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (status)
   * - chip_30
     - tully_ptr
     - make chip-gds chip-picture on 492b86e from synthesis, continued on adc0ca3 and ddcd1ad: 36,268 cells; CTS setup -0.06, hold +0.02; global route -1.16 (TNS -17.2), no overflow; detailed route clean, then -0.66 (TNS -11.3), hold -0.60; ECO, opens, detours, mend, hold, trim, rules and crossing-hold stages (8,285 s from the mend stage), the final setup stage (369 s), GDS FINISH PASS; die 8,693,428 um2 (core sized from the new netlist)
     - +0.02
     - 0
     - +0.04
     - 0
     - 0 (router)
     - 737,500
     - chip_30.rst
   * - antenna_30d
     - tully_ptr
     - scripts/antenna_strict.sh --threads 2 on a stream of chip_30's 9_detours.def without seal ring or fill (1,209 s of KLayout): ANTENNA PASS, 36 markers between 200 and 220, none over
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_30.rst
   * - ptr_so_30
     - tully_ptr
     - whole sign-off with --record of chip_30 (3,379 s at twelve jobs, lane_rel_2 beside it): SIGNOFF FAIL, 28 passed (drc, lvs, levels, slack, bench 18 of 18, gatesim 24 of 24, 78.62 mW); clocks fail (716 ps slew at typ on the six flops of clknet_3_4__leaf_u_cluster.out_clk) and goals fail (die 8,693,428 um2); runs/signoff.csv restored to ptr_so_4's
     - +0.019
     - 0
     - +0.040
     - 0
     - 0
     - 737,500
     - chip_30.rst
   * - antenna_30
     - tully_ptr
     - scripts/antenna_strict.sh --threads 2 on the GDS that ptr_so_30 judged: ANTENNA PASS, 28 markers between 200 and 220 (worst 201.7), none over
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_30.rst
   * - scan_30
     - tully_ptr
     - scripts/scan_shift.sh on the database that ptr_so_30 judged: SCAN PASS, 5,065 and 5,064 cycles, 0 mismatches; scripts/outline.py on it (outline_30): OUTLINE PASS, 52.98% by the netlist, die 2,546.88 x 3,413.34 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_30.rst
   * - ptr_t30
     - tully_ptr
     - chip_30 after the clock detour and final setup stages of 84b7469, run by hand on 9_crossing: signoff --only timing,routing,antenna,placement, every check passes (clocks 16 of 16, slack 36 of 36); no GDS
     - +0.028
     - 0
     - +0.041
     - 0
     - not run
     - 737,520
     - chip_30.rst
   * - chip_30b
     - tully_ptr
     - make chip-gds chip-picture on ddcd1ad and 84b7469 in a second checkout, freeze outline (core 1,723.68 x 2,585.52 um at 53.13%), continued on b2d64c7 in the main checkout from 8_route.odb: CTS -0.35 (TNS -0.80), hold +0.04; global route -0.97 (TNS -11.3), hold -0.24, no overflow; detailed route clean in 10,061 s, then -1.38, hold -0.70; ECO to final setup stages 9,782 s, every route clean; flow timing of 9_final +0.04 and +0.04; GDS FINISH PASS
     - +0.04
     - 0
     - +0.04
     - 0
     - 0 (router)
     - 731,250
     - chip_30.rst
   * - ptr_t30b
     - tully_ptr
     - signoff --only timing,routing,antenna,placement on chip_30b's 9_final before the GDS: every check passes, clocks 16 of 16, slack 36 of 36
     - +0.042
     - 0
     - +0.041
     - 0
     - not run
     - 731,250
     - chip_30.rst
   * - ptr_so_30b
     - tully_ptr
     - whole sign-off with --record of chip_30b before the SRAM diode stage (about 36 min at twelve jobs, lane_rel_2 beside it): SIGNOFF FAIL, 29 passed (drc, lvs, clocks 16 of 16, slack, bench 18 of 18, gatesim 24 of 24, 78.668 mW); goals fails only on the pending row of the die area, which had nothing left to hold (die 8.6756e+06 um2)
     - +0.042
     - 0
     - +0.041
     - 0
     - 0
     - 731,250
     - chip_30.rst
   * - antenna_30b
     - tully_ptr
     - scripts/antenna_strict.sh --threads 2 on the GDS that ptr_so_30b judged (1,340 s of KLayout): ANTENNA FAIL, 22 markers, 12 between 200 and 220, 10 at a ratio of 254 at two gates behind B_ADDR[2] of u_out_queue.u_ram_out16.u_out16 (net19245, 397 um of Metal3); scan_30b on its database: SCAN PASS, 5,065 and 5,064 cycles; outline_30b: OUTLINE PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_30.rst
   * - chip_30b_diodes
     - tully_ptr
     - chip_30b's SRAM diode stage (flow/chip/sram_diodes.tcl, e862a0c) on 9_setup.odb, the final setup stage's database: 101 diodes on 66 nets in 20 s, routed clean in 180 s; GDS FINISH PASS
     - +0.04
     - 0
     - +0.04
     - 0
     - 0 (router)
     - 731,800
     - chip_30.rst
   * - ptr_so_30c
     - tully_ptr
     - whole sign-off with --record of chip_30b after the SRAM diode stage (2,470 s at eleven jobs, lane_so_3 beside it): SIGNOFF PASS, 30 passed, 4 not applicable; bench 18 of 18, gatesim 24 of 24, clocks 16 of 16, slack 36 of 36, 78.68 mW, IR 0.81% on VDD, die 8.6756e+06 um2; runs/signoff.csv holds its figures
     - +0.042
     - 0
     - +0.041
     - 0
     - 0
     - 731,800
     - chip_30.rst
   * - antenna_30c
     - tully_ptr
     - scripts/antenna_strict.sh --threads 4 on the GDS that ptr_so_30c judged (1,319 s of KLayout): ANTENNA PASS, 12 markers at 201.6, none over 220
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_30.rst
   * - scan_30c
     - tully_ptr
     - scripts/scan_shift.sh on the database that ptr_so_30c judged: SCAN PASS, 5,065 and 5,064 cycles, 0 mismatches; outline_30c: OUTLINE PASS, core 1,723.68 x 2,585.52 um, die 8,675,557 um2
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_30.rst
   * - flat_30c
     - tully_ptr
     - scripts/flat_timing.sh on ptr_so_30c and lane_so_3: FLAT PASS, setup +0.042, hold +0.028 (func and shift); ir_30c: IR PASS, VDD 0.306%, VSS 0.192%; pads_30c: PADS PASS, 7.9 mA per core supply pad
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_30.rst
   * - handoff_30c
     - tully_ptr
     - make handoff on ptr_so_30c and lane_so_3: the hand-off in build/handoff, runs/handoff.rst, the bonding list and the bus plan's tables
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_30.rst
   * - ptr_rel_30c
     - tully_ptr
     - signoff run --release on d8d030c (chip_30b, the database and GDS that ptr_so_30c judged), about 39 minutes at six jobs beside ci_d8: SIGNOFF PASS, 31 checks, record 16 of 16 within its bounds; the kit's extra DRC rules were not run, since the release is over 10,000 cells
     - +0.042
     - 0
     - +0.041
     - 0
     - 0
     - 731,800
     - chip_30.rst
   * - ci_d8
     - both
     - bash .ci/run on d8d030c in a fresh clone with an empty HOME and only PATH and the kit variables set, beside ptr_rel_30c: 14 passed, 0 failed, 26 min 44 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (targets)
   * - fp_gds_30b
     - tully_ptr
     - make chip-floorplan-gds (e03fc33) on chip_30b's floorplan (the flow of 6ac67c6 to the power grid): GDS FINISH FAIL, 76 M2.b and 4 NW.b markers in each of the two lane-pair gap windows, the own TM2.bR check 2 places at (1272.24, 395.52) and (1272.24, 3014.04); no marker of the maximal deck
     - not run
     - not run
     - not run
     - not run
     - FAIL
     - not recorded
     - chip_36.rst
   * - fp_gds_36
     - tully_ptr
     - make chip-floorplan-gds (e03fc33) on the floorplan of 3779cf9: GDS FINISH PASS, 0 markers of the main and maximal decks in 13 windows, TM2.bR 0 places
     - not run
     - not run
     - not run
     - not run
     - 0 (windows)
     - not recorded
     - chip_36.rst
   * - nwell_30b, nwell_36
     - tully_ptr
     - the kit's main deck with only its nwell table on the whole floorplan stream of chip_30b and of 3779cf9 (about 12 min each at four threads): 8 NW.b markers on the lane-pair edges of chip_30b, none there on the new floorplan; 6 NW.b and 41 NW.b1 in each at the origin, where the streams still held standard cells
     - not run
     - not run
     - not run
     - not run
     - see stage
     - not recorded
     - chip_36.rst
   * - chip_36
     - tully_ptr
     - make chip-gds on 3779cf9's floorplan (lanes of a pair 5.28 um apart, ring lines 5.0 um apart) to the final GDS; flow estimate at the end +0.03 and +0.04
     - -0.99 (global route)
     - -16.38
     - -0.13
     - 0
     - 0 (router)
     - not recorded
     - chip_36.rst
   * - gds_36
     - tully_ptr
     - finish_gds.sh (e03fc33) on chip_36's final GDS: GDS FINISH PASS, density passes (Activ 41.17%, Metal1 41.84%), 0 markers of the main and maximal decks in 13 windows, TM2.bR 0 places
     - not run
     - not run
     - not run
     - not run
     - 0 (windows)
     - not recorded
     - chip_36.rst
   * - ptr_t36
     - tully_ptr
     - signoff --only timing,routing,antenna,placement on chip_36's 9_final before the GDS: 11 passed
     - +0.019
     - 0
     - +0.041
     - 0
     - not run
     - not recorded
     - chip_36.rst
   * - lane_so_36
     - tully_lane
     - whole sign-off of the unchanged lane (build/signoff/lane, for the own checks of both levels), at three jobs: SIGNOFF PASS, 29 passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (targets)
   * - antenna_36, scan_36, outline_36
     - tully_ptr
     - scripts/antenna_strict.sh --threads 2 on chip_36's GDS: ANTENNA PASS, 10 markers at 200.3, none over 220; scan_shift.sh: SCAN PASS, 5,065 and 5,064 cycles, 0 mismatches; outline.py: OUTLINE PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_36.rst
   * - ptr_so_36
     - tully_ptr
     - whole sign-off with --record of chip_36 (drc 7,522 s at twelve jobs, beside lane_so_36, the antenna deck and flat_36): SIGNOFF FAIL, 28 passed; lvs and levels failed, since the lane's own run was started after it; power 69.04 mW without the lanes' power; its runs/signoff.csv figures were not kept
     - +0.019
     - 0
     - +0.041
     - 0
     - drc passes
     - 732,163
     - chip_36.rst
   * - ir_36, pads_36
     - tully_ptr
     - scripts/ir_combined.py on lane_so_36 and ptr_so_36 (IR PASS, 0.238% on VDD) and scripts/pad_currents.py on ptr_so_36 (PADS PASS); both read ptr_so_36's power, which left out the lanes, so they understate
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_36.rst
   * - ptr_lv36
     - tully_ptr
     - signoff --only lvs,levels on chip_36 after lane_so_36 passed: stopped with the machine before it ended, no result
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - chip_36.rst
   * - flat_36
     - both
     - scripts/flat_timing.sh on ptr_so_36 and lane_so_36: FLAT PASS, setup +0.019, hold +0.028 (func and shift)
     - +0.019
     - 0
     - +0.028
     - not run
     - not run
     - not recorded
     - chip_36.rst
   * - ci36
     - both
     - bash .ci/run on e03fc33 in a fresh clone with an empty HOME, beside chip_36's later stages: 14 passed, 0 failed, 1,611 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - README (targets)
   * - lane_36r
     - tully_lane
     - make lane-gds lane-views lane-picture from an empty build folder on 26667b4: flow timing at the end as lane_so_3's
     - +0.128
     - 0
     - +0.028
     - 0
     - 0 (router)
     - 172,402
     - chip_36r.rst
   * - lane_so_36r
     - tully_lane
     - whole sign-off of lane_36r with --record, at three jobs: SIGNOFF PASS, 28 passed, figures as before
     - +0.128
     - 0
     - +0.028
     - not run
     - 0
     - 172,402
     - chip_36r.rst
   * - chip_36r
     - tully_ptr
     - make chip-gds on 26667b4 from an empty build folder, chip_36 built again: to the detailed route (15,947 s, clean, antenna rounds as chip_36), each stage's figures equal to chip_36's; the ECO chain, GDS and sign-off not run
     - -0.99 (global route)
     - -16.38
     - -0.13
     - 0
     - 0 (router)
     - not recorded
     - chip_36r.rst

Pictures: ``tully_lane.png`` (routed lane, run lane_route_1) and ``tully_ptr.png`` (the chip's final GDS with seal ring and fill, chip_36, run gds_36). The function checks of this state are recorded by run name in the commit messages: bench_ptr_prefix (chip bench 18 of 18), mut_lane_work (lane mutants 30 of 30 and 19 of 20), function_ptr_freeze (chip bench, coverage and mutants, 26 of 30 and 16 of 20, on the freeze RTL), function_ptr_m1 (chip bench, coverage and mutants, 29 of 30 and 17 of 20, with the tests for mutants 27, 91 and 102), lane_full_2 (lane gatesim, power 2.503 mW and IR drop 0.053% pass), fn_lane_fc and fn_ptr_fc (bench, coverage, mutants and gatesim at both levels with the free-cycle test: lane mutants 30 of 30 and 20 of 20, chip mutants 29 of 30 and 17 of 20 with the four survivors that ``tests/mutants/check.py`` proves).
