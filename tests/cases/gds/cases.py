import os

import pya

TOP = "tully_ptr"
options = pya.SaveLayoutOptions()
options.write_context_info = False

# a finished layout without its fill cell
if "strip" in globals():
    layout = pya.Layout()
    layout.read(strip)
    layout.cell(f"{TOP}_fill").prune_cell()
    layout.write(output, options)

# a 900 um die with flip-flop rows from the kit in its middle and a grid of supply straps
if "die" in globals():
    layout = pya.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    top = layout.create_cell(TOP)
    top.shapes(layout.layer(189, 4)).insert(pya.DBox(0, 0, 900, 900))
    flop = layout.cell("sg13g2_dfrbp_1").cell_index()
    columns, rows = 20, 40
    origin = pya.DVector(310.08, 302.4)
    top.insert(pya.DCellInstArray(flop, pya.DTrans(origin), pya.DVector(13.92, 0), pya.DVector(0, 7.56), columns, rows // 2))
    top.insert(pya.DCellInstArray(flop, pya.DTrans(pya.DTrans.M0, origin + pya.DVector(0, 7.56)), pya.DVector(13.92, 0),
                                  pya.DVector(0, 7.56), columns, rows // 2))
    for number, width, pitch, upright in ((67, 2.0, 50.0, True), (126, 10.0, 100.0, True), (134, 10.0, 100.0, False)):
        for at in range(1, int(900 / pitch)):
            box = pya.DBox(at * pitch, 100, at * pitch + width, 800) if upright else pya.DBox(100, at * pitch, 800, at * pitch + width)
            top.shapes(layout.layer(number, 0)).insert(box)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(die, options)

# a finished layout spoilt in one way: a TopMetal2 line 3 um above the strap at y = 200 um along its whole
# run (kind tm2), or two Metal1 squares 0.1 um apart at (450, 200) um, inside the window on the middle of
# the south straps and far from the origin (kind metal1)
if "spoil" in globals():
    layout = pya.Layout()
    layout.read(spoil)
    top = layout.cell(TOP)
    if kind == "tm2":
        top.shapes(layout.layer(134, 0)).insert(pya.DBox(100, 213, 800, 223))
    elif kind == "metal1":
        top.shapes(layout.layer(8, 0)).insert(pya.DBox(450, 200, 451, 201))
        top.shapes(layout.layer(8, 0)).insert(pya.DBox(451.1, 200, 452.1, 201))
    else:
        raise ValueError(f"no spoil of kind {kind}")
    layout.write(output, options)
