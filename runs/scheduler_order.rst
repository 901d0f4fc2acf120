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

Later runs
----------

The bench was then cut back to the 12 runs that sign-off's design check takes (commit 4e18eb7), and config_order was added for mutant 3 (commit 89ba6e4). On an -O0 build of the bench all twelve run lines pass on a652d14, and config_order, first in the 40 MHz run, fails on a copy with mutant 3 (an unexpected 3-strip cluster word); it passed 40 of 40 seeds alone on the fixed scheduler and failed 40 of 40 on the mutant.

The line bound's self-test broke the credit with ``LineMargin`` 3, which the old scheduler's two cycles of up to two takes each could overflow. With the wait cycle after each take, at most three hits are taken in those two cycles, and the proof found no counterexample within 48 cycles (run ci_check), With ``LineMargin`` 0 there was none within 48 cycles either, because the line now fills more slowly, so the self-test's broken copy uses ``LineMargin`` 0 and the search takes 64 cycles: refuted in cycle 60 from reset, in 764 s (run lb_selftest_2).

Second rule: the word behind the earlier head
---------------------------------------------

Cause
~~~~~

The time order of commit a652d14 held a hit only while the other head was an earlier hit that was not ready, or, for end B, while end A's head was a configuration word that waited. When the earlier head was ready, the later head of the other end went in the same cycle, although the hits behind the earlier head, which the scheduler could not see, could be earlier than it as well. When the other head was a configuration word that was taken, or a reserved or discarded word, the head of the other end went in the same cycle, ahead of the hits behind that word. Each such take moved the latest time on by as much as the gap in the other stream, and the horizon passed entries whose partners still waited in a FIFO.

Fix
~~~

Each receive FIFO now gives its second word. The scheduler registers four orders each cycle: of the two heads, of each head against the other end's second word, and of the two second words, together with whether each of those words was in its FIFO and whether a second word was a hit. After a pop at one or both ends the order of the new heads is therefore known in the next cycle. A head waits while the other head is a word other than a hit, and while it is an earlier hit, unless that hit is taken in the same cycle and the word behind it is known to be no earlier than the waiting head: that end took no word in the previous cycle and the word was a hit no earlier then, or the FIFO holds no word behind it (commit 492b86e). The bench gained later_head and its two variants, a reserved word and a read of ``WINDOW`` in the place of end A's second hit (commit 453a374).

Runs
~~~~

tb30_pre is ``tb/run.sh`` with the three new cases on the scheduler of 422f191; tb30_fix is the same on 492b86e. fn30 and fn30b are ``signoff run --only lock,design,bench,coverage,mutants`` on 492b86e, without and with the new cases.

==============================  ==========================================  ==========================================
Check                           Before (tb30_pre, 422f191)                  After (tb30_fix, fn30b, 492b86e)
==============================  ==========================================  ==========================================
later_head (5 tries)            FAIL in every try: no cluster word, PAIRS   1 cluster word, PAIRS 1, CLUSTERS 1 in
                                0, no counter                               every try
later_head_reserved (5 tries)   FAIL in every try, as above, BAD_TYPE 1     pass, BAD_TYPE 1
later_head_read (5 tries)       FAIL in every try, as above                 pass
tb/run.sh                       11 of 12 (the stall run fails)              12 of 12
sustained rate, random strips   16.667 M hits/s                             16.667 M hits/s
latency                         10 cycles in every lane                     10 cycles in every lane
scheduler unit checks           27 of 27 (the checks of that rule)          30 of 30
slow_core at 40 MHz, seed 7     3,031 of 6,400 pairs out, 4,147 hits        2,491 pairs out, 4,421 hits dropped,
                                dropped                                     0 lost in every burst
hold line bound (line_bound)    2 of 2 proven                               2 of 2 proven (31 s)
==============================  ==========================================  ==========================================

In fn30, without the new cases, the chip's mutant sample left two new survivors in the new rule, 3 (the order of end A's second word against end B's head stuck at 'no earlier') and 106 ('!fifo_a_next_valid' inverted); both let a later head go beside an earlier head whose second word is earlier.

Capacity at a slow core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 40 MHz the new rule drops more hits than the old one: 4,421 of 12,800 in the bench's bursts against 4,147 on 422f191 in the same run (the README's earlier figure, 4,107, was run tb_fix on a652d14). The bench's pairs are on one strip each, so the two hits of a pair share a lane and are taken at least three cycles apart. While the later hit of a pair waits for its lane, every later hit waits as well. The next pair can start in the cycle in which the waiting hit is taken only if its earlier hit is at the head of the other FIFO; if it lies behind the waiting hit in the same FIFO, it goes a cycle later, since each FIFO gives one word a cycle. The old scheduler started the next pair in that cycle either way, which is the take that this rule forbids. Two variants were run in a scratch copy of the bench to bound the cost:

====================================================  ===============  ==============
Scheduler                                             Hits dropped     Pairs out
====================================================  ===============  ==============
422f191, a later head goes with any ready earlier one  4,147            3,031
strict order, only the earlier head (or equal times)   4,780            2,072
492b86e, the word behind known from registered orders  4,421            2,491
the word behind compared in the take cycle              4,343            2,516
====================================================  ===============  ==============

The last row is the most that knowing the word behind can give, and it still drops more than the old scheduler, so no choice of which orders to register meets the old capacity under the rule. At the rated 120 MHz the scheduler keeps the full rate of both links (16.667 M hits/s per end with random strips, on one strip and in one lane).

Weakness
--------

At 40 MHz the bench's bursts drop 4,421 of 12,800 hits, more than the 4,107 to 4,147 of the scheduler that let a later head run ahead, every drop counted. slow_core judges loss as pairs sent less pairs out less hits dropped, so a pair that loses both hits hides a silent loss elsewhere in the burst. A scratch copy of the bench that logged every hit the FIFOs accepted found 25 pairs lost with no counter on 422f191 and one on 492b86e, counted in ``SEARCH_LIMIT``.
