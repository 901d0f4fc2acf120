make signoff from a clean checkout, run clean_1
===============================================

``make signoff`` was started at 12:54 UTC on 2026-12-25 in a fresh clone of commit a24035c, with an empty build folder and an empty HOME, and no other argument. The lane's sign-off ran in the background beside the chip's build at three jobs, the chip's long stages at twelve threads. The session ended while the chip's post-route stages were running, so the run did not reach the chip's GDS, its sign-off run or the own checks. Running ``make signoff`` again in the same folder takes it on from the last finished stage, since every stage is kept when the content of its inputs is unchanged.

Every database that the run finished is bit for bit the database of the build that ptr_full_c signed off (``cmp`` of the files), so the stages repeat exactly at their pinned thread counts.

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
trim to GDS          ``trim.tcl`` to ``crossing_hold.tcl``, GDS     not reached  the session ended in the trim stage
signoff_ptr          ``signoff run signoff/tully_ptr.toml``         not reached
own checks           latency to self-tests                          not reached
===================  =============================================  ===========  ==========================================

The chip's stages from synthesis to detailed routing took 2 h 43 min, against about three hours before, and the lane's sign-off no longer adds its time to the chain. The post-route stages up to the hold stage took 2 h 40 min; the trim, rules and crossing-hold stages (about 50 minutes before), the GDS (13 minutes), the chip's sign-off (53 minutes) and the own checks remain, so the whole chain is about seven and a half hours from a clean checkout. The detailed route's last passes run on a few workers: the violations left after the fifth pass lay in two windows of the west logic column (x 500 to 600 um and 900 to 1,000 um, y 1,500 to 1,700 um), at 46% cell density, and its second run after the antenna diodes started from 7,793 violations and took 51 minutes. Neither was changed in this run.

Strict antenna deck, run antenna_strict_c
-----------------------------------------

``scripts/antenna_strict.sh`` now stands among the own checks of ``make signoff``, beside the chip's sign-off run. On the GDS of chip_cross_t it ran 1,744 s on one thread at a peak of 3.1 GB, and its deck was byte for byte the one of the earlier run by hand::

    report build/antenna_strict/antenna.lyrdb: 0 markers in 0 of 31 rule categories
    ANTENNA PASS (0 markers, 0 not allowed, 0 unreadable, 0 between 200 and 220)

Its self-test passed 17 of 17 cases, among them a plate of ratio 800, a ratio of 230, a diode joined only on Metal2 (which the kit's own deck passes), a missing top cell, six decks that lack an edited line, and two broken reports.
