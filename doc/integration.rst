tully-ptr integration
=====================

``tully_ptr`` is a wire-bonded die that sits on the readout board between the TDC chips of strip ends A and B to the west and the DAQ FPGA to the east. These notes give what the board and the chip integration of the hardened lane need beyond tully-ptr interface, which specifies the pads, word formats and registers.

Bonding and supplies
--------------------

The bonding list gives every pad's pin number, name, edge, order, bond-pad center, cell and kind (supply or signal). ``make handoff`` writes it from the routed die with the other views into build/handoff/ (``scripts/bonding_list.tcl``). The copy in runs/ is that of run clean_1's routed die, which was judged by sign-off but not signed off, and the release run replaces it. Its coordinates are not repeated here.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - ``VDD``, ``VSS``
     - ``IOVDD``, ``IOVSS``
   * - West
     - 20, link A on the south half and link B on the north half
     - 1 pair
     - 1 pair
   * - East
     - 14, the transmit pads toward the south
     - 1 pair
     - 1 pair
   * - North
     - 9
     - 1 pair
     - 1 pair
   * - South
     - none
     - 1 pair
     - 2 pairs

Every supply pad must be bonded. The core supply is 1.2 V nominal and the I/O supply 3.3 V nominal. Timing is signed off at the slow corner (1.08 V core, 3.0 V I/O, 125 C) and at the fast corner (1.32 V core, 3.6 V I/O, -40 C). At the workload's power of run ptr_full_c, 78.3 mW at the typical corner, each ``VDD`` or ``VSS`` pad carries about 7.8 mA against its DC limit of 747 mA, and each ``IOVDD`` or ``IOVSS`` pad about 2.5 mA against 2,730 mA (``scripts/pad_currents.py``). These currents are estimates, because the lanes and the SRAMs enter that power through their Liberty views.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Pad
     - Requirement
   * - ``clk``
     - 120 MHz at most in operation and 20 MHz in scan shift. Jitter and duty-cycle error must fit in the 0.25 ns setup uncertainty that the timing allows.
   * - ``rx_a_clk``, ``rx_b_clk``
     - 100 MHz at most, forwarded by the TDC chip with its data. Jitter must fit in 0.30 ns.
   * - ``tx_clk``
     - 100 MHz at most, from the DAQ. ``tx_clk_out`` returns it inverted, and the DAQ samples on its rising edge, which is the falling edge of ``tx_clk``, half a cycle after the launch. The transmit window therefore depends on the high time of ``tx_clk``, and jitter and duty-cycle error must fit in 0.30 ns.
   * - ``rst_n``
     - Asynchronous, active low. Each domain leaves reset two of its own clock cycles after the rising edge, so a link whose clock is stopped stays in reset until its clock runs.
   * - ``frame_sync``
     - Asynchronous, acts on the rising edge. Keep it high and low for at least two core cycles (17 ns) each, so that the synchronizer sees every edge.
   * - ``test_mode``, ``scan_en``
     - Tied low on the board.

The four clocks need no phase relation to each other. A link clock may stop and restart at any time, also inside a word, and its domain goes on where it stopped.

Link timing
-----------

The TDC chips launch ``rx_*_frame`` and ``rx_*_data`` so that they are valid from 3.0 ns before to 2.0 ns after the rising edge of their forwarded clock at the chip's pads. The chip samples them on that rising edge.

The chip drives ``tx_frame`` and ``tx_data`` valid from 3.5 ns before to 2.0 ns after the rising edge of ``tx_clk_out`` at its pads, into a board load of up to 10 pF. The DAQ samples on the rising edge of ``tx_clk_out``. Board traces of the data and the forwarded clock should be matched, because the windows hold at the pads.

Power-up
--------

1. Apply both supplies with ``rst_n`` low and start ``clk``, ``tx_clk`` and both receive clocks.
2. Release ``rst_n``. ``status[0]`` rises when the core is out of reset, and shows the core alone. Each link takes bytes from the third rising edge of its own clock after ``rst_n`` rises.
3. Write over link A every calibration field that hits can reach, for both ends. The calibration memories are not reset, so a hit whose record was never written is corrected with unknown values. All 64 strips of both ends take 512 field writes.
4. Write ``WINDOW`` and ``MARGIN`` if the reset values (10 ns and 100 ns) do not fit the detector.
5. Clear any counter that counted during setup, then start the hits. End-A hits may follow the last write on link A at once. End-B hits must wait for the answers to the end-B writes, because their order against link A is free.

Configuration
-------------

Every configuration word carries the CRC-8 check field of tully-ptr interface, section Word formats, and a tag that comes back in its answer. The chip carries out a register access in 4 core cycles, a calibration write in 5 and a calibration read in 7, and longer while the output queue cannot take the answer. Link A brings a word every 60 ns at most, so at 120 MHz it may carry configuration words back to back without drops. At a slower core clock, such as 40 MHz, the end-A FIFO overflows and ``DROP_OTHER`` counts the words lost. Answers arrive in packet order on the output link, mixed with cluster words. A packet that gets no answer was dropped at a full FIFO or failed its check, and ``DROP_OTHER`` or ``BAD_CHECK`` counts it.

A pair uses the propagation scale and ghost threshold of the end whose hit completes it. Write the scale and ghost fields of a strip with equal values at both ends. Between the two writes of a change, pairs of that strip may use either value, so changes are best made between runs. Set ``MARGIN`` to cover the disorder of the two links at the pads and the spread of the calibration corrections, as tully-ptr interface, section Pairing, gives.

Counters and status
-------------------

The counters are read with register reads at addresses 0x010 to 0x01A, and the answer's data field holds the value. A read does not clear a counter. A write of any value clears it, so events between a read and the clearing write are lost. The counters stop at 0xFFFF.

``status[1]`` is high while any drop, check, type, framing or overflow counter is not zero, and falls when all of them are cleared. ``status[0]`` is low during reset and during a frame flush.

Output stall
------------

After ``tx_stall`` rises at the pad, the chip completes the word it is sending and starts at most one more, so the DAQ must take up to 11 more bytes. While stall is held the 512-word output queue fills with cluster words to about 503 words, keeping room for the results of hits already taken and for an answer, and with answers to all 512. The scheduler then stops taking hits and the 8-word receive FIFOs fill. Words that then arrive are dropped and counted in ``DROP_HIT_A``, ``DROP_HIT_B`` or ``DROP_OTHER``, and configuration packets among them are not answered. Results already in the hold line are kept together, since its tick pauses while the output is blocked. Entries in the pending queues keep aging, and one that waits longer than two epochs (34 to 68 us) is retired unpaired.

Hardened lane
-------------

``tully_lane`` is placed four times in R0 in the lane bands, with its west edge on the spine. Its ports are all on the west edge. Inputs must arrive at most 4.5 ns after the lane's mean clock arrival, and outputs leave within 3.58 ns of it, as derived in the specification, section Lane ports. Each input comes straight from one chip-level register and each output goes straight to one, with repeaters only between them. The chip's clock tree must bring the lane's clock pin early by the lane's insertion delay, which its Liberty view gives.

The lane's grid ends on TopMetal1, and the chip's TopMetal2 straps join it from above. The lane may drop 1% of the supply and the chip 2% to the lane's pins. Lanes 0 and 1 belong to scan chain 0 and lanes 2 and 3 to chain 1. The lane does not know its index, and the chip forms the global strip from the lane index and the local strip.

Delivered views
---------------

``make handoff`` builds the views below from the signed-off databases, together with the bonding list.

.. list-table::
   :header-rows: 1

   * - View
     - ``tully_lane``
     - ``tully_ptr``
   * - GDS
     - block layout
     - die with seal ring and fill
   * - LEF
     - abstract for the chip
     - die abstract
   * - Liberty
     - slow, typical and fast
     - slow, typical and fast
   * - netlist
     - routed netlist
     - routed netlist, with the lanes as instances of their block
   * - SPEF
     - one per corner
     - one per corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
