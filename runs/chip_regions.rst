Placement regions of the west part
==================================

The two worst setup groups of the signed-off chip (ptr_full_c, +0.041 ns with the rules stage's useful skew, -0.199 ns on the flow's extraction with the kit's Liberty) were floorplan faults. Receive FIFO A sat beside its pads, and the take loop ran about 1.1 mm each way between it and the hit scheduler in the middle band. The cluster unit spread over 1.9 mm of the west column. These trials held units in placement regions during global placement (``flow/chip/regions.tcl``), all with the platform's Liberty, the signal ports on Metal5 and the lanes rebuilt with that Liberty, from the same ``4_pdn.odb``. Slack is in ns at the slow corner in mode func on ``clk``, at placement with ideal clocks, after the clock trees and at global route with propagated clocks, from ``flow/chip/report.tcl`` and ``flow/chip/stage_timing.tcl``.

Mechanics
---------

The chip is synthesized flat, so only 10,034 of its 32,345 cells keep their unit in their names, nearly all of them registers. The first trials held only those cells, and their logic stayed outside. The global placer's wire length then rose by half (2.72 to 4.09 m of half-perimeter) and the repair after placement left -13.88 ns (trial pv4). ``cell_units`` now gives each cell the unit of the named cells that its nets of at most 24 pins reach, in up to 12 steps from the registers, and leaves a cell that reaches two units with neither. It assigns 31,691 cells in 5 s.

Four tool limits shaped the script:

- The global placer takes a region's cells from a group of that region, not from the region itself (fp_1 placed as if there were no region).
- The detailed placer keeps every cell outside a group out of its region, so the resizer's buffers beside a region's cells could not be legalized (508 cells, DPL-0036, trial pv1). The regions are removed after global placement.
- The global placer counts every placement blockage, 82,454 um2 for the east channel, against each region wherever it lies, and refused a region west of the calibration SRAMs at 182% (trial pv10). The channel's soft blockage is now set after global placement.
- The resizer inside the timing-driven rounds stopped on the core reset net's buffering (RSZ-2008, fp_1 and pv11). That net is kept out of those rounds and buffered by the repair after placement. Turning the rounds' changes off instead left the whole repair to after placement, which built long chains of the smallest buffers (-10.89 ns before the setup repair, trial pv9).

Trials
------

=======  =============================================================  ==========  =========  ===========  ==================================================
Trial    Regions                                                        Placement   Clock      Global       Worst path at the last stage
                                                                                    trees      route
=======  =============================================================  ==========  =========  ===========  ==================================================
pv8      cluster unit, 20,947 cells, 0.35 mm2, at 70% in the column     refused                             the global placer's region check, 114% with the
                                                                                                            cells' placement padding
fp_2     FIFOs, scheduler, calibration and configuration in the         -2.117      -2.494     -2.285       the calibration unit's walk multiply, its logic
         middle band; receivers by their pads                                                  (TNS -56.0)  crowded among the FIFOs
pv12     FIFOs and scheduler west of the calibration SRAMs,              -1.870                             the scheduler's room logic, left by the output
         calibration and configuration between them; receivers                                              queue, 1.1 mm away each way
pv13,    FIFOs west of the calibration SRAMs; receivers by their pads   -0.276      -0.246     -1.761       the cluster unit's seed ghost and ghost event
fp_3     (``CHIP_REGIONS=1``)                                           (-0.34)     (-0.61)    (TNS -15.3)  registers; 5.40 m of route, one Metal5 overflow
fb_1     none, the recipe                                               -0.253      -0.246     -0.849       the calibration unit's walk multiply; 4.83 m of
                                                                        (-0.76)     (-1.03)    (TNS -9.8)   route, no overflow
=======  =============================================================  ==========  =========  ===========  ==================================================

TNS in ns is in parentheses. All five start from the same floorplan. fb_1 is the committed recipe with the platform's Liberty, the signal ports on Metal5 and the antenna repair at global route with 30% of margin. The same global-route database of clean_1, built with the kit's Liberty, reads -0.592 ns with the platform's (stage timing of ``7_global_route.odb``).

In fp_3 the take loop left the worst paths (FIFO B's entries to the scheduler, +1.52 ns at global route, on the crossing's 8 ns bound), but receiver A's clock tree grew from 1.27 to 1.33 ns at the slow corner to 1.80 to 2.13 ns, the route grew by 12%, and the cluster unit's paths, placed beside the FIFOs' write buses in the spine column, lost 0.9 ns. Free placement is kept. Both versions are in the repository: ``CHIP_REGIONS=1`` in a build folder of its own places with the FIFO region.

The cluster unit is not held. It is the largest unit of the chip level and fills two thirds of the spine column by itself. At 70% it would take 1.13 mm of the column's height, against the 1.45 mm that the placer spreads it over unconstrained (tenth to ninetieth percentile), and the global placer refused a region of that size once the cells' padding was counted. Its worst paths stay with the post-route stages.
