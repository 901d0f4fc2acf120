Chip run chip_36, a gap inside each pair of lanes and the core ring's lines 5 um apart
======================================================================================

Why
---

On chip_30b's GDS (``build/tully_ptr/8_final.gds`` of 6ac67c6) the kit's rules NW.b (NWells of one net at least 0.62 um apart) and M2.b (Metal2 at least 0.21 um apart) were broken where the lanes of a pair abutted, at y = 1,274.28 and 2,477.16 um: each lane's queue A (R0, on the lane's north edge) met the next lane's queue B (MX, on its south edge). TM2.bR (5.0 um beside a TopMetal2 line over 5 um wide, along a run of more than 50 um) was broken at (1,272.24, 395.52) and (1,272.24, 3,014.04) um, where the core ring's two 10 um TopMetal2 lines stood 3.0 um apart. Sign-off's drc passed that GDS (run ptr_so_30c), and so did ``flow/chip/finish_gds.sh``, whose windows did not reach those places and whose marker count was wrong (commit e03fc33).

Commit 3779cf9 keeps 5.28 um between the lanes of a pair (``flow/chip/bands.tcl``, the gap that every two facing macros keep) and spaces the ring's lines 5.0 um apart (``flow/chip/pdn.tcl``). The two gaps come out of the north band, from 100.38 to 89.82 um; the core and the die keep the freeze outline. Lanes 0 to 3 lie at y = 854.28, 1,279.56, 2,062.44 and 2,487.72 um (``3_macros.odb``).

Floorplan checks (``make chip-floorplan-gds``)
----------------------------------------------

The floorplan's stream without standard cells, with the seal ring and no fill, the kit's main deck and ``sg13g2_maximal.drc`` on every window of ``finish_gds.py`` and the own TM2.bR check, on commit e03fc33:

- fp_gds_30b, chip_30b's floorplan (the flow files of 6ac67c6 up to the power grid): GDS FINISH FAIL.

  ::

    marker M2.b in RM_IHPSG13_2P_BITKIT_16x2_EDGE_LR: 8      (window gap1, on y = 1,274.28)
    marker M2.b in RM_IHPSG13_2P_BITKIT_16x2_SRAM: 68
    marker NW.b in tully_ptr: 4
    marker M2.b in RM_IHPSG13_2P_BITKIT_16x2_EDGE_LR: 8      (window gap3, on y = 2,477.16)
    marker M2.b in RM_IHPSG13_2P_BITKIT_16x2_SRAM: 68
    marker NW.b in tully_ptr: 4
    TM2.bR at 1272.24,3014.04: lines 3.000 um apart
    TM2.bR at 1272.24,395.52: lines 3.000 um apart
    miss: TM2.bR own check: 2 places on 224 TopMetal2 polygons of the top cell
    miss: main deck markers in window gap1 inside 923.600,1254.280,2103.760,1294.280
    miss: main deck markers in window gap3 inside 923.600,2457.160,2103.760,2497.160
    GDS FINISH FAIL

  The maximal deck found no marker inside any window, and the kit's deck no TM2.bR marker in the ring windows: the own check is the one that sees TM2.bR.

- fp_gds_36, the floorplan of 3779cf9: GDS FINISH PASS, 0 markers of either deck in each of the 13 windows (a corner, fill, a lane, five macro gaps, the four sides of the ring), TM2.bR own check 0 places. The decks took 14 to 366 s a window at two threads, two windows at a time (the corner window 30 s).

- nwell_30b and nwell_36: the kit's main deck with only its nwell table (``-rd tables=nwell``, FEOL and BEOL off), on the whole stream of each floorplan, in about 12 minutes at four threads. On chip_30b's: 8 NW.b markers at x = 1,391 to 2,094 um on the two lane-pair edges. On the new one: none there. Both streams still held standard cells at the origin (the unplaced cells and the tie cells of the floorplan database), which gave 6 NW.b and 41 NW.b1 markers at y < 5 um in each; the floorplan stream now leaves the standard cells out (``flow/chip/floorplan_def.tcl``).

The stages
----------

``make chip-gds`` on the working tree of 3779cf9 (``flow/chip/bands.tcl`` then differed from the commit in one comment only), the synthesis netlist of chip_30 and the lane of lane_so_3, at the thread counts that ``flow/chip.mk`` pins. The first make was stopped in the ECO's func round; a second make went on from the saved ``8_route.odb``. Two floorplan check runs, a CI run and the case tests shared the machine during the later stages.

==================  ===========  ==================================================
Stage               Time         Result
==================  ===========  ==================================================
floorplan, macros,  10 s         core 1,723.68 x 2,585.52 um at 53.13%, die
power grid                       2,544.48 x 3,409.56 um
placement           481 s
clock trees         782 s        setup -0.46 (TNS -1.23), hold +0.04
global route        523 s        setup -0.99 (TNS -16.38), hold -0.13, no overflow
detailed route      12,375 s     clean; antenna rounds of 142 nets (367 diodes),
                                 7 nets (13) and 1 net (1); then setup -1.95
                                 (TNS -15.6), hold -0.56
ECO, func round     2,352 s      setup -1.00 (TNS -2.23) on its estimate
ECO, shift round    197 s        shift hold -0.25 at its start
open nets           15 s
detours             702 s        on 9_opens: -2.81 (TNS -42.4), hold -1.81
mend                2,254 s      on 9_detours: -3.19 (TNS -62.8), hold -1.81; 64
                                 drivers resized, 48 buffers, 14 slow clock nets
                                 mended; 128 cells, 244 nets
hold                275 s        on 9_mended: -0.40, hold -0.09; 35 cells, 70 nets
trim                1,487 s      on 9_hold: -1.07; 2 delay cells out; estimate
                                 -0.40 and -0.05
rules               331 s        on 9_trim: -0.15 (TNS -0.30), hold +0.01; one
                                 driver resized, one buffer
crossing hold       306 s        10 shift endpoints under 0.04 ns, a delay cell
                                 each
clock detours       260 s        two clock nets over three times the detour
                                 measure routed again
final setup         619 s        on 9_clocks: 0.00 and +0.04; +0.03 and +0.04
SRAM diodes         426 s        112 diodes on 69 nets
GDS and picture     2,340 s      GDS FINISH PASS (run gds_36, below)
==================  ===========  ==================================================

The lanes' pins
---------------

5.28 um is not a multiple of the 0.42 um pitch of the chip's horizontal tracks, so lanes 1, 2 and 3 sit 0.24, 0.24 and 0.06 um off that grid (their y from lane 0's: 425.28, 1,208.16 and 1,633.44 um), and the detailed router warned of 219 pins on each of them with no track through their centre (DRT-0419); lane 0's pins lie on the tracks. Every route ended with no violation. A gap of 7.56 um (two rows of 3.78 um, eighteen tracks) would keep the lanes on both grids.

The final GDS, run gds_36
-------------------------

``flow/chip/finish_gds.sh`` of e03fc33 in the GDS stage: fill in 164 s, the density deck in 810 s (Activ 41.17%, GatPoly 23.66%, Metal1 41.84% of 8,675,557 um2), the main deck 44 to 117 s and the maximal deck 75 to 304 s a window on 13 windows, the own TM2.bR check 0 places on 224 TopMetal2 polygons: GDS FINISH PASS, no marker of either deck in any window.

Sign-off
--------

- ptr_t36: ``signoff run --only timing,routing,antenna,placement`` on ``9_final.odb`` before the GDS, at four jobs: 11 passed, setup +0.019 ns, hold +0.041 ns, die 8.6756e+06 um2, 22,925 timed endpoints.
- ptr_so_36: ``signoff run signoff/tully_ptr.toml --out build/signoff/ptr -j 12 --record`` on the final database and GDS, with the antenna deck, the lane's run lane_so_36 and the flat timing run beside it, 7,522 s for drc: SIGNOFF FAIL, 28 passed (drc, clocks 16 of 16, slack 36 of 36, routing, antenna, bench 18 of 18, gatesim 24 of 24, coverage, mutants, goals among them), lvs and levels failed. Both failures name the lane: its own sign-off run, which the machine's replacement had taken away, was started 26 minutes after this one, so lvs found nothing to show the lane clean and levels no run that had judged its GDS. The run also took the lanes' power from their Liberty alone, which states none: 69.04 mW against 78.68 mW on chip_30b. Its figures in ``runs/signoff.csv`` were not kept.
- ptr_lv36: ``signoff run --only lvs,levels --out build/signoff/ptr_lv36`` after lane_so_36 had passed. It was stopped with the machine before it ended and gave no result; the machine that took its place had none of chip_36's databases. A run of lvs and levels alone would not have been a whole sign-off in any case.
- lane_so_36: the lane's whole sign-off at three jobs on the unchanged lane: SIGNOFF PASS, 29 passed.

Own checks on chip_36: ``scripts/antenna_strict.sh --threads 2`` ANTENNA PASS (10 markers at a ratio of 200.3, none over 220; antenna_36), ``scripts/scan_shift.sh`` SCAN PASS (5,065 and 5,064 cycles, three lockup latches, 0 mismatches; scan_36), ``scripts/outline.py`` OUTLINE PASS (outline_36), ``scripts/flat_timing.sh`` on ptr_so_36's and lane_so_36's netlists and parasitics FLAT PASS (setup +0.019 ns, hold +0.028 ns, func and shift; flat_36). ``scripts/ir_combined.py`` (IR PASS, 0.238% on VDD; ir_36) and ``scripts/pad_currents.py`` (PADS PASS; pads_36) ran on ptr_so_36, whose power left out the lanes, so their figures understate and do not count. ``make handoff`` was not run.
