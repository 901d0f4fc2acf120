make signoff from a clean checkout, run clean_1
===============================================

``make signoff`` was started at 12:54 UTC on 2026-12-25 in a fresh clone of commit a24035c, with an empty build folder and an empty HOME, and no other argument. The lane's sign-off ran in the background beside the chip's build at three jobs, the chip's long stages at twelve threads. The first invocation was stopped in the chip's trim stage. ``make signoff`` was then run again in the same folder at 19:54, after a pull to commit 34008b5, which changed the bench and the own checks but neither ``flow/`` nor ``rtl/``. Every finished stage was kept, since each is redone only when the content of its inputs changes, and the half-written trim stage was redone. The lane's sign-off ran again, since the command always runs. Before the mutant proofs the folder was pulled to commit 5de82d9, so that step ran the corrected proofs (``runs/mutant_proofs.rst``).

Every database of the chip is bit for bit the database that ptr_full_c signed off (``cmp`` of the files, from ``1_synth.v`` to ``9_final.odb`` and ``9_final.def``). The GDS differs only in its time stamps: klayout's layout comparison finds the two layouts identical, and the layout picture is byte for byte the committed one. The stages thus repeat exactly at their pinned thread counts.

===================  =============================================  ===========  ==========================================
Step or stage        Command or script                              Time         Result
===================  =============================================  ===========  ==========================================
lane_gds             ``make lane-gds lane-views lane-picture``      773 s        pass; ``12_final.def``, ``1_synth.v`` and the
                                                                                 LEF and three Liberty views equal those of
                                                                                 lane_full_7
signoff_lane         ``signoff run signoff/tully_lane.toml -j 3``   119 min      SIGNOFF PASS, 28 pass; the 14 recorded figures
                     ``--record``, beside the chip's build                       equal lane_full_7's (``signoff.csv`` unchanged)
chip synthesis       flow/chip/config.mk, Yosys                     33 s         ``1_synth.v`` equal
floorplan to pdn     ``floorplan.tcl`` to ``pdn.tcl``                10 s         ``2_floorplan.odb`` equal
placement            ``place.tcl``                                  242 s        ``5_place.odb`` equal
clock trees          ``cts.tcl``, ``shift_hold.tcl``                681 s        ``6_cts.odb`` equal
global route         ``global_route.tcl``                           501 s        ``7_global_route.odb`` equal
detailed route       ``route.tcl``, twelve threads                  8,133 s      ``8_route.odb`` and ``8_route.def`` equal
ECO, func round      ``extract.tcl``, ``eco.tcl``,                  4,523 s      ``9_eco_func.odb`` and ``9_eco_func_routed.odb``
                     ``route_opens.tcl``                                         equal
ECO, shift round     ``extract.tcl``, ``eco.tcl``                   2,046 s      ``9_eco.odb`` equal, the round that was
                                                                                 resumed by hand before
open nets            ``route_opens.tcl``                            19 s         ``9_opens.odb`` equal
detours              ``extract.tcl``, ``detours.tcl``               465 s        ``9_detours.odb`` equal
mend                 ``extract.tcl``, ``mend.tcl``,                 1,627 s      ``9_mended.odb`` equal
                     ``mend_route.tcl``
hold                 ``extract.tcl``, ``mend_hold.tcl``             988 s        ``9_hold.odb`` equal
trim                 ``extract.tcl``, ``trim.tcl``                  30 min       ``9_trim.odb`` equal, redone
rules                ``rules.tcl``                                  7 min        ``9_rules.odb`` equal
crossing hold        ``crossing_hold.tcl``                          9 min        ``9_final.odb`` and ``9_final.def`` equal
GDS and picture      ``finish_gds.sh``, ``layout_picture.py``       15 min       ``8_final.gds`` identical in klayout's
                                                                                 comparison, picture equal
signoff_lane, again  ``signoff run signoff/tully_lane.toml -j 3``   7,007 s      SIGNOFF PASS, 28 pass, figures equal
signoff_ptr          ``signoff run signoff/tully_ptr.toml -j 8``    4,073 s      SIGNOFF OPEN, 29 pass, only ``routing``
                     ``--record``                                                open (top_layer, listed in
                                                                                 ``signoff/pending``); figures equal
antenna_strict       ``scripts/antenna_strict.sh``, niced,          8,308 s      ANTENNA PASS, 0 markers
                     beside the sign-off runs
latency              ``tests/latency/run.sh``                       12 s         pass, 10 cycles in every lane
mutant_proofs        ``tests/mutants/check.py`` and its selftest    638 s        4 of 4 PROVEN, 5 of 5 refuted
scan_shift           ``scripts/scan_shift.sh``                      50 s         SCAN PASS, chains of 5,057 and 5,056
four_state           ``scripts/four_state.sh``                      5 s          FOUR-STATE PASS, 206 ports, 0 unknown
flat_timing          ``scripts/flat_timing.sh``                     38 s         FLAT PASS, setup +0.041 ns, hold +0.037 ns
ir_combined          ``scripts/ir_combined.py``                     1 s          IR PASS, VDD 8.790 mV
pad_currents         ``scripts/pad_currents.py``                    0 s          PADS PASS
outline              ``scripts/outline.py``                         3 s          OUTLINE PASS
script_selftests     power cases, scan, four-state, flat timing     190 s        FAIL, flat timing's self-test (see below);
                     and antenna self-tests                                      passed when run again with the fix
                                                                                 (362 s)
===================  =============================================  ===========  ==========================================

The run ended with the count line ``13 passed, 1 failed`` and ``failed: script_selftests``. The chip's sign-off ended as ptr_full_c did::

    OPEN  routing      5 of 6 items passed, 1338 s
            fail top_layer: 43 nets above Metal5: clk on TopMetal2 at 1272.000 3304.000 um, ...
    SIGNOFF OPEN tully_ptr (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

with setup +0.041369 ns, hold +0.063002 ns, 78.288 mW, 35,072 synthesized cells and 22,850 timed endpoints among its recorded figures, each equal to the figure in ``signoff.csv``.

Flat timing's self-test failed three of its cases and its good case::

    - input: lane netlist build/signoff/lane_full/layout/final.v is missing
    == good: FAIL, the good inputs miss more than slack
    == renamed_chip_spef_for_lane: FAIL, no 'annotation' miss, see build/flat/selftest/renamed_chip_spef_for_lane/summary.rst

The self-test was run without inputs, and the script's default lane inputs named ``build/signoff/lane_full``, the folder of the sign-off runs made by hand before. ``make signoff`` writes ``build/signoff/lane``, so in a clean checkout the good case missed its inputs and the bad cases failed for the wrong reason. The step now passes the flat timing step's own inputs (``FLAT_INPUTS`` in the Makefile), and the script's default lane inputs are those of ``make signoff``. The step alone, run again in the same folder with that fix (run clean_1b), passed all 17 antenna cases, the scan and four-state cases and the eight flat timing cases, among them::

    == good: pass, FLAT PASS on slack alone
    == renamed_chip_spef_for_lane: pass, - annotation: func_slow, 1089468 warnings in reading SPEF, ...
    == script_selftests: pass in 362 s

The hold line bound proofs (``tests/mutants/line_bound.py``) joined ``make signoff`` after this run had started, so they were not among its steps. They passed in run proofs_free and in the CI run of commit 5de82d9.

Times
-----

The chip's stages from synthesis to detailed routing took 2 h 43 min, and the post-route stages to the final database about 3 h 26 min, the GDS 15 minutes and the chip's sign-off 68 minutes, beside a CI run and the strict antenna deck. The lane's sign-off (117 minutes at three jobs) runs beside the chip's build, so the whole chain takes about seven and a half hours from a clean checkout. The detailed route's last passes run on a few workers: the violations left after the fifth pass lay in two windows of the west logic column (x 500 to 600 um and 900 to 1,000 um, y 1,500 to 1,700 um), at 46% cell density, and its second run after the antenna diodes started from 7,793 violations and took 51 minutes. Neither was changed in this run. The strict antenna deck took 8,308 s under ``nice`` beside both sign-off runs, against 1,744 s alone.

Strict antenna deck, run antenna_strict_c
-----------------------------------------

``scripts/antenna_strict.sh`` now stands among the own checks of ``make signoff``, beside the chip's sign-off run. On the GDS of chip_cross_t it ran 1,744 s on one thread at a peak of 3.1 GB, and its deck was byte for byte the one of the earlier run by hand::

    report build/antenna_strict/antenna.lyrdb: 0 markers in 0 of 31 rule categories
    ANTENNA PASS (0 markers, 0 not allowed, 0 unreadable, 0 between 200 and 220)

Its self-test passed 17 of 17 cases, among them a plate of ratio 800, a ratio of 230, a diode joined only on Metal2 (which the kit's own deck passes), a missing top cell, six decks that lack an edited line, and two broken reports.
