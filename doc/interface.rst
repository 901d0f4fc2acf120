tully-ptr interface
===================

This document specifies what is seen at the pads and registers of ``tully_ptr``, fully enough to verify the chip from. Times are in units of 10 ps unless a unit is given. All time arithmetic on timestamps is modulo 2^24, and a difference of two timestamps is read as a signed 24-bit number.

Pads
----

.. list-table::
   :header-rows: 1

   * - Pad
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - ``clk``
     - core clock, 120 MHz in operation, 20 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``frame_sync``
     - in
     - async
     - a rising edge empties every pending queue (see Frame synchronization)
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - test control, both low in operation
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - ``clk``
     - scan chains 0 and 1
   * - ``rx_a_clk``, ``rx_b_clk``
     - in
     - own
     - forwarded receive clocks, 100 MHz
   * - ``rx_a_frame``, ``rx_a_data[7:0]``
     - in
     - ``rx_a_clk``
     - end-A link, sampled on the rising edge
   * - ``rx_b_frame``, ``rx_b_data[7:0]``
     - in
     - ``rx_b_clk``
     - end-B link, sampled on the rising edge
   * - ``tx_clk``
     - in
     - own
     - transmit clock from the DAQ, 100 MHz
   * - ``tx_clk_out``
     - out
     - ``tx_clk``
     - forwarded transmit clock, ``tx_clk`` inverted
   * - ``tx_frame``, ``tx_data[7:0]``
     - out
     - ``tx_clk``
     - output link, launched on the rising edge of ``tx_clk``
   * - ``tx_stall``
     - in
     - async
     - DAQ asks the transmitter to stop starting words
   * - ``status[1:0]``
     - out
     - ``clk``
     - bit 0 running, bit 1 error (see Status outputs)

Receive data is valid from 3.0 ns before to 2.0 ns after the rising edge of its forwarded clock at the pad. Transmit data is valid from 3.5 ns before to 2.0 ns after the rising edge of ``tx_clk_out`` at the pad, into a 10 pF load. The four clocks are asynchronous to each other.

Links
-----

A link moves one byte per rising clock edge. A 48-bit word is sent as six bytes, most significant byte first. The frame pin is high on the first byte of each word and low on the other five. Bytes with the frame pin low outside a word are idle and are ignored, so words may follow each other with no gap or with any number of idle bytes.

A receiver that sees the frame pin high before the sixth byte of a word discards the partial word, counts it in ``FRAMING`` and starts a new word with that byte. After any reset of its domain a receiver discards bytes until the frame pin is high.

Each receiver writes every complete word into an 8-entry FIFO toward the core. A word completed while its FIFO is full is discarded and counted, in ``DROP_HIT_A`` or ``DROP_HIT_B`` for a hit word and in ``DROP_OTHER`` for any other word.

Word formats
------------

The two most significant bits give the type.

.. list-table:: Hit word (type 00, both receive links)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - type, ``00``
   * - 45:40
     - strip, 0 to 63
   * - 39:16
     - timestamp
   * - 15:8
     - time over threshold (ToT)
   * - 7:0
     - ignored

The charge of a hit is ToT bits 7:2, a 6-bit number.

.. list-table:: Configuration word (type 01, link A only)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - type, ``01``
   * - 45:44
     - operation: ``00`` register write, ``01`` register read, ``10`` calibration write, ``11`` calibration read
   * - 43:32
     - address
   * - 31:16
     - data (ignored by reads)
   * - 15:8
     - tag, returned in the answer
   * - 7:0
     - check

The check field is the CRC-8 with polynomial x^8 + x^2 + x + 1, initial value 0, no reflection and no final XOR, over bits 47:8 taken as five bytes, most significant first. A configuration word with a wrong check field is discarded, counted in ``BAD_CHECK`` and not answered. A word of type 10 or 11 on either link, and a configuration word on link B whatever its check field, is discarded and counted in ``BAD_TYPE``.

.. list-table:: Output words (``tx_data``)
   :header-rows: 1

   * - Bits
     - Cluster word
     - Answer word
   * - 47:46
     - type, ``10``
     - type, ``11``
   * - 45:44
     - cluster size, 1 to 3 strips
     - operation of the packet
   * - 43:32
     - bits 43:36 centroid in quarter strips, bits 35:32 position bits 12:9
     - address of the packet
   * - 31:16
     - bits 31:24 position bits 8:1, bits 23:16 time bits 23:16
     - data: the value read, or the value written (0 for a read answered with status ``01``)
   * - 15:8
     - time bits 15:8
     - tag of the packet
   * - 7:0
     - time bits 7:0
     - status: ``00`` done, ``01`` unknown address, ``02`` read-only register

Laid out in one line, a cluster word is {``10``, size[1:0], centroid[7:0], position[12:1], time[23:0]}. The centroid is 4 times the charge-weighted mean strip number, rounded to the nearest integer with halves rounded up. When every pair charge of a cluster is 0, the centroid is 4 times the strip of the result that starts it. Position and time are those of the member with the largest pair charge, the oldest member on a tie.

Calibration
-----------

Each end has a 64-entry calibration memory with one 64-bit record per strip. Configuration reaches a field with a calibration operation whose address is {``000``, end, strip[5:0], field[1:0]}, where end 0 is A and end 1 is B. An address with bits 11:9 not zero is unknown.

.. list-table::
   :header-rows: 1

   * - Field
     - Record bits
     - Meaning
   * - 0
     - 15:0
     - offset, signed
   * - 1
     - 31:16
     - walk coefficient, unsigned
   * - 2
     - 47:32
     - propagation scale, unsigned, 4.12 fixed point
   * - 3
     - 63:48
     - ghost threshold, bits 7:0 a fraction in 1/256 steps, bits 15:8 stored and read back only

The memories are not reset, so every record that a hit can reach must be written after power-up. The corrected time of a hit is

   corrected = timestamp - offset - ((walk x (63 - charge)) >> 6), modulo 2^24,

with the offset sign-extended and the walk product unsigned (22 bits before the shift).

A configuration access to a calibration memory uses a core cycle in which no hit of that end reads the memory. Hits on link A that follow a configuration word on link A are corrected after that word has been carried out, so they see a calibration write that came before them. For the other end the order is free: a hit of end B sees a write to the end-B memory if its record is read after the write.

The pair of two hits uses the propagation scale and ghost threshold from the record of the end whose hit completes it. Configuration is expected to keep the scale and ghost fields of a strip equal at both ends, and the chip neither checks nor enforces this.

Registers
---------

Registers are 16 bits wide and are reached by register operations at the addresses below. Every accepted configuration word is answered with one answer word, in the order of the packets, except answers still in the output queue when a transmitter reset empties it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - R
     - 0x7C01
     - identification
   * - 0x001
     - ``CONTROL``
     - W
     - 0
     - bit 0 resets receiver A, bit 1 resets receiver B, bit 2 resets the transmitter, bits 15:3 are ignored; reads as 0
   * - 0x002
     - ``WINDOW``
     - RW
     - 0x03E8
     - pairing window (10 ns)
   * - 0x003
     - ``MARGIN``
     - RW
     - 0x2710
     - stream-disorder margin (100 ns)
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - bit 0 frame flush in progress, bit 1 receiver A in reset, bit 2 receiver B in reset, bit 3 transmitter in reset
   * - 0x010
     - ``DROP_HIT_A``
     - RC
     - 0
     - hit words dropped at the full FIFO of link A
   * - 0x011
     - ``DROP_HIT_B``
     - RC
     - 0
     - hit words dropped at the full FIFO of link B
   * - 0x012
     - ``DROP_OTHER``
     - RC
     - 0
     - other words dropped at a full FIFO
   * - 0x013
     - ``BAD_CHECK``
     - RC
     - 0
     - configuration words with a wrong check field
   * - 0x014
     - ``BAD_TYPE``
     - RC
     - 0
     - words of a reserved type, and configuration words on link B
   * - 0x015
     - ``FRAMING``
     - RC
     - 0
     - partial words discarded by a receiver
   * - 0x016
     - ``PAIRS``
     - RC
     - 0
     - pairs found
   * - 0x017
     - ``OVERFLOW``
     - RC
     - 0
     - entries dropped by a push into a full pending queue
   * - 0x018
     - ``SEARCH_LIMIT``
     - RC
     - 0
     - searches that retired both entries read while more were queued
   * - 0x019
     - ``GHOSTS``
     - RC
     - 0
     - results dropped as crosstalk ghosts
   * - 0x01A
     - ``CLUSTERS``
     - RC
     - 0
     - cluster words written to the output queue

A read samples ``STATUS`` when it is carried out, in order with the other packets of link A, so bit 1 always reads 0.

RC counters saturate at 0xFFFF and are cleared by a write of any value, which is answered with the written value. Two events of one counter in the same core cycle add 2. A write to ``ID`` or ``STATUS`` is answered with status ``02`` and changes nothing. A write to ``CONTROL`` is answered with the written value. With bit 2 and bit 0 or 1 set, the transmitter is reset first, the answer is written after it, and the receiver resets start after the answer. A clearing write keeps the events of its own cycle.

Status outputs
--------------

``status[0]`` is high while the core is out of reset and no frame flush is in progress. ``status[1]`` is high while any of ``DROP_HIT_A``, ``DROP_HIT_B``, ``DROP_OTHER``, ``BAD_CHECK``, ``BAD_TYPE``, ``FRAMING`` and ``OVERFLOW`` is not zero. Both are registered in the core clock and are low during reset. They are levels for the board to read through its own synchronizer and are not meant to be sampled on a ``clk`` edge. A change reaches the pin within 8 ns of the clock edge at its register.

Hit scheduling
--------------

The hit scheduler takes at most one word from each receive FIFO in each core cycle. The strip field selects the lane (strip bits 5:4) and the lane's local strip (bits 3:0). A hit is taken only when all of these hold:

- its lane took no hit in the two previous cycles, and no hit of the other end is taken for the same lane in the same cycle (when both ends want the same lane, the hit with the earlier timestamp goes first, and at equal timestamps the end that lost the last such contest),
- the output queue and the cluster hold line have room for every result that may follow from the hits already taken (in the queue, 8 words beyond the hits in flight, the results in the hold line and a pending answer),
- no frame flush or link reset is in progress for its end,
- for end A, no configuration word taken earlier is still being carried out,
- the head of the other end's FIFO is not a hit with an earlier timestamp, unless that hit is taken in the same cycle and the word behind it in its FIFO is known to be a hit with a timestamp no earlier than this one, or that FIFO holds no word behind it, and
- the head of the other end's FIFO is not a word other than a hit (a configuration word, a reserved word or a word that is discarded).

Hit results therefore fill the output queue to about 503 words, while answers fill it to all 512. The timestamps are compared as they arrive, before calibration. Of two timestamps half the range apart, neither is earlier. The scheduler compares each head with the other head and with the word behind it, and each second word with the other, and uses the results in the next cycle. The order of the two heads is therefore known when each was at the head or second in its FIFO in the previous cycle, and two hits whose order is not known both wait a cycle. Whether the word behind an earlier head is known to be no earlier than the other head is known only when that end took no word in the previous cycle. The ends are therefore taken in time order, whatever holds one of them back, and a hit is never taken while a hit with an earlier timestamp can still wait in the other FIFO, except one that has not yet reached that FIFO. Two hits on one strip may follow each other three cycles apart, in any order of ends. Hits wait only in the receive FIFOs. Once a hit is taken, its result, if any, reaches the cluster unit exactly 10 core cycles later, whichever lane it is in.

Pairing
-------

Each lane keeps, for every strip and each end, a pending queue of up to 16 entries in arrival order. An entry holds the corrected time, the charge and the two-bit epoch in which it was pushed. The epoch advances every 4,096 core cycles of the lane's clock. An entry is stale when its epoch is two or more behind the current one, so no entry lives longer than 8,192 cycles (68.3 us), well below the half range of the timestamp (83.9 us).

A hit of time T searches the opposite end's queue of its strip. It reads the head entry and the next one, and for each entry e in that order computes d = T - t(e):

- e is stale, or d > ``WINDOW``: e is retired and the search goes on to the next entry,
- -``WINDOW`` <= d <= ``WINDOW``: e and the hit form a pair, e is removed, and the search ends,
- d < -``WINDOW``: the search ends, and e stays.

A hit that forms no pair is pushed onto its own end's queue. A push into a full queue drops that queue's oldest entry and counts it in ``OVERFLOW``. A search that retires both entries it read while the queue held more counts in ``SEARCH_LIMIT``, because a partner behind two such entries is not found.

Between searches, a retire engine in each lane uses the free cycles of each queue's read port to retire head entries that are stale or older than the horizon. The horizon is the latest corrected time seen on either end's bus, less ``WINDOW`` and ``MARGIN``; an entry is older than the horizon when (latest - t(e)) > ``WINDOW`` + ``MARGIN``. The latest time is reloaded without comparison from the next hit on either bus after 4,096 cycles with no hit, or after the lane has been empty. The engine never reads or retires in a strip that has a hit in the lane's pipeline, and a retirement so cancelled is tried again later. Whether the engine or a search reaches a head older than the horizon first is free. ``MARGIN`` covers the disorder of the two links at the pads, the largest amount by which a hit can arrive behind a hit of either end with a later timestamp, together with the spread of the calibration corrections between strips, since the scheduler orders the ends by their raw timestamps.

A pair of an end-A time tA and an end-B time tB gives

- diff = tB - tA, a signed number with |diff| <= ``WINDOW``,
- time = tA + (diff >> 1), an arithmetic shift, modulo 2^24,
- position = (diff x scale) >> 12, an arithmetic shift, saturated to a 13-bit signed number,
- pair charge = charge A + charge B, 7 bits.

Clustering
----------

Results enter a hold line in arrival order, two results of one cycle in lane order. The hold line holds 32 results. A result leaves the line 64 ticks after it entered. The tick advances in every core cycle except those in which the hit scheduler is blocked for room in the output queue, or the output queue accepts no word, so that a stall of the output link does not split an event.

Two results are neighbours when their strips differ by one and their times by at most ``WINDOW``. Result g is a ghost of neighbour n when charge(g) x 256 < ghost(g) x charge(n), where ghost(g) is the ghost threshold carried by g.

When the oldest result e leaves the line and has not been used already:

1. if e is a ghost of any neighbour still in the line, e is dropped and counted in ``GHOSTS``,
2. otherwise e starts a cluster. On each side, the oldest unused neighbour of e is taken into the cluster unless it is a ghost of e, in which case it is dropped and counted in ``GHOSTS``,
3. the cluster word is written to the output queue and counted in ``CLUSTERS``, and the results taken into the cluster are marked used.

A used or dropped result leaves the line without a word.

Output queue and transmitter
----------------------------

The output queue holds 512 words. Cluster words and answer words share it. When both are ready in one cycle, the cluster word is written first.

The transmitter sends each word as six bytes with no gap whenever the queue holds a word and ``tx_stall`` allows. Between words ``tx_frame`` and ``tx_data`` are low. ``tx_clk_out`` runs whenever ``tx_clk`` runs, reset included. ``tx_stall`` is synchronized in two ``tx_clk`` stages. A word starts only when the synchronized stall is low, so at most one word starts after ``tx_stall`` rises at the pad, and a word that has started is always completed.

Resets
------

``rst_n`` resets every domain at once. Each domain leaves reset on its own clock, two of its cycles after ``rst_n`` rises. A receiver takes its first byte at the third rising edge of its clock after ``rst_n`` rises. During reset the transmitter drives ``tx_frame`` and ``tx_data`` low, ``status`` is low, and no word is accepted from a receive link. The calibration memories keep their contents.

A write to ``CONTROL`` resets one link domain alone for 8 core cycles and then releases it on its own clock. The domain's FIFO is emptied on both sides.

- Receiver reset: the partial word in the receiver and every word in its FIFO are lost without being counted. The scheduler takes nothing from that FIFO during the reset. After the release the receiver discards bytes until the frame pin is high. Link A can reset itself, and the answer to that write is written before the reset starts.
- Transmitter reset: the word being sent stops at once and the output queue is emptied. The output queue accepts no word for the 8 core cycles of the request, so cluster words and answers wait. With ``tx_clk`` stopped, words then wait in the queue, and ``STATUS`` bit 3 stays high until ``tx_clk`` runs. The answer to the write that caused the reset is written after the reset ends, so it is the first word sent after it. The stall synchronizer resets to stalled.

Words accepted from a link before its reset, and hits already taken by the scheduler, are processed normally.

Frame synchronization
---------------------

``frame_sync`` is synchronized in two core cycles. A ``frame_sync`` that is high when ``rst_n`` rises counts as a rising edge. Each rising edge stops the scheduler, which then waits until no hit is in a lane's pipeline, empties every pending queue of every lane in one cycle, and resumes. Results already in the hold line are kept. Hits wait in the receive FIFOs meanwhile. ``STATUS`` bit 0 is high and ``status[0]`` low from the synchronized edge until the scheduler resumes.

Test mode
---------

With ``test_mode`` high, each link clock is replaced by ``clk``, every asynchronous reset comes straight from ``rst_n``, and the reset pulses of ``CONTROL`` are blocked. ``tx_clk_out`` is then ``clk`` inverted. With ``scan_en`` high the clock gates are open and the flip-flops form two scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifting on the rising edge of ``clk``. The tester may change ``scan_in`` from 0 to 4 ns after that edge at the pad. While ``scan_en`` is low, ``scan_out`` is low.

Latency and throughput
----------------------

From the core cycle in which the hit that completes a pair is taken (its core-side hit register) to the cycle in which its result is in the cluster unit's input register is 10 core cycles in every lane. A lane takes one hit every three core cycles. Each link carries one word every 60 ns, so the chip takes 16.7 million hits per second on each end with no drop, whatever the strips.
