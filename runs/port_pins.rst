Signal ports on the pad cells' Metal5, trial m5_1
=================================================

The requirements (Layout) keep signals on Metal1 to Metal5, and sign-off's routing check counts ports. The chip's 43 signal ports sat on the bond pads' TopMetal2. Each kit IO cell has one ``pad`` terminal with the same 70 x 3 um shape on every layer from Metal2 to TopMetal2 along the cell's outer edge, and the bond pad joins it on TopMetal2. ``flow/chip/port_pins.tcl`` replaces every signal port's pin with that terminal's Metal5 shape, found from the pad cell that the port's net reaches. It fails if a pad terminal is not one shape on every layer or if any signal port ends with a pin on another layer. The bond pads, the ring, the supply ports and the bonding list are unchanged. The floorplan stage calls it right after the bond pads are placed.

Trial m5_1 applied the procedure to ``9_final.odb`` of clean_1 (43 ports moved), wrote its DEF, streamed the GDS with the ``chip-gds`` recipe's commands (seal ring, fill and the density deck) and ran ``signoff run signoff/tully_ptr.toml --only routing,lvs`` on it in a folder of its own:

========  ==========================================================================================
Check     Result
========  ==========================================================================================
routing   6 of 7 items pass; the seventh is the pending row ``tully_ptr:routing:top_layer``, under which
          nothing fails any more ("remove the row"); 455 s
lvs       28 of 29 items pass, the chip against its netlist included; the 29th, ``inside/tully_lane``,
          wants the lane's own sign-off beside the chip's, which the trial's folder did not hold; 1,360 s
========  ==========================================================================================

The die's abstract LEF that ``make handoff`` writes from that database has its signal pins on Metal5 too. The row stays in ``signoff/pending`` until a rebuilt database with the moved ports is signed off whole.
