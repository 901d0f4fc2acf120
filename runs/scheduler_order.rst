Scheduler time order
====================

Cause
-----

The hit scheduler took from the two receive FIFOs independently. Behind an output stall, the registered output-queue credit opened for two cycles at each word that left the queue. The two hits of one pair contested their lane in the first cycle, and in the second the lane-spacing rule held the loser while the winner's FIFO sent its next head, which lay in another lane. One end gained a word at every opening, so its taken times ran ahead of the hits still waiting in the other FIFO, and the horizon, which follows the latest time on either bus, passed pending entries whose partners were still waiting. The retire engine removed them, and the pairs were lost with no counter. A core clock slower than the links gave the same loss through the hold line's credit.

Fix
---

A hit now waits while the other FIFO's head is a hit with an earlier raw timestamp that cannot be taken in that cycle, and an end-B hit waits while the end-A head is a configuration word that waits. A same-lane contest goes to the earlier hit, and at equal times to the end that lost the last contest (commit eb5941d).

With the two heads compared in the take cycle, the clock-tree stage ended at -0.881 ns, worst endpoint ``u_scheduler.in_flight[4]``. That path ran from a receive FIFO entry through the read multiplexer (2.07 ns at placement), the 24-bit subtraction of the two timestamps (about 2 ns at the slow corner) and the take decision (-0.460 ns at placement with ideal clocks). The order is therefore registered and used while both heads are the ones of the previous cycle, and two hit heads of unknown order both wait a cycle (commit a652d14). The clock-tree stage then ended at -0.120 ns, and the order registers have 1.03 ns to spare at placement.

Runs
----

tb_pre is tb/run.sh with the two new bench runs on the scheduler of commit dce2185. tb_fix is the same on commit a652d14. unit_fix is tests/core/run.sh.

==============================  ==========================================  ==========================================
Check                           Before (tb_pre, dce2185)                    After (tb_fix, unit_fix, a652d14)
==============================  ==========================================  ==========================================
stall_pairs (4 trials)          FAIL, 4 of 8 pairs out, PAIRS 4, no         8 of 8 cluster words in each trial
                                counter
slow_core (16 bursts of 400)    FAIL, up to 12 pairs a burst lost beyond    0 lost in every burst; 6,400 pairs sent,
                                the counted drops; 6,400 sent, 3,723 out,   3,087 out, 4,107 hits dropped and counted
                                2,420 hits dropped
tb/run.sh                       12 of 14                                    14 of 14
sustained rate, random strips   16.667 M hits/s                             16.667 M hits/s
full rate, one strip, one lane  not checked in one lane                     pass on both (pulser test)
scheduler unit checks           5 of 27 fail                                27 of 27
==============================  ==========================================  ==========================================

Run function_ptr_1 (signoff --only lock,design,bench,coverage,mutants on a652d14, before the two new bench runs were added) passed the bench 18 of 18, coverage and mutants. Its mutant sample left one new survivor, ``'!ready_b' inverted`` in the end-A hold (mutant 3), which no bench run noticed; the bench gets a directed test for it. The line bound proof (``tests/mutants/line_bound.py``) passes with the new scheduler (2 of 2 proven).

Weakness
--------

At a core clock below the links' word rate, the wait cycle after each take costs capacity when both ends hold hits: at 40 MHz the bench's bursts dropped 4,107 of 12,800 hits, against 2,420 before, all of them counted. At the rated 120 MHz the scheduler keeps the full rate of both links.

The bench was then cut back to the 12 runs that sign-off's design check takes (commit 4e18eb7), and config_order was added for mutant 3 (commit 89ba6e4). On an -O0 build of the bench all twelve run lines pass on a652d14, and config_order, first in the 40 MHz run, fails on a copy with mutant 3 (an unexpected 3-strip cluster word); it passed 40 of 40 seeds alone on the fixed scheduler and failed 40 of 40 on the mutant.

The line bound's self-test broke the credit with ``LineMargin`` 3, which the old scheduler's two cycles of up to two takes each could overflow. With the wait cycle after each take, at most three hits are taken in those two cycles, and the proof found no counterexample within 48 cycles (run ci_check), With ``LineMargin`` 0 there was none within 48 cycles either, because the line now fills more slowly, so the self-test's broken copy uses ``LineMargin`` 0 and the search takes 64 cycles: refuted in cycle 60 from reset, in 764 s (run lb_selftest_2).
