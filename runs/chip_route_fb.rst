The chip of this flow to detailed routing, run fb_1
===================================================

Run fb_1 built the chip with the flow of commit 8b46c7e in a clone of its own: the platform's standard-cell Liberty in every stage, the lane rebuilt with it, the signal ports on the pad cells' Metal5, free placement and the antenna repair at global route with 30% of margin. The placement, clock tree and global route stages ran at four threads, the detailed route at twelve, beside the lane's sign-off run at three jobs and the refactor checks of ``runs/late_stages_shared.rst``, so the times are those of a loaded machine.

Timing is the flow's stage timing, which now equals sign-off's (``runs/flow_signoff_correlation.rst``), with propagated clocks, in ns.

=================  ==============  ==============  ===============  ===============  ========
Stage              func setup,     func hold,      shift hold,      Route or         Time
                   slow (TNS)      fast            fast             overflow
=================  ==============  ==============  ===============  ===============  ========
placement          -0.253 (-0.76)  ideal clocks                                      192 s
clock trees        -0.246 (-1.03)  +0.061 (slow)                                     491 s
global route       -0.849 (-9.84)  +0.062 (slow)                    4.83 m, 0        275 s
detailed route     -0.674 (-6.78)  -0.107          -0.107           4.01 m, 0 DRC    4,724 s
=================  ==============  ==============  ===============  ===============  ========

The worst setup paths after the detailed route are the cluster unit's: ``window_low`` to ``q_seed_ghost`` (-0.674 ns) and ``expire`` to ``after_time`` (-0.661 ns). The calibration unit's walk multiply, the worst at global route, and the receive FIFO's take loop have slack. The same stage of clean_1's recipe (run chip_route_t, kit Liberty) read -1.847 ns and TNS -709.4 ns on the flow's extraction and -1.685 ns at partial sign-off.

The detailed route took 79 minutes against 136 in clean_1. Its first pass ended clean after 55 minutes. The antenna rounds then found 161, 9 and 2 nets over the limit, and each round routed again, so the margin at global route did not spare them. The database has 1,401 antenna diodes (clean_1: 1,396).

The lane was rebuilt with the same Liberty in that clone and its whole sign-off run at three jobs, without ``--record`` (run fb_lane_1, 7,353 s beside the chip's build): 28 checks pass, drc, LVS, gatesim (24 of 24), bench, coverage and mutants among them. The only failing check is record, since setup slack moved from the recorded +0.3054 ns to +0.1282 ns (hold +0.0284 ns). With the kit's Liberty the lane's flow had optimized against slower cells than sign-off times, and now it stops at sign-off's own figure. Its bench was the one of commit 910e703, with the old reset step. ``make signoff`` runs the lane's sign-off with ``--record``, which will take the new figures into ``runs/signoff.csv``.

The post-route chain (``make chip-final``) was started on this database; its result is not part of this record.
