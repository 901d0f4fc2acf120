Cell counts
===========

Synthesized counts come from the ORFS synthesis of each level (``make lane-synth``, ``make chip-synth``), in ABC area mode with the slow Liberty, on the RTL of runs lane_place_2 and chip_place_2. The chip level counts its own cells with the four lanes as macros. Buffers and tie cells are the ones that synthesis inserts. Placed counts are the standard cells of the final databases without fill cells (run cell_counts_1, below).

==================  ==========  ==================  ============  ====================  ==========
Level               Cells       Buffers and ties    Estimate      Size limit (1.5 x)    Placed
==================  ==========  ==================  ============  ====================  ==========
tully_lane, each    8,772       783                 5,000         15,000                11,048
tully_ptr level     27,932      3,068               11,000        33,000                43,276
all levels          63,020                          about 31,000                        87,468
==================  ==========  ==================  ============  ====================  ==========

Both levels are within the size limit of the sign-off configuration (10,000 and 22,000 planned cells). The whole chip has about twice the estimated count. The lane holds 1,279 flip-flops (the pointers of 32 queues, the pipeline, the retire engines and the horizon), the register count that sign-off gives for its synthesized netlist, and the chip level's largest unit is the cluster unit with its 32-entry hold line (10,882 cells when synthesized alone with 16 entries; not measured alone at 32).

Lane count
----------

The lane count stays at four, the planned value that the requirements accept. Two lanes of 32 strips would come nearer the estimate, but not to it. Each such lane needs 512 queue words at each end, which are two 256 x 32 macros per end, so the chip keeps its twelve SRAMs. A lane of 32 strips has the pipeline, the retire engines and the horizon of a lane of 16 and twice its queue pointers, so it has at least the 8,772 cells measured for today's lane. The chip level's units do not depend on the lane count and are taken at their measured size.

==================  ========================  ===========================
Cells               Four lanes of 16 strips   Two lanes of 32 strips
==================  ========================  ===========================
lanes               4 x 8,772 = 35,088        at least 2 x 8,772 = 17,544
chip level          27,932                    27,932
all levels          63,020                    at least 45,476
SRAMs               12                        12
==================  ========================  ===========================

Two lanes would therefore give no fewer than about 45,500 cells against the estimate of 31,000. Most of the excess lies at the chip level, which is 16,932 cells over its estimate of 11,000 whatever the lane count, and most of that is the cluster unit with its 32-entry hold line. When the placement region trials give every cell of the flat chip netlist a unit, the cluster unit has 20,947 of 32,345 cells (trial pv8).

Placed cells, run cell_counts_1
-------------------------------

``scripts/cell_counts.tcl`` counted the standard cells of ``build/tully_lane/12_final.odb`` and ``build/tully_ptr/9_final.odb``, which it only reads::

  ODB=build/tully_lane/12_final.odb openroad -exit -no_splash scripts/cell_counts.tcl
  ODB=build/tully_ptr/9_final.odb openroad -exit -no_splash scripts/cell_counts.tcl

=================================  ==========  ===============
Kind                               tully_lane  tully_ptr level
=================================  ==========  ===============
standard cells                     24,209      165,564
fill cells                         13,161      122,288
tap and decap cells                0           0
clock tree buffers and inverters   254         1,692
delay cells                        49          1,048
other buffers                      1,137       6,752
flip-flops                         1,279       4,997
latches                            0           3
clock gates                        1           70
antenna diodes                     180         1,438
tie cells                          1,439       4,961
other logic, inverters included    6,709       22,315
without fill, tap and decap        11,048      43,276
=================================  ==========  ===============

Neither database has tap or decap cells. A buffer or inverter counts as a clock tree cell when one of its pins is on a clock net, so the chip's count includes the transmit clock's inverter from the RTL, and the lane's includes four clock load cells that clock tree synthesis adds. The rules stage's 15 delay cells in front of clock pins count as delay cells.

The lane's final database adds 2,276 cells to the 8,772 of its synthesized netlist. Its buffers and ties grow from 783 to 2,576, since the floorplan stage gives every tied pin its own tie cell, and clock tree synthesis, the antenna repair and the hold repair add 254, 180 and 49 cells. The other 7,989 cells, its 1,279 flip-flops among them, are as many as in the netlist.

The chip's final database comes from the RTL after the freeze and its later changes, whose synthesis has 35,029 standard cells (35,098 instances less the four lanes, four SRAMs and 61 pads; sign-off records 35,072 synthesized cells with the 43 signal pads) and 4,997 flip-flops, as many as placed. The final database has 8,247 cells more. Tie cells grow from 2 to 4,961, delay cells from 1 to 1,048 (most of them hold repairs), the clock tree has 1,692 cells and the antenna repair 1,438 diodes, while the other buffers fall from 7,643 to 6,752.

The script was also run on a missing file, on a file that is not a database, with no database given and on the lane's floorplan database, whose 9,429 cells are not placed, and failed each time with status 1.
