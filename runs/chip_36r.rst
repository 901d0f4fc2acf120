Chip run chip_36r, chip_36 built again from the committed files
================================================================

Why
---

chip_36 (``runs/chip_36.rst``) is the last chip layout that the flow finished and the first whose GDS meets the kit's rules NW.b, M2.b and TM2.bR, but its whole sign-off did not pass, and the machine that took the place of the one that built it had an empty build folder: none of chip_36's databases, nor the lane's, was left. chip_36r builds the same layout again from the files of commit 26667b4, whose flow is chip_36's (the floorplan of 3779cf9, the GDS stage of e03fc33), so that the whole sign-off can be run on it in the order that ``make signoff`` uses.

Runs
----

On a free machine (15 cores, 48 GiB), in an empty build folder, at the thread counts that ``flow/lane.mk`` and ``flow/chip.mk`` pin:

- lane_36r: ``make lane-gds lane-views lane-picture``, 19 minutes from synthesis to the views and the picture. The lane's flow timing at the end equals lane_so_3's: setup +0.128 ns at the slow corner, hold +0.028 ns at the fast one (``reports/12_final/summary.rpt``).
- lane_so_36r: ``signoff run signoff/tully_lane.toml --out build/signoff/lane -j 3 --record``, beside the chip's placement and clock trees: SIGNOFF PASS, 28 passed, not applicable frozen, rebuilt, levels, goals, faults and record; setup +0.12818 ns, hold +0.028384 ns, 2.4737 mW, drc after 1,989 s. Its 14 figures in ``runs/signoff.csv`` are the same as before, so the file did not change.
- chip_36r: ``make chip-synth`` beside the lane's build, then ``make chip-gds``.

The stages of chip_36r
----------------------

Times are of each stage's own script (``run time`` in its log). The lane's sign-off ran beside the placement and the clock trees. Every figure is compared with chip_36's at the same stage.

==================  ===========  ==================================================
Stage               Time         Result
==================  ===========  ==================================================
floorplan, macros,  12 s         core 1,723.68 x 2,585.52 um at 53.13%, die
power grid                       2,544.48 x 3,409.56 um, lanes at y = 854.28,
                                 1,279.56, 2,062.44 and 2,487.72 um: as chip_36
placement           656 s
clock trees         1,059 s      setup -0.46 (TNS -1.23), hold +0.04: as chip_36
global route        679 s        setup -0.99 (TNS -16.38), hold -0.13, no
                                 overflow: as chip_36
detailed route      15,947 s     clean; antenna rounds of 142 nets (367 diodes),
                                 7 nets (13) and 1 net (1); 219 DRT-0419 pins on
                                 each of lanes 1-3: as chip_36
==================  ===========  ==================================================

Every stage so far gave chip_36's figures, so the rebuild is taken to repeat chip_36; this is judged by the figures above, not by comparing databases, since chip_36's are gone. The detailed route took 15,947 s against chip_36's 12,375 s, on the same twelve threads.

The ECO's func round started at the end of the detailed route. This record was written then: the ECO chain, the GDS stage with ``flow/chip/finish_gds.sh``, and the whole sign-off were not run on chip_36r. The saved stages up to ``8_route.odb`` are in the build folder; a make that has them goes on from there.
