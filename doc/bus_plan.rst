tully-ptr bus plan
==================

The long buses of ``tully_ptr`` all meet the spine column. The four lanes are hardened blocks with every port on their west edge, the calibration units and their SRAMs fill the east part of the middle band, and the hit scheduler, the configuration unit and the cluster unit sit in the spine beside the middle band (tully-ptr specification, section Floorplan). A bus is long when its ends lie in different bands, or in the spine and in the east part of a band.

Long buses
----------

.. list-table::
   :header-rows: 1

   * - Bus
     - Driving register
     - Receiving register
     - Clock
     - Why it is long
   * - Corrected-hit bus A and B, to each lane
     - bus launch register of the calibration unit
     - lane input register, behind the lane's ``hit_a_*`` or ``hit_b_*`` pins
     - ``clk``
     - one launch register per bit reaches the west edge of all four lanes, and lanes 0 and 3 lie two bands from the middle band
   * - Result bus of each lane
     - lane result register, behind the ``res_*`` pins
     - cluster unit input register of that lane
     - ``clk``
     - the cluster unit collects from all four lane bands
   * - Configuration writes to each calibration unit
     - calibration write register of the configuration unit
     - write port of the calibration SRAM
     - ``clk``
     - the SRAMs span the east part of the middle band, up to 1,160 um east of the spine
   * - Receiver to receive FIFO
     - word assembly register
     - FIFO entry registers
     - ``rx_a_clk``, ``rx_b_clk``
     - the receiver and its FIFO stay near their pads on the west edge, while the FIFO is read by the hit scheduler in the middle band (see below)
   * - Cluster unit to output queue
     - cluster unit output register
     - output queue write register
     - ``clk``
     - the write register sits beside the output queue SRAMs in the south band
   * - Output queue to transmitter
     - output queue read register
     - transmitter shift and byte registers
     - ``tx_clk``
     - the read register sits beside the SRAMs, and the transmitter's byte registers sit beside their pads in the east channel

A receive FIFO can sit beside its receiver or beside the hit scheduler, and one of its two sides is long either way. Each FIFO sits beside its receiver, so the bus from the receiver is short and the FIFO's read side to the scheduler and the calibration unit is long. A placement that held the FIFOs beside the scheduler was slower at global route (tully-ptr specification, section Floorplan).

A few bits of the RTL ports carry no wire and are left out of the buses. The cluster unit drops position bit 0 of every result (``res_data[24]`` of a lane), nothing reads bits 9 to 0 of an end-B word after its FIFO, so FIFO B keeps no entries for them, and the top two bits of a cluster word are constant and have no register. Synthesis merged the configuration unit's ``cal_addr[7]`` with ``ans_data[39]``, which holds the same address bit for the answer word, so that register drives address bit 5 of both calibration SRAMs.

No data between lanes
---------------------

The lanes exchange no data. The ghost veto and the centroid need the results of adjacent strips, and adjacent strips cross a lane boundary between local strip 15 of one lane and local strip 0 of the next. Every lane therefore sends its results to the cluster unit, which keeps all of them in arrival order in its hold line and forms the global strip as {lane index, local strip}. A lane needs nothing from its neighbours and does not know its own index, so the four copies are one hardened block. The lane's abstract blocks every layer up to TopMetal1 over its whole area, and adjacent lanes meet at SRAM edges without pins, so a wire between lanes would have to leave through the west edge in any case. Every bus to or from a lane is a spoke between the spine and that lane's west edge.

Bus stations and latency
------------------------

Each lane port is launched or captured by a chip-level register, the bus station, one cycle away from the lane's own register (tully-ptr specification, section Lane ports). Each side of a lane has exactly one station. The corrected-hit bus leaves the bus launch register at cycle 2 and reaches the lane input register at cycle 3. The result bus leaves the lane result register at cycle 9 and reaches the cluster unit input register at cycle 10. Both buses lie inside the latency count. The configuration writes, the receive links and the output path lie outside it.

The farthest lane sets the number of stations. Outside the lane, an input must arrive within 4.5 ns of the lane's mean clock arrival at the slow corner. After the station's clock-to-output of 0.42 ns, that budget covers a repeated wire of

   (4.5 - 0.42) ns / (0.49 ns/mm x 1.05) = 7.9 mm

with ``sg13g2_buf_8`` repeaters at 0.49 ns per mm and the 5% late derate. The longest hit or result bit in run bus_plan_1 is 2,702 um, so one station on each side is enough for the farthest lane.

The nearer lanes match the farthest lane and keep the same single station rather than dropping it. For the hit buses this holds by construction, because one launch register per bit drives all four lanes and only the lane-select bit has a register per lane. On the result side every lane has its own cluster input register, one cycle after its result register. The latency count is therefore 10 in every lane. If a later floorplan made the farthest route exceed the budget, a second station would be added on the bus of every lane, not of the farthest lane alone, and the count would become 11 in every lane, within the bound of 12 (tully-ptr specification, section Latency).

A short wire leaves little hold margin. The hold budget at the lane pins is 0 ns, and the flow's hold repair adds delay cells where a path falls short. In run bus_plan_1 the least hold slack of the buses in the count is on the result buses, whose cluster input registers the placer put near the lanes' result pins.

Layers and tracks
-----------------

Signals are routed on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the power ring and straps, and Metal1 carries the cell rails. Metal5 carries power only across the SRAMs, where VDD and VSS straps 1.6 um wide repeat every 20 um to reach the SRAMs' Metal4 supply pins. Everywhere else Metal5 is a free signal layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Use by the buses
   * - Metal2
     - vertical
     - 0.48 um
     - pin access and short north-south runs
   * - Metal3
     - horizontal
     - 0.42 um
     - the lane pins (every signal pin of ``tully_lane`` is on Metal3) and east-west runs inside a band
   * - Metal4
     - vertical
     - 0.48 um
     - long north-south runs in the spine
   * - Metal5
     - horizontal
     - 0.42 um
     - long east-west runs, and the only layer across an SRAM, between the straps

The SRAMs block Metal1 to Metal4, so a bus crosses an SRAM only on Metal5. A Metal5 track is lost where its wire would come within 0.21 um of a strap, that is within 0.8 + 0.21 + 0.1 = 1.11 um of the strap's center, which takes about 5 tracks per strap. Of the 47 tracks in every 20 um pitch, about 37 stay free for signals.

The north-south runs share the spine. Its width is the core width less the lane width and the 40 um east channel, 1,723.68 - 1,160.16 - 40 = 523.5 um, which holds 1,090 tracks on Metal2 and as many on Metal4. Each half of the chip routes the following wires past its two lanes.

.. list-table::
   :header-rows: 1

   * - Wires
     - Count
   * - corrected-hit buses A and B, 59 shared bits each and one lane-select bit per lane
     - 122
   * - configuration inputs of the lanes (``cfg_window``, ``cfg_margin``, ``cfg_flush``)
     - 33
   * - result buses of two lanes, 56 bits each
     - 112
   * - event pulses of two lanes
     - 6
   * - total, of 2,180 vertical tracks
     - 273 (13%)

No track is assigned to a bus in advance. The router places every bus, and the generated tables below give the length that it laid on each layer.

Repeaters
---------

Repeaters can be placed only where the core has rows, that is in the spine, in the middle band around the calibration SRAMs and in the strips of the south and north bands. A lane is a hard block and an SRAM carries a placement blockage, so no repeater sits inside a lane or over an SRAM. In run bus_plan_1 the repeaters of the hit buses sit in the spine and in the middle band west of the calibration SRAMs.

The flow inserts every repeater in its design-rule, setup and hold repair steps. No step buffers a bus on its own. Because the buses have several nanoseconds of setup slack, the repair adds a repeater only where slew or capacitance calls for one. Many trunks are driven by a single ``sg13g2_buf_8`` over the length of the spine, so runs of up to 2.6 mm between cells remain on the hit buses in run bus_plan_1, where the specification's estimate assumed a ``sg13g2_buf_8`` every 0.5 to 0.75 mm (section Lane ports). The delay cells (``sg13g2_dlygate4sd3_1``) on the configuration writes come from hold repair against the SRAM's hold time and do not serve as repeaters.

Generated tables
----------------

The tables below are written by ``scripts/bus_plan.py``, which runs ``scripts/bus_plan.tcl`` in OpenROAD once for each corner, on the bus list ``scripts/bus_list.tcl``. They come from run handoff_30c, on the chip's final database of commit e862a0c (layout chip_30b, build/tully_ptr/9_final.odb) and the parasitics of its sign-off run ptr_so_30c (build/signoff/ptr/parasitics).

The bus list names each end of a bus by regular expressions for its instances and pins, and gives the expected width and the most logic cells that may lie between the ends. The script walks back from every receiving pin through buffers, inverters and at most that many logic cells to a driving pin. It fails when a pattern matches no pin, a receiving pin is not reached, a driving pin reaches no receiving pin, the width differs from the list, a net on the way has no routed wire or does not join its pins, a receiving pin has no timing path, or a section of its facts is missing or zero where it cannot be.

.. list-table::
   :header-rows: 1

   * - Row
     - Meaning
   * - Width
     - driving pins reached from the receiving pins
   * - Stations
     - the registers at both ends, with their cycle in the latency count of the tully-ptr specification, section Latency
   * - Layers
     - routed wire on each layer along the paths from the driving pins to this end's receiving pins, each piece counted once, and the vias on those paths. A hit bus shares its trunk between the lanes, and each lane's table counts the trunk.
   * - Repeaters
     - buffers, inverters and delay cells on those paths by cell type, and the longest routed run from a cell output to the next cell input
   * - Logic cells
     - other cells on those paths, such as the write multiplexers of the FIFO entries
   * - Routed length
     - for each bit, the routed distance from the driving pin to its farthest receiving pin, summed over every segment between repeaters. Pin metal that the router passes through counts by its Manhattan distance.
   * - Worst setup slack, worst hold slack
     - the worst path through the driving pins to the receiving pins, setup at the slow corner and hold at the fast corner, in ``func`` with propagated clocks, the sign-off run's SPEF of that corner, its Liberty views and the chip SDC

The slack figures are reports of the bus paths and do not replace sign-off. Slew, coupling and the ``shift`` mode are not reported here. In run handoff_30c every bus has at least +3.779 ns of setup slack and +0.048 ns of hold slack, and the longest bit is 3,026 um (corrected-hit bus A to lane 0, ``hit_charge[5]``).

The tables are made again after every floorplan change with

.. code-block:: sh

   python3 scripts/bus_plan.py --run NAME --out build/bus_plan
   cp build/bus_plan/*.rst doc/bus_plan/

and ``python3 scripts/bus_plan.py --selftest`` checks that the script passes on the final database and fails on a misspelled pattern, a wrong width, receivers of another lane, a database without detailed routes and facts without a hold section.

Corrected-hit buses
~~~~~~~~~~~~~~~~~~~

.. include:: bus_plan/hit_a_lane_0.rst
.. include:: bus_plan/hit_a_lane_1.rst
.. include:: bus_plan/hit_a_lane_2.rst
.. include:: bus_plan/hit_a_lane_3.rst
.. include:: bus_plan/hit_b_lane_0.rst
.. include:: bus_plan/hit_b_lane_1.rst
.. include:: bus_plan/hit_b_lane_2.rst
.. include:: bus_plan/hit_b_lane_3.rst

Result buses
~~~~~~~~~~~~

.. include:: bus_plan/result_lane_0.rst
.. include:: bus_plan/result_lane_1.rst
.. include:: bus_plan/result_lane_2.rst
.. include:: bus_plan/result_lane_3.rst

Configuration writes
~~~~~~~~~~~~~~~~~~~~

.. include:: bus_plan/config_cal_a.rst
.. include:: bus_plan/config_cal_b.rst

Receive links
~~~~~~~~~~~~~

.. include:: bus_plan/rx_a_fifo.rst
.. include:: bus_plan/rx_b_fifo.rst

Output path
~~~~~~~~~~~

.. include:: bus_plan/cluster_queue.rst
.. include:: bus_plan/queue_tx.rst
