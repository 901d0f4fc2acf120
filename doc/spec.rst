tully-ptr specification
=======================

tully-ptr pairs the hits from the two ends of 64 MCP strips and reports, for each pair, the position along the strip and the arrival time, merged into clusters over adjacent strips. It is a wire-bonded chip in IHP SG13G2 with a 120 MHz core clock. The design has two levels. The chip ``tully_ptr`` holds the pad ring, both receivers, calibration, configuration, clustering and the output link. The pairing lane ``tully_lane`` is hardened once and placed four times, and each copy serves 16 strips. What is seen at the pads and registers is specified in tully-ptr interface. This document describes how the chip is built.

Data flow
---------

Each receiver captures its 8-bit link on the forwarded clock, assembles 48-bit words from the frame pin and writes them into an 8-entry asynchronous FIFO. The hit scheduler takes at most one hit from each FIFO per core cycle into the core-side hit register, which is cycle 0 of the latency count. A hit stays in its FIFO while its lane has taken a hit in the two previous cycles, while the output queue and the hold line lack room for the results that may follow, during a frame flush or a reset of its link, and for end A while a configuration word is still being carried out. It also waits while the other FIFO's head is a word other than a hit, and while it is a hit with an earlier raw timestamp, unless that hit is taken in the same cycle and the word behind it is known to be no earlier, so that the times taken from one end never run ahead of a partner still in the other FIFO and the horizon does not pass it. Once in the hit register a hit never waits.

At the same edge the calibration SRAM of that end latches the strip address. The calibration unit corrects the timestamp for offset and walk and launches the corrected hit, together with the strip's propagation scale and ghost threshold, on the corrected-hit bus of its end. Both buses run along the spine to all four lanes, and each lane takes the hits whose lane-select bit is set.

A lane searches the opposite end's pending queue for the strip, retires the entries that have left the window, and either completes a pair or pushes the hit onto its own end's queue. The pair's position and mean time leave the lane on its result bus. The cluster unit keeps the results in arrival order in its hold line, drops crosstalk ghosts, forms the charge-weighted centroid over up to three strips and writes one word per cluster into the output queue. The output queue is built from two two-port SRAMs and is also the crossing into ``tx_clk``. The transmitter sends each word as six bytes and honors ``tx_stall``.

Configuration words arrive on link A and are taken by the scheduler in order with the end-A hits. The configuration unit checks and decodes them, reaches the calibration SRAMs in cycles that the scheduler grants, keeps the registers and counters, and writes an answer word into the output queue.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Contents
   * - Chip top
     - ``tully_ptr``
     - chip
     - 61 pads, reset and test control, link clock muxes, every instance and its wiring
   * - Receiver (2)
     - ``rx_link``
     - chip
     - pad capture, word framing, the word and strobe of the FIFO's write port, drop and framing events
   * - Receive FIFO (2)
     - ``word_fifo``
     - chip
     - 8 x 48 asynchronous FIFO, its entries, Gray pointers and their synchronizers, the head word and the word behind it
   * - Hit scheduler
     - ``hit_scheduler``
     - chip
     - FIFO pops, time order of the ends, lane spacing and contest, output credits, calibration slots, frame flush
   * - Calibration (2)
     - ``calibrate``
     - chip
     - record read, walk multiply, corrected-hit bus launch
   * - Configuration
     - ``config_unit``
     - chip
     - check field, decode, registers, counters, answers, link reset requests, status outputs
   * - Pairing lane (4)
     - ``tully_lane``
     - lane
     - pending queues, search with forwarding, retire engine, epoch, position and mean time
   * - Cluster
     - ``cluster_unit``
     - chip
     - hold line, ghost veto, centroid divider, output queue write arbitration
   * - Output queue
     - ``out_queue``
     - chip
     - 512 x 48 FIFO written on ``clk`` and read on ``tx_clk``
   * - Transmitter
     - ``tx_link``
     - chip
     - stall synchronizer, serializer, forwarded clock
   * - Wrappers
     - ``cal_ram``, ``queue_ram``, ``out_ram_32``, ``out_ram_16``, ``clock_gate``, ``clock_mux``, ``sync_cell``, ``sync_cell_set``, ``reset_sync``
     - both
     - the only instances of SRAM macros, clock gates, clock muxes and synchronizer flops

The number of lanes is the sizing parameter, and this design has four. The planned size is the synthesized one, 8,772 cells per lane and 27,932 at the chip level, 63,020 in all (runs lane_place_2 and chip_place_2). The count of every synthesis is recorded in runs/.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Read at slow corner
     - Use
   * - cal A, cal B
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 784.48 x 64.36
     - 5.2 ns
     - one 64-bit record per strip, written by field with the bit mask
   * - queue A, queue B in each lane
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8
     - 702.83 x 136.97
     - 5.3 ns
     - address {strip, slot}, entry {corrected time 24, charge 6, epoch 2}, port A pushes, port B searches and retires
   * - out32
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - 685.49 x 219.77
     - 6.6 ns
     - output word bits 47:16, written on ``clk``, read on ``tx_clk``
   * - out16
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - 402.61 x 219.77
     - 6.4 ns
     - output word bits 15:0, as out32

The read times are the clock-to-data arcs of the kit's slow Liberty files (1.08 V, 125 C) at a 0.11 ns clock slew and a 10 fF load. Over the whole range of the tables they rise by about 0.3 ns.

Every read is registered beside its macro with no logic before the register. At the 256x32 macro this leaves 8.333 - 5.3 - 0.25 = 2.8 ns for the wire to the register and its setup, and at the output queue's read port 10.0 - 6.6 - 0.30 = 3.1 ns on ``tx_clk``. ``A_DLY`` and ``B_DLY`` are tied high and the BIST inputs are tied inactive. The pending-queue pointers are flip-flops. The two-port macros have no collision handling, so no address is read in the cycle in which it is written, and the lane forwards a pushed entry instead (section Throughput). The SRAMs are not reset.

Latency
-------

The count starts at the core-side hit register and ends at the cluster unit's input register. It is 10 cycles in every lane, because the lanes are one hardened block and every lane has exactly one bus station on each side.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Unit
   * - 0
     - core-side hit register, and the strip address in the calibration SRAM
     - ``hit_scheduler``, ``cal_ram``
   * - 1
     - calibration record
     - ``calibrate``
   * - 2
     - corrected time and lane select in the bus launch register
     - ``calibrate``
   * - 3
     - lane input register
     - ``tully_lane``
   * - 4
     - head address of the opposite queue in its SRAM
     - ``tully_lane``
   * - 5
     - head entry, and the address of the next entry
     - ``tully_lane``
   * - 6
     - head compare, and the next entry
     - ``tully_lane``
   * - 7
     - next compare, pair decision, pointer update and push
     - ``tully_lane``
   * - 8
     - position (difference times scale) and mean time
     - ``tully_lane``
   * - 9
     - lane result register, result bus launch
     - ``tully_lane``
   * - 10
     - cluster unit input register
     - ``cluster_unit``

The bound is 12 cycles, so two cycles remain. The walk multiply (cycle 1 to 2) and the position multiply (cycle 7 to 8) were estimated at 7.5 to 8.3 ns against the 8.333 - 0.25 = 8.08 ns of one stage. If either needs a second stage, the count becomes 11 (or 12 if both do) in every lane, and the figure in tully-ptr interface, section Latency and throughput, changes with it. The cluster unit's own pipeline, the output queue and the transmitter follow the count and are not part of it.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - word time on a link
     - 60 ns
     - 6 bytes x 10 ns
   * - word time in core cycles
     - 7.2
     - 60 ns / 8.333 ns
   * - hit rate per end
     - 16.67 M hits/s
     - 1 / 60 ns
   * - lane rate
     - 40 M hits/s
     - one hit per 3 cycles at 120 MHz
   * - both ends into one lane or one strip
     - one hit per 3.6 cycles
     - 2 hits per 7.2 cycles

A lane takes one hit every three cycles because a search occupies the opposite queue's read port for two cycles (cycles 4 and 5), and the third cycle is left to the retire engine. Even when every hit of both ends falls into one lane, the links deliver one hit per 3.6 cycles, which the lane absorbs. When both ends want one lane in the same cycle, one of them waits three cycles in its FIFO.

Two hits on one strip may come three cycles apart, in any order of ends. The first hit's pointer update and push land at its cycle 7, which is the edge at which the second hit's head address enters the SRAM, so the second hit would read an old head or a word that is being written. The lane therefore forwards the earlier hit's new pointers into the later hit's read address, and its pushed entry into the later hit's compare in place of the SRAM data. With hits of one strip only five cycles apart, a strip could take 7.2 / 5 = 1.44 hits per word time against the 2 that both ends deliver, so a pulser on one strip would fill the FIFOs and drop hits.

The workload run of the testbench prints ``FIGURE sustained_mhits X``, the lower of the two ends' accepted hit rates in millions per second over the sustained part of the run. The goal ``bench_sustained_mhits`` is at least 16.6.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - In ``shift``
     - Domain
   * - ``clk``
     - north pad ``clk``
     - 8.333 ns
     - 50 ns
     - core, lanes, every SRAM port except the output queue's read port
   * - ``rx_a_clk``
     - west pad, south half
     - 10 ns
     - replaced by ``clk``
     - receiver A capture, framing, FIFO write
   * - ``rx_b_clk``
     - west pad, north half
     - 10 ns
     - replaced by ``clk``
     - receiver B capture, framing, FIFO write
   * - ``tx_clk``
     - east pad
     - 10 ns
     - replaced by ``clk``
     - output queue read, serializer, stall synchronizer
   * - ``tx_clk_fwd``
     - generated on pad ``tx_clk_out``, inverted ``tx_clk``
     - 10 ns
     - not timed
     - reference of ``tx_data`` and ``tx_frame``

The four clocks are asynchronous. Setup uncertainty is 0.25 ns on ``clk`` and 0.30 ns on the link clocks, hold uncertainty 0.05 ns, and derates are 5% early and late on cells and nets. Crossings use only the Gray pointers of ``word_fifo`` and ``out_queue``, ``sync_cell`` pairs for single bits, and ``reset_sync``. Each crossing is bounded by a maximum delay of at most 8.0 ns without clock latency and has no hold check. A clock gate sits at the clock root of every lane and of the cluster unit, with its test enable on ``scan_en``.

Each link clock passes through a ``clock_mux`` beside its own clock pad, so that the test mux adds no round trip to the receive and transmit paths. Transmit data is launched on the rising edge of ``tx_clk`` and the forwarded clock is the inverted clock, so the slower falling edge of the output pads lies on the side of the window with more margin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Scope
     - Release
   * - ``rst_n``
     - pad, asynchronous
     - every domain
     - on each domain's own clock, two cycles after the rising edge
   * - link reset
     - ``CONTROL`` bits 0 to 2, for 8 core cycles
     - one of receiver A, receiver B or the transmitter, and that domain's FIFO on both sides
     - on the domain's own clock
   * - frame flush
     - ``frame_sync``, synchronized in two core cycles
     - every pending queue, after every lane pipeline is empty
     - the scheduler resumes after ``cfg_flush``

No port accepts a transfer while the logic behind it is in reset, and the stall synchronizer resets to stalled. In test mode every ``reset_sync`` passes ``rst_n`` straight through and the ``CONTROL`` pulses are blocked, so a value shifted through a synchronizer never resets flops in mid-shift.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - all four clocks and ``tx_clk_fwd``
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1
     - ``clk`` at 20 MHz through both chains

Pairing details
---------------

The epoch advances every 4,096 cycles of the lane's clock, which is 34.1 us. An entry becomes stale two epochs after the one in which it was pushed, so it lives at most 8,192 cycles, or 68.3 us. The timestamp counts 10 ps over 24 bits, and a signed difference is meaningful within half its range, 2^23 x 10 ps = 83.9 us. Since 68.3 us is below 83.9 us, a live entry and a new hit always compare correctly, with 15.6 us left for the window and for disorder between the streams. A two-bit epoch would show a stale entry as live again after four epochs, but the retire engine finds a stale head in the free read cycles, which come at least once in three cycles on every queue, long before that.

The horizon is the latest corrected time seen on either end's bus (``hit_a_any`` and ``hit_b_any``), less ``WINDOW`` and ``MARGIN``. Taking the latest time of either end lets an end's own later hits retire its stale entries before a partner arrives, which matters when the other end is quiet. The latest time is invalidated after 4,096 cycles without a hit on either bus and whenever the lane holds no entry, and the next hit reloads it without comparison. Without this, a hit after a quiet period longer than 83.9 us would compare as older than the stored time, the horizon would not advance, and live entries would be retired. The 4,096-cycle limit keeps the stored time within half the range of every new hit.

The retire engine reads a queue head in a free cycle of that queue's read port, compares it with the horizon and the epoch, and commits the retirement by advancing the head pointer. It never reads or commits in a strip that has a hit between the lane input register and its pointer update (cycles 3 to 7), because both would advance the same head. A retirement cancelled in this way is tried again later.

The clock gate of a lane is enabled by a hit arriving on either bus for the lane, a hit or result in the lane's pipeline, and any pending queue that holds an entry. The epoch therefore keeps running while any entry waits, and a lane stops its clock only when it is empty. The enable from the valid inputs must meet the gate's setup at the root of the lane's tree, which arrives earlier than the lane's registers by the insertion delay, and this counts against the input budget below.

The hold line's tick pauses while the scheduler is blocked for room in the output queue or the output queue accepts no word, so a stall of the output link cannot split an event and let a ghost pass the veto.

The hold line has 32 entries, and a result enters it 15 cycles after its hit was taken. The scheduler's line credit lets hits be taken while the entries held, the hits taken in the 14 cycles before and a margin of 4 come to at most 32. The credit is registered, so it misses the takes of its own cycle and of the next, at most two hits each, and the margin of 4 covers them. The hold line therefore never holds more than 32 entries, and its count never wraps while entries are held.

Lane ports
----------

Every port of ``tully_lane`` is on its west edge. The lane has no parameter and does not know its index. The chip forms the global strip as {lane index, local strip}.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 8.333 ns in ``func`` and 50 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, synchronized to ``clk`` at the chip level
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of the lane's clock gate
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - scan chain, stitched by the flow
   * - ``hit_a_valid``
     - in
     - 1
     - end-A hit for this lane
   * - ``hit_a_any``
     - in
     - 1
     - end-A hit for any lane, updates the horizon
   * - ``hit_a_strip``
     - in
     - 4
     - local strip
   * - ``hit_a_time``
     - in
     - 24
     - corrected time in 10 ps, modulo 2^24
   * - ``hit_a_charge``
     - in
     - 6
     - ToT bits 7:2
   * - ``hit_a_scale``
     - in
     - 16
     - propagation scale from the end-A record
   * - ``hit_a_ghost``
     - in
     - 8
     - ghost threshold from the end-A record
   * - ``hit_b_*``
     - in
     - as end A
     - end B
   * - ``cfg_window``
     - in
     - 16
     - pairing window in 10 ps
   * - ``cfg_margin``
     - in
     - 16
     - stream-disorder margin in 10 ps
   * - ``cfg_flush``
     - in
     - 1
     - one-cycle pulse that empties every pending queue
   * - ``res_valid``
     - out
     - 1
     - result valid for one cycle
   * - ``res_data``
     - out
     - 48
     - {strip[3:0], charge[6:0], position[12:0], time[23:0]}
   * - ``res_ghost``
     - out
     - 8
     - ghost threshold of the completing end's record
   * - ``ev_pair``, ``ev_overflow``, ``ev_search_limit``
     - out
     - 1 each
     - one-cycle event pulses for the counters

Each input is launched by a chip-level register (the bus station) one cycle before the lane's input register captures it, and each output is captured by the chip's cluster input register one cycle after the lane's result register launches it. The cycle is split so that the long wire falls outside the lane.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the lane
     - Inside the lane
   * - ``hit_*``, ``cfg_*``, ``rst_n``
     - input arrives at most 4.5 ns after the lane's mean clock arrival
     - 8.333 - 4.5 - 0.25 = 3.58 ns to the register, setup included
   * - ``res_*``, ``ev_*``
     - output delay 4.5 ns
     - leaves within 8.333 - 4.5 - 0.25 = 3.58 ns of the mean clock arrival
   * - ``scan_in``, ``scan_out``
     - the same delays in ``shift``, against 50 ns
     - 45.25 ns

The hold budget is 0 ns on both sides. An input may change at the mean clock arrival, and an output must not change before it.

The 4.5 ns outside the lane covers the longest bus route. The bus launch register sits in the calibration logic at the east end of the middle band. From there the route runs up to 1,160 um west to the spine and then up to 1,070 um north or south to the far corner of lane 3 or lane 0, at most about 2.3 mm in all. The estimates below use the kit's slow Liberty and the platform's wire RC of 2.07 ohm and 0.173 fF per um.

.. list-table::
   :header-rows: 1

   * - Part
     - Slow corner
   * - clock-to-output of the bus station (``sg13g2_dfrbp_1``, 20 fF)
     - 0.42 ns
   * - 2.3 mm with ``sg13g2_buf_8`` repeaters every 0.5 to 0.75 mm (0.49 ns per mm)
     - 1.13 ns
   * - 5% late derate
     - 0.08 ns
   * - total
     - 1.63 ns
   * - left of 4.5 ns for detours, the branches to four lanes and clock skew
     - 2.87 ns

The result buses run at most about 1.5 mm from a lane's west edge to the cluster unit, and their 4.5 ns covers the wire and the setup of the cluster input register. Inside the lane, 3.58 ns holds an input buffer and setup, or the result register's clock-to-output and an output buffer, with about 2.5 ns to spare. The chip's tree must bring the lane's clock pin early by the lane's insertion delay, so that the lane's mean register arrival matches the chip registers. The routed slack of every port path at both corners is recorded in runs/.

Ports and pads
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - Supply pads
     - Total
     - Signals
   * - West
     - 20
     - 4
     - 24
     - ``rx_a_clk``, ``rx_a_frame``, ``rx_a_data[7:0]`` on the south half, ``rx_b_clk``, ``rx_b_frame``, ``rx_b_data[7:0]`` on the north half
   * - East
     - 14
     - 4
     - 18
     - ``tx_clk``, ``tx_clk_out``, ``tx_frame``, ``tx_data[7:0]``, ``tx_stall``, ``status[1:0]``, the transmit pads next to the south band
   * - North
     - 9
     - 4
     - 13
     - ``clk``, ``rst_n``, ``frame_sync``, ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
   * - South
     - 0
     - 6
     - 6
     - supply only
   * - All
     - 43
     - 18
     - 61
     -

Each edge has one ``VDD`` and ``VSS`` pair and one ``IOVDD`` and ``IOVSS`` pair, and the south edge has a second I/O pair. A pad is 80 um wide, so the 24 pads of the west edge take 1,920 um beside a core about 2,590 um tall, and no edge is pad-limited. Receive data is valid from 3.0 ns before to 2.0 ns after its forwarded edge at the pad, which gives input delays of 2.0 to 7.0 ns against the pin. Transmit data is valid from 3.5 ns before to 2.0 ns after the rising edge of ``tx_clk_out`` at its pad into a 10 pF board load.

Floorplan
---------

The core is 1.5 times as tall as wide and is sized for 53% utilization, counting every standard cell of both levels and all twelve SRAMs over the core area. The SRAMs take 1.11 mm2. At about 20 um2 per cell, the 63,020 planned cells take 1.26 mm2, so the core needs about (1.11 + 1.26) / 0.53 = 4.5 mm2, or about 1,730 x 2,590 um. The exact outline is fixed at RTL freeze from the freeze netlist. It counts the chip's synthesized cells once its flip-flops have their scan twins, and each lane's cells as routed, since a lane enters the chip as a hardened block. At freeze that gave a core of 1,717.92 x 2,577.96 um and a die of 2,538.72 x 3,402.00 um (``scripts/outline.py``), and after the changes below 1,723.68 x 2,585.52 um and 2,544.48 x 3,409.56 um. That outline is fixed, and the floorplan stage places any later netlist in it; the hit scheduler of 492b86e fills it to 53.13%. The synthesized netlists alone, without scan and the lanes' tree and repair cells, would give 1,621.44 x 2,434.32 um.

The bands run from south to north. They are given below for 1,500 x 2,260.56 um, the smallest core that holds them with the 5.28 um gap inside each pair of lanes. In a larger core the lane blocks keep their size, the spine column takes the added width, and the south, middle and north bands share the added height as 280 to 230 to 60. The west part of every band is the spine column, 300 um wide, and the east part ends 40 um short of the east core edge.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - West part
     - East part
   * - South
     - 0 to 280
     - receiver A logic near its pads
     - out32 and out16 side by side in MX with their pins up, out16 at the east end, the output queue and transmitter logic in the 60 um above their pin edges
   * - Lane 0
     - 280 to 700
     - spine, receiver A
     - lane block
   * - Lane 1
     - 705.28 to 1,125.28
     - spine, receiver A
     - lane block
   * - Middle
     - 1,125.28 to 1,355.28
     - spine, hit scheduler, configuration, cluster unit
     - cal A in MX at the bottom and cal B in R0 on top, with the calibration logic in the 101 um between their pin edges
   * - Lane 2
     - 1,355.28 to 1,775.28
     - spine, receiver B
     - lane block
   * - Lane 3
     - 1,780.56 to 2,200.56
     - spine, receiver B
     - lane block
   * - North
     - 2,200.56 to 2,260.56
     - reset synchronizers and test control near the north pads
     -

A lane block is 1,500 - 300 - 40 = 1,160 um wide and 420 um tall. Its queue SRAMs sit at its east end, queue A on top in R0 with its pins facing down and queue B at the bottom in MX with its pins facing up. The 146 um channel between them gives 2 x 136.97 + 146 = 420 um. The lane logic fills the west part (457 x 420 um) and the channel (703 x 146 um), about 0.29 mm2, which the 8,772 planned lane cells fill to about 60%. Every block is placed in R0. The queue SRAMs' wells and Metal2 reach the block's north and south edges, so the two lanes of a pair keep 5.28 um apart, the gap that every two facing macros keep for the kit's rules on wells (NBL.c, NW.b1 and NW.b) and on Metal2 (M2.b). In the fixed outline the two gaps come out of the north band. The utilization and congestion of the placed lane are recorded in runs/.

The SRAMs block Metal1 to Metal4, and their pins are on Metal2 along one long edge. They are placed in R0 or MX only, so the pins face the logic that they serve. Metal2 and Metal4 are the vertical layers, so no north-south route crosses an SRAM, and east-west routes may cross one on Metal5 between the power straps. The spine column is kept clear of SRAMs from south to north and carries both corrected-hit buses, the configuration inputs and the four result buses. Each half of the chip needs about 280 of these wires (126 for the hit buses, 33 for configuration, 114 for two result buses and 6 event pulses), about a fifth of the 1,250 vertical tracks on Metal2 and Metal4 across 300 um. The 40 um east channel carries the east pads' connections to the south and middle bands.

Macro placement is a script that finds the macros by query and derives each position from these bands.

The standard cells are placed freely, apart from the soft blockage over the east channel. Two placements with regions were tried against the two worst groups of setup paths (``runs/chip_regions.rst``) and are not part of the plan. One was slower at global route than free placement, and the global placer could not fit the other.

The first held the receive FIFOs. The hit path takes a hit out of a receive FIFO. In one core cycle the scheduler decides whether the hit may go and pops the FIFO, and the calibration unit loads the FIFO's head word. A FIFO placed freely stays beside its receiver at the west pads, about 1.1 mm from the scheduler, so this loop crosses that distance twice. Held west of the calibration SRAMs in the middle band, with each receiver held by its own pads, the FIFOs left only their write ports crossing from the pads on the link clock's 10 ns, and the take loop dropped out of the worst paths. The link clock trees then reached the middle band, the route grew by 12% (5.40 m against 4.83 m), and the cluster unit's paths in the spine column read -1.76 ns at global route against -0.85 ns for free placement (trials fp_3 and fb_1). Holding the scheduler, the calibration logic and the configuration unit with the FIFOs crowded the calibration logic and made its walk multiply the worst path, -2.29 ns at global route (trial fp_2).

The second held the cluster unit. It is the largest unit of the chip level, 20,947 of 32,345 cells and 0.35 mm2 of cell area, and fills two thirds of the spine column west of the lanes by itself. Held at 70% it would take 1.13 mm of the column's height, against the 1.45 mm over which the placer spreads it (the tenth to the ninetieth percentile of its cells), and the global placer refused that region once the cells' placement padding was counted (114%, trial pv8).

``flow/chip/regions.tcl`` keeps the first variant, which ``CHIP_REGIONS=1`` turns on. Because the chip is synthesized flat, only registers keep their unit in their names, so the script gives every other cell the unit of the registers that its nets of at most 24 pins reach, in up to 12 steps, and leaves a cell that reaches two units with neither.

Power
-----

A ring on TopMetal1 and TopMetal2 surrounds the core and is fed by the four core supply pairs. Its two lines are 10 um wide and 5 um apart, the space that the kit's rule TM2.bR wants beside a TopMetal2 line over 5 um wide along a run of more than 50 um. TopMetal2 straps run east to west and TopMetal1 straps north to south. Metal1 rails run under the cells, and Metal5 straps cross every SRAM to reach its Metal4 supply pins. The lane's grid ends on TopMetal1, and the chip's TopMetal2 straps join it from above.

The static IR-drop limit of 3% per rail is shared between the levels because their drops add. The chip level may drop 2% to the lane's TopMetal1, and the lane 1% below it. A project script adds the two levels' drops, and another checks every supply pad against its DC current limit at the workload's power. Both results are recorded in runs/.

Test
----

Two scan chains shift at 20 MHz. Chain 0 runs from ``scan_in[0]`` through half of the chip-level flops and lanes 0 and 1 to ``scan_out[0]``, and chain 1 through the other half and lanes 2 and 3. Each chain enters its first lane straight from its ``scan_in`` pad and passes the chip-level flops after its second lane, so that every lane's scan input keeps the net that synthesis gives it. The chains are balanced within 5%. A lockup latch sits wherever a chain passes between the core clock tree and a link clock's tree. No chain ends on the first stage of a synchronizer, so that no scan output comes from a flop that samples another clock domain. Every clock gate has its test enable on ``scan_en`` and is open during shift. The lane's scan ports are declared in its RTL. The chain lengths are recorded in runs/.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Kind
     - IR share
     - Top supply layer
     - Own targets
   * - ``tully_lane``
     - block, hardened and placed four times
     - 1%
     - TopMetal1
     - port budgets of section Lane ports
   * - ``tully_ptr``
     - block, the chip with its pad ring
     - 2%
     - TopMetal2
     - ``bench_sustained_mhits`` at least 16.6

Each level has a configuration signoff/NAME.toml that includes the locked signoff/NAME.limits.toml. The clock names, the mode names ``func`` and ``shift``, the port names and the goal figure above are those that the limits use. The lane's port budgets stand in its own configuration. Signals are routed on Metal1 to Metal5 at both levels. The ``signoff`` command checks function, timing, layout and the decks. The project's own scripts cover the rest.

.. list-table::
   :header-rows: 1

   * - Target
     - Project check
   * - latency of 10 cycles in every lane
     - the testbench, measured per lane in every run
   * - utilization and aspect ratio
     - the outline that the freeze netlist gives at 53%, against the final chip's core
   * - combined static IR drop of both levels
     - the sum of the two levels' worst drops on each rail
   * - supply pad currents
     - pad currents at the workload's power against their DC limits
   * - timing across both levels
     - a flat timing run on both levels' routed netlists and parasitics
   * - scan shift
     - a simulation of the shift through each chain
   * - known state after reset
     - a short four-state simulation in which no control output is unknown after reset

A miss stands in signoff/pending with its figure until it is closed. runs/ records every run that decided something.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit. The last changes before the freeze came from the chip's runs: the cluster unit's oldest-entry prefixes were rebuilt in five levels after a 32-stage ripple missed the clock behind the clock tree, and the configuration unit's calibration end and direction got a reset after the four-state simulation found them unknown.

Four changes came after the freeze, all in the cluster unit, three from timing reports and one from the sign-off rtl report, with the function and the latency unchanged:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Each side's member fields are gathered from the registered picks while the charge comparison runs, and the best member then selects one of three words
     - the selection path from ``r_below_older`` to ``s_fields`` missed setup by 1.755 ns at sign-off (run ptr_full_1): the decision fanned out to all 32 entries' 36 field bits across the west logic column
   * - The mask of entries before the oldest is kept step by step with the head, instead of a prefix OR of the head
     - synthesis mapped the five-level prefix back to a 26-stage ripple, whose path from the output queue's room flag missed setup by 1.46 ns after global routing (run chip_groute_d)
   * - Bit 0 of that mask is the stored mark of entry 0 itself, not a register of its own
     - the two registers had the same reset, enable and next state, synthesis merged them, and sign-off's rtl check, which starts from free states, then found 350 registers differing from the RTL (run ptr_full_2)
   * - The window comparison of each entry (``at_least``) joins generate and propagate bits over a binary tree instead of a 17-stage borrow chain
     - the chain began the worst setup path at sign-off, from the window registers and the entries' time fields to ``q_seed_ghost`` (-1.207 ns in run ptr_full_3, -0.855 ns in run ptr_trim_1), and synthesis kept it as a ripple of about 20 gates (placement run chip_place_s)

The first change was proved equal to the frozen RTL by a sequential equivalence check in Yosys (which fails on a swapped selection); the second keeps a state invariant, which an assertion in the RTL checks in every simulation and which the cluster unit's test fails on a broken wrap; the third holds by construction, since entry 0 lies before the oldest exactly when it is not the oldest, and sign-off's rtl check passed on the netlist of the next pass (run rtl_h); the fourth was proved equal to the cluster unit before it by the same kind of check (``scripts/equiv_rtl.sh``, 6,944 equivalence cells proved; its self-test leaves 64 unproven on a comparison that tells a > b). With the new netlist the outline at 53% grows to a core of 1,723.68 x 2,585.52 um and a die of 2,544.48 x 3,409.56 um.
