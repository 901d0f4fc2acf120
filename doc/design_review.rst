tully-ptr design review
=======================

The plan, the first version of the specification, was reviewed before design work by working concrete cases through it and recomputing its budgets. Rows R1 to R12 are the faults found then. Rows S1 to S6 are further cases that fail in the plan, found in a second reading of it. Every fix below is part of this design. Run names refer to the runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two hits on one strip are taken three cycles apart. The first hit's pointer update lands on the edge that latches the second hit's head read, so an entry is paired twice or skipped.
     - serious
     - The plan kept such hits five cycles apart. This design keeps three cycles and forwards the update inside the lane (S5).
     - run same_strip in all four end orders with an empty, a one-entry and a full queue, lane assertions
   * - R2
     - The ghost on strip 22 completes before the real pair on strip 21, or both complete in one cycle in adjacent lanes. A veto inside the lane keeps the ghost and moves the centroid by 0.14 strip.
     - serious
     - Veto and centroid moved to the cluster unit, which holds results in arrival order and drops a ghost whichever result came first.
     - run ghost
   * - R3
     - A strip's queue holds two unpaired entries ahead of the partner of a new hit. The search retires both and pushes the hit, so the pair is lost, and a noisy end loses most pairs of a strip.
     - serious
     - A retire engine in each lane retires heads older than the horizon in free read cycles. The remaining limit is counted in ``SEARCH_LIMIT``.
     - run stale, against the model
   * - R4
     - An unpaired entry waits 120 us. The 24-bit time wraps every 167.77 us, so the entry looks 47.8 us in the future, is never retired and pairs falsely later.
     - serious
     - Each entry carries a two-bit epoch and is retired two epochs after its push. All time arithmetic is modulo 2^24.
     - run wrap
   * - R5
     - Link A resets itself in mid-word while words follow without gaps, and the receiver joins the tail of one word to the head of the next for good. A misframed word could be carried out as configuration.
     - serious
     - A frame pin marks the first byte of each word, and a receiver discards bytes after reset until it is high. Configuration words carry a CRC-8 check field.
     - run rx_reset at each of the six byte phases, run config with a wrong check field
   * - R6
     - The lane logic region of 457 x 344 um holds 6,000 cells at 78% before the clock tree and repairs, while the chip level sits at 13%.
     - serious
     - Bands re-cut to a 280 um south band, a 60 um north band and 420 um lane bands with a 146 um channel between the queue SRAMs. The lane shrinks with R2.
     - lane placement, with its utilization and congestion in runs/
   * - R7
     - Link test clock muxes near the north pads put a 3.4 mm round trip on ``rx_a_clk`` and miss receive hold by about 1.9 ns. A shared tree for the transmit launch and the forwarded clock costs 0.36 ns of OCV, and a falling-edge launch misses the transmit window.
     - serious
     - Each test mux sits beside its own clock pad. Data is launched on the rising edge of ``tx_clk`` and the forwarded clock is inverted. Lockup latches join the core and link trees in the chains.
     - placed and routed port timing at both corners, scan shift simulation
   * - R8
     - During a recalibration the two records of a strip differ, so a pair's position and veto depend on which end completed it.
     - minor
     - None in hardware. The interface states that the completing end's record is used and that configuration keeps both equal.
     - run config with unequal records, against the model
   * - R9
     - ``tx_stall`` held for 50 us fills the output queue and then the receive FIFOs, and configuration packets vanish unanswered and uncounted.
     - minor
     - Words dropped at a full FIFO are counted by type, and only accepted packets are answered.
     - run tx_stall, counters read afterwards
   * - R10
     - ``frame_sync`` empties the queues while a hit that has read them is still in a lane, which corrupts a count and emits a pair decided on old data.
     - minor
     - The scheduler stops, waits until no hit is in a lane, empties the queues and resumes.
     - run frame_sync in mid-traffic
   * - R11
     - The stall synchronizer resets to not stalled, so after a transmit reset a word can start while the DAQ still holds stall.
     - minor
     - The synchronizer resets to stalled.
     - run tx_stall with stall held across a transmit reset
   * - R12
     - In scan shift, a 0 shifted through a reset synchronizer's output clears the flops behind it in mid-shift.
     - minor
     - In test mode every asynchronous reset comes from ``rst_n``, the ``CONTROL`` pulses are blocked, and ``shift`` holds ``rst_n`` at 1.
     - scan shift simulation through both chains
   * - S1
     - After a quiet period the new times lie more than half the timestamp range from the stored latest time and compare as older. The horizon stays ahead of them and live hits are retired.
     - serious
     - The latest time is invalidated after 4,096 cycles without a bus hit or whenever the lane is empty, and the next hit reloads it. With 4,096-cycle epochs two epochs stay below 83.9 us.
     - run wrap, quiet-period case
   * - S2
     - The retire engine and a search in flight both advance the head of one queue, so an entry is lost or retired twice.
     - serious
     - The engine never reads or commits in a strip that has a hit in the lane's pipeline. A cancelled retirement is tried again.
     - lane assertions, lane unit test
   * - S3
     - An output stall holds back part of an event while the hold line keeps ticking, so a ghost leaves before its neighbor arrives and passes the veto.
     - serious
     - The hold line's tick pauses while the scheduler is blocked for output room or the output queue accepts no word.
     - run tx_stall
   * - S4
     - At a low rate three unpaired hits of one end wait ahead of a partner. The horizon follows only the quiet opposite end, so it never passes them and the pair is lost.
     - serious
     - The horizon follows the latest time of either end, so the end's own later hits retire its stale entries first. The remaining limit, two entries within the margin ahead of a partner, is counted in ``SEARCH_LIMIT``.
     - run stale
   * - S5
     - With hits of one strip kept five cycles apart, a strip takes 1.44 hits per word time against the 2 that both links deliver, so a pulser on one strip drops hits.
     - serious
     - Hits of one strip may come three cycles apart. The lane forwards its pointer updates and the pushed entry to the next search.
     - run same_strip, pulser case, lane assertions
   * - S6
     - Gating the clock of an idle lane stops its epoch counter, so waiting entries never become stale and outlive the time range.
     - serious
     - The lane's clock runs while any pending queue holds an entry or a hit is in flight.
     - run wrap, idle-lane case

The review also recomputed and found sound the SRAM access times against the Liberty files, the macro fits in the bands, the pad counts per edge, the spine capacity, the one-cycle bus stations to the farthest lane and back, the receive input delays, the IR split, the chain balance, and the link and lane rates. It found the two multiplies tight, which the latency margin covers.

Placement regions
-----------------

Placement regions for the west part (tully-ptr specification, section Floorplan) were planned after the RTL freeze, so the changed plan was reviewed once more, from the requirements and the specification alone, by a reviewer who had no part in it. The text reviewed held the receive FIFOs with the scheduler and the calibration logic in one region of the middle band and the cluster unit in a second region of the spine column, with an 80 um strip along the lanes kept outside it. Rows F1 to F9 are its findings. Trials then showed that neither region helps (``runs/chip_regions.rst``): the cluster region could not be placed, and the FIFO region, in every form tried, was slower at global route than free placement. The chip is placed freely, and the FIFO region stays as a variant of the placement script.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - F1
     - The 80 um strip beside the lanes holds about 166 tracks each on Metal2 and Metal4, while the hit buses, the configuration inputs, a result bus and a receiver's new write port need about 270 to 330 vertical wires there, 81% to 99% of the tracks.
     - serious
     - No strip is carved out, since no cluster region remains. With the FIFO region the route grew by 12% and one gcell overflowed on Metal5 at global route.
     - global route of trials fp_3 and fb_1
   * - F2
     - A cluster region of 0.13 to 0.2 mm2 of cells at 62% would run from the west core edge over 950 to 1,450 um of the column, across the receivers' pads, so the receivers could not stay by their pads.
     - moderate
     - The cluster unit has 20,947 cells and 0.35 mm2, and the global placer refused its region once placement padding was counted (114%). It is placed freely. In the FIFO variant each receiver has a region 150 um deep beside its own data pads.
     - trials pv8, pv9b and fp_3
   * - F3
     - The region's free area is 0.18 to 0.27 mm2 at the plan's band heights, not 0.35 mm2, and the units' cell area may be twice the estimate.
     - moderate
     - At the freeze outline the middle band is 362.88 um tall. With all their logic, the hit path's units hold 0.168 mm2 of cells in 0.339 mm2 of free rows, 64% with placement padding. Held there, the calibration logic crowded and its walk multiply became the worst path.
     - trial fp_2
   * - F4
     - With the FIFO's entries in the middle band, the link clock's tree reaches 1.1 mm from the receivers, and the capture registers inherit its insertion delay against the receive window.
     - moderate
     - Seen in the FIFO variant: receiver A's clock tree grew from 1.27 to 1.33 ns at the slow corner to 1.80 to 2.13 ns after the clock trees. Free placement keeps the FIFOs by the receivers.
     - clock tree stage of trial fp_3
   * - F5
     - The output queue's room signal that pauses the hold line travels from the south band to the cluster unit.
     - minor
     - Seen in the split variant: with the scheduler held in the middle band, its room logic stayed by the output queue and read -1.87 ns at placement.
     - trial pv12
   * - F6
     - In shift, the FIFO's link-clock registers sit among core-clock registers, and a chain hop between the two trees is a hold hazard.
     - minor
     - Not reached, since the FIFOs stay by their receivers.
     - none
   * - F7
     - The text gave the result buses a full cycle, while the lane's port budgets leave 4.5 ns outside the lane.
     - minor
     - The sentence went with the cluster region. Section Lane ports keeps the 4.5 ns.
     - specification
   * - F8
     - The units table put the FIFO's write side in the receiver, which would leave pointer logic at the pads.
     - minor
     - The table now gives the receiver the word and strobe of the write port and the FIFO its entries, pointers and synchronizers. The region script assigns cells from their registers.
     - specification, ``flow/chip/regions.tcl``
   * - F9
     - The plan did not say whether the regions exclude other cells, and the region covered the strip where the buses turn in the middle band.
     - minor
     - The regions steered global placement only, were removed before legalization, and started at the lanes' west edge.
     - ``flow/chip/regions.tcl``

The review also recomputed and found sound the spine's wire count, the heights of the middle band and the lane block, the outline, the gain in the take loop from the FIFO's move, the write port's 1.4 ns of its 10 ns, the short Gray pointer crossings under their 8.0 ns bound, the budgets of the hit, configuration and result buses and of the cluster unit's output word, the receive input delays, the link resets, the functional paths of shift mode, the throughput and the west edge's pad pitch.
